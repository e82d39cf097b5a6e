source [file join [file dirname [info script]] common.tcl]

load_stage 5_insert
read_constraints
run_hook global_place
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density

# Address drivers go beside their pins, each with the stage in front of it
# one step further out, and the macro ties into the channel rows; then all
# stay where the legalizer puts them.
source $plan_dir/targets.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [to_dbu $row_height]
set site [to_dbu $site_width]
set gap [to_dbu $address_driver_gap]
set drive_8 [list $address_driver $address_driver_alternative]
set placements {}
foreach target $driver_targets {
    lassign $target macro pin side x y
    set iterm [[$block findInst $macro] findITerm $pin]
    set source [driver_of [$iterm getNet]]
    if {$source eq "" || [master_of [$source getInst]] ni $drive_8} { error "flow: $macro/$pin has no address driver" }
    set driver [$source getInst]
    set stage [driver_of [[$driver findITerm A] getNet]]
    if {$stage eq "" || ![[$stage getInst] isDoNotTouch]} { error "flow: $macro/$pin has no stage in front of its driver" }
    lappend placements [list $driver $side $x $y 0]
    lappend placements [list [$stage getInst] $side $x $y [[$driver getMaster] getWidth]]
}
foreach target $tie_targets {
    lassign $target name side x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "flow: no instance $name to place" }
    lappend placements [list $inst $side $x $y 0]
}
set pinned {}
foreach placement $placements {
    lassign $placement inst side x y outward
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [to_dbu $x]
    set y [to_dbu $y]
    switch $side {
        west { set x [expr {$x - $gap - $outward - $width}]; set y [expr {$y - $height / 2}] }
        south { set x [expr {$x - $width / 2}]; set y [expr {$y - $gap - $height - ($outward ? $row : 0)}] }
        north { set x [expr {$x - $width / 2}]; set y [expr {$y + $gap + ($outward ? $row : 0)}] }
        default { set x [expr {$x - $width}]; set y [expr {$y - $height / 2}] }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    if {$side eq "north"} {
        set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row)) * $row}]
    } else {
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend pinned $inst
}
pad_cells
detailed_placement
foreach inst $pinned { $inst setPlacementStatus FIRM }
puts "flow: [llength $pinned] address drivers, their stages and macro ties placed beside their macros"

save_stage 6_global_place
