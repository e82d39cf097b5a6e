source [file join [file dirname [info script]] common.tcl]

load_stage 5_insert
read_constraints
run_hook global_place
set_max_fanout $max_fanout [current_design]

# The SRAM faces
# Each address pin gets its driver beside the pin, with the three stages in
# front of it further out, each read register goes beside the data
# pin that it takes, and the macro ties go into the channel rows. They are
# placed on free sites before global placement and stay fixed from then on,
# so that the placer builds the rest around short wires at the pins.
source $plan_dir/targets.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [to_dbu $row_height]
set site [to_dbu $site_width]
set gap [to_dbu $address_driver_gap]

proc pin_face {iterm} {
    set box [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$outline xMin]} {
        set side west
    } elseif {[$box xMax] >= [$outline xMax]} {
        set side east
    } elseif {[$box yMin] <= [$outline yMin]} {
        set side south
    } else {
        set side north
    }
    return [list $side $x $y]
}

proc stage_before {inst} {
    set source [driver_of [[$inst findITerm A] getNet]]
    if {$source eq "" || ![[$source getInst] isDoNotTouch]} { error "flow: [$inst getName] has no stage in front" }
    return [$source getInst]
}

# address drivers
# A stage on a west face lies one cell further west; on a south or north face,
# one row further out.
set placements {}
set drivers 0
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^addr0\[\d+\]$} [[$iterm getMTerm] getName]]} continue
        set source [driver_of [$iterm getNet]]
        if {$source eq "" || [master_of [$source getInst]] ne $address_driver} {
            error "flow: [$macro getName]/[[$iterm getMTerm] getName] has no address driver"
        }
        set inst [$source getInst]
        lassign [pin_face $iterm] side x y
        set outward 0
        for {set depth 0} {$depth < 4} {incr depth} {
            if {$depth > 0} { set inst [stage_before $inst] }
            lappend placements [list $inst $side $x $y $outward $depth]
            incr outward [[$inst getMaster] getWidth]
        }
        incr drivers
    }
}

# read registers
# Read data leaves a macro after the falling clock edge, so its wires have
# half a cycle, on a macro view that is typical only. Each register takes the
# row next to its data pin, alternate bits one row further out, so that its
# enable multiplexer finds free sites beside it.
set registers 0
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set count 0
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout0\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
        set found [registers_behind [list [$iterm getNet]] $macro]
        if {[llength $found] != 1} {
            error "flow: [$macro getName]/dout0\[$bit\] reaches [llength $found] read registers, wanted 1"
        }
        lassign [pin_face $iterm] side x y
        lappend placements [list [lindex $found 0] $side $x $y 0 [expr {$bit % 2}]]
        incr count
    }
    if {$count == 0} { error "flow: no read register found for [$macro getName]" }
    incr registers $count
}

# The lower left corner on the row and site grid for a cell beside a pin,
# moved out from the face by the widths or rows given.
proc beside {inst side x y outward depth} {
    global core row site gap
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $side {
        west { set x [expr {$x - $gap - $outward - $width}]; set y [expr {$y - $height / 2}] }
        east { set x [expr {$x + $gap + $outward}]; set y [expr {$y - $height / 2}] }
        south { set x [expr {$x - $width / 2}]; set y [expr {$y - $gap - $height - $depth * $row}] }
        north { set x [expr {$x - $width / 2}]; set y [expr {$y + $gap + $depth * $row}] }
        default { set x [expr {$x - $width}]; set y [expr {$y - $height / 2}] }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set steps [expr {double($y - [$core yMin]) / $row}]
    switch $side {
        north { set steps [expr {ceil($steps)}] }
        south { set steps [expr {floor($steps)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [list $x [expr {[$core yMin] + int($steps) * $row}]]
}

# free sites
# Each row keeps the spans that taps and the cells placed here already take.
# A cell goes to the free span nearest its target, within a few rows and up
# to 40 um along the row. A row away counts twice its height, so that a cell
# rather slides along the face than away from it.
set rows [dict create]
set taken [dict create]
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row_object getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc settle {inst x y} {
    global rows taken row site
    set width [[$inst getMaster] getWidth]
    set reach [expr {round([to_dbu 40.0] / $site)}]
    set best ""
    foreach step {0 -1 1 -2 2 -3 3} {
        set row_y [expr {$y + $step * $row}]
        if {![dict exists $rows $row_y]} continue
        set near {}
        if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
                lassign $span low high
                if {$high > $x - $reach * $site && $low < $x + $width + $reach * $site} { lappend near $span }
            }
        }
        for {set k 0} {$k <= $reach} {incr k} {
            foreach candidate [list [expr {$x + $k * $site}] [expr {$x - $k * $site}]] {
                set cost [expr {abs($candidate - $x) + 2 * abs($step) * $row}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                set orient ""
                foreach span [dict get $rows $row_y] {
                    lassign $span low high row_orient
                    if {$candidate >= $low && $candidate + $width <= $high} { set orient $row_orient }
                }
                if {$orient eq ""} continue
                set free 1
                foreach span $near {
                    lassign $span low high
                    if {$low < $candidate + $width && $high > $candidate} { set free 0; break }
                }
                if {$free} { set best [list $cost $candidate $row_y $orient] }
            }
        }
    }
    if {$best eq ""} { error "flow: no free site near [$inst getName]" }
    lassign $best cost place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    dict lappend taken $place_y [list $place_x [expr {$place_x + $width}]]
    return [expr {double(abs($place_x - $x) + abs($place_y - $y))}]
}

set worst 0.0
foreach placement $placements {
    lassign $placement inst side x y outward depth
    lassign [beside $inst $side $x $y $outward $depth] x y
    set worst [expr {max($worst, [settle $inst $x $y])}]
}
puts [format "flow: %d address drivers with their stages and %d read registers fixed at their macros,\
    at most %.2f um from their targets" $drivers $registers [to_um $worst]]

global_placement -timing_driven -density $place_density

# macro ties
# The tie cells keep their padding, so the legalizer places them.
set ties {}
foreach target $tie_targets {
    lassign $target name side x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "flow: no instance $name to place" }
    lassign [beside $inst $side [to_dbu $x] [to_dbu $y] 0 0] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ties $inst
}
pad_cells
detailed_placement
foreach inst $ties { $inst setPlacementStatus FIRM }
puts "flow: [llength $ties] macro ties placed in the channel rows"

save_stage 6_global_place
