source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
read_constraints
run_hook macros

source $plan_dir/macros.tcl
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    $macro setPlacementStatus FIRM
}
check_macros

# Rows under the hard blockages go, so that no tap or cell lands there.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [[$blockage getBBox] getBox]
    foreach row [$block getRows] {
        set rows_box [$row getBBox]
        if {[$rows_box yMin] >= [$box yMax] || [$rows_box yMax] <= [$box yMin]} continue
        if {[$rows_box xMax] <= [$box xMin] || [$rows_box xMin] >= [$box xMax]} continue
        set site [$row getSite]
        set pitch [$row getSpacing]
        set count [$row getSiteCount]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set name [$row getName]
        set west [expr {max(0, ([$box xMin] - $x) / $pitch)}]
        set east [expr {min($count, ([$box xMax] - $x + $pitch - 1) / $pitch)}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
        }
        if {$east < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $pitch}] $y $orient HORIZONTAL \
                [expr {$count - $east}] $pitch
        }
        incr cut
    }
}
puts "flow: $cut rows cut under placement blockages"

# Rows under the macros go, and every row piece left gets taps. The rows
# beside a macro keep a halo clear, as the macro grid does.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_grid_halo -halo_width_y $macro_grid_halo

save_stage 2_macros
