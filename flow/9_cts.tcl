set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 8_place
read_constraints
run_hook cts
set block [ord::get_db_block]

# read registers of each SRAM
# The registers that take a macro's read data lie in its channel. The macro's
# clock pin leaves the tree while it is built and is then hung on the net that
# clocks those registers, so that the pin and its own read registers see the
# same edge.
proc read_registers {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match "dout0*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    # Repair buffers and inverters on the way do not count as logic levels.
    set levels [dict create]
    foreach net $front { dict set levels $net 0 }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set level [dict get $levels $net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {$inst eq $macro} continue
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                    lappend found $inst
                    continue
                }
                set step [expr {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [master_of $inst]] ? 0 : 1}]
                if {$level + $step > 2} continue
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $levels $out]} continue
                    dict set levels $out [expr {$level + $step}]
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

# Port 1 of every SRAM is never selected but is clocked, and its clock pin
# lies on the far side of the macro from any register. It leaves the tree as
# well and later shares the cell of port 0.
set macro_clocks {}
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set registers [read_registers $macro]
    if {[llength $registers] == 0} { error "flow: no read register found for [$macro getName]" }
    set pin [$macro findITerm clk0]
    set unused [$macro findITerm clk1]
    lappend macro_clocks [list $pin [$pin getNet] $registers $unused [$unused getNet]]
    $pin disconnect
    $unused disconnect
}
puts "flow: [llength $macro_clocks] SRAM clock pins of each port held out of the tree"

# clock trees
# The registers of each clock are cut into leaves first. A trunk of clock
# inverters runs from the south-edge pin to the centre of the leaves, the
# hub, and from there levels of clock inverters split the leaves into parts of
# equal count, in two where the parts lie far apart and in four below. A clock
# gate has leaves of its own, is moved to their centre and takes the place of
# the inverter whose parts hold as many leaves, so that every register is the
# same number of cells from the pin. A leaf is an inverter or a buffer,
# whichever makes the edge at its registers rise with the edge at the pin.
proc clock_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gated [$inst findITerm GCLK]
        if {$gated eq "NULL"} {
            set box [$inst getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1 $iterm]
            continue
        }
        if {[$gated getNet] eq "NULL"} { error "flow: clock gate [$inst getName] drives nothing" }
        set behind [clock_items [$gated getNet]]
        if {[llength $behind] == 0} { error "flow: clock gate [$inst getName] drives no register" }
        lappend items [list {*}[centre_of $behind] [total_weight $behind] $iterm]
    }
    return $items
}

proc total_weight {items} {
    set total 0
    foreach item $items { incr total [lindex $item 2] }
    return $total
}

proc centre_of {items} {
    set x 0.0
    set y 0.0
    set total [total_weight $items]
    foreach item $items {
        lassign $item item_x item_y weight
        set x [expr {$x + $item_x * $weight}]
        set y [expr {$y + $item_y * $weight}]
    }
    return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

proc span_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# halves of equal weight, cut across the longer side
proc halves {items} {
    if {[llength $items] < 2} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[total_weight $items] / 2.0}]
    set sum 0
    set cut 0
    foreach item $sorted {
        if {$cut > 0 && $sum + [lindex $item 2] / 2.0 > $half} break
        incr sum [lindex $item 2]
        incr cut
    }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc parts {items count} {
    set found [list $items]
    while {[llength $found] < $count} {
        set next {}
        foreach part $found {
            foreach half [halves $part] {
                if {[llength $half]} { lappend next $half }
            }
        }
        if {[llength $next] == [llength $found]} break
        set found $next
    }
    return $found
}

proc groups_of {items limit span} {
    if {[llength $items] == 0} { return {} }
    if {[llength $items] == 1 || ([total_weight $items] <= $limit && [span_of $items] <= [to_dbu $span])} {
        return [list $items]
    }
    set found {}
    foreach half [halves $items] { lappend found {*}[groups_of $half $limit $span] }
    return $found
}

proc fanout_at {level} { return [expr {$level < $::cts_split_levels ? 2 : 4}] }

# A net is named apart from the cell that drives it. Sign-off's timer left
# out the wires of nets named like their drivers.
proc clock_cell {clock kind master_name input x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set name "${clock}_${kind}_[incr ::clock_cells($clock)]"
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    return $net
}

proc hang {net items} {
    foreach item $items {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $net
    }
}

proc gated_items {gate} {
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
    set behind [clock_items $net]
    if {[total_weight $behind] != [llength $behind]} { error "flow: clock gate [$gate getName] feeds another clock gate" }
    return $behind
}

# A leaf is an item weighing 1 at the centre of its registers, and a gate an
# item weighing as many leaves as its registers make.
proc leaves_of {registers} {
    set found {}
    foreach group [groups_of $registers $::cts_leaf_registers $::cts_leaf_span] {
        lappend found [list {*}[centre_of $group] 1 "" $group]
    }
    return $found
}

proc tree_items {registers_and_gates} {
    set free {}
    set items {}
    foreach item $registers_and_gates {
        set gate [[lindex $item 3] getInst]
        if {[$gate findITerm GCLK] eq "NULL"} {
            lappend free $item
            continue
        }
        set leaves [leaves_of [gated_items $gate]]
        lappend items [list {*}[centre_of $leaves] [llength $leaves] [lindex $item 3] $leaves]
    }
    return [concat $items [leaves_of $free]]
}

# leaves that a cell of a level reaches when full; the level above the
# leaves drives cts_leaf_fanout of them
proc capacity_at {level} {
    if {$level >= $::clock_levels} { return 1 }
    set capacity $::cts_leaf_fanout
    for {set below $level} {$below < $::clock_levels - 1} {incr below} {
        set capacity [expr {$capacity * [fanout_at $below]}]
    }
    return $capacity
}

proc parts_at {items level limit} {
    return [parts $items [expr {min($limit, int(ceil([total_weight $items] / double([capacity_at $level]))))}]]
}

# A gate hangs only on a net whose edge rises with the pin, because it
# latches its enable on that edge, and as deep as its leaves fit. It drives
# two cells at most, since it is weaker than an inverter of drive 8. The level
# two above the leaves is always such a net, so a gate of one or two leaves
# drives them itself in the place of the level above the leaves.
proc distribute {clock input items level inversions} {
    lassign [centre_of $items] x y
    if {$level == $::clock_levels} {
        lassign [lindex $items 0] x y weight iterm registers
        set master [expr {$inversions % 2 ? $::cts_inverter : $::cts_buffer}]
        hang [clock_cell $clock leaf $master $input $x $y] $registers
        return
    }
    set net [clock_cell $clock level$level $::cts_inverter $input $x $y]
    incr inversions
    set upright [expr {$inversions % 2 == 0}]
    set rest {}
    foreach item $items {
        lassign $item item_x item_y weight iterm leaves
        set deeper [expr {$level + 3 < $::clock_levels && $weight <= 2 * [capacity_at [expr {$level + 4}]]}]
        if {$iterm eq "" || !$upright || $deeper} {
            lappend rest $item
            continue
        }
        if {$level + 2 > $::clock_levels} { error "flow: clock gate [[$iterm getInst] getName] found no upright net" }
        hang $net [list $item]
        set gate [$iterm getInst]
        set master [$gate getMaster]
        $gate setLocation [expr {$item_x - [$master getWidth] / 2}] [expr {$item_y - [$master getHeight] / 2}]
        set gated [[$gate findITerm GCLK] getNet]
        if {$level + 2 == $::clock_levels} {
            foreach leaf $leaves { distribute $clock $gated [list $leaf] $::clock_levels $inversions }
        } else {
            foreach part [parts_at $leaves [expr {$level + 2}] 2] {
                distribute $clock $gated $part [expr {$level + 2}] $inversions
            }
        }
        incr ::clock_gates($clock)
    }
    if {[llength $rest] == 0} return
    if {$level + 1 == $::clock_levels} {
        foreach leaf $rest {
            if {[lindex $leaf 3] ne ""} { error "flow: clock gate [[[lindex $leaf 3] getInst] getName] found no upright net" }
            distribute $clock $net [list $leaf] $::clock_levels $inversions
        }
        return
    }
    foreach part [parts_at $rest [expr {$level + 1}] [fanout_at $level]] {
        distribute $clock $net $part [expr {$level + 1}] $inversions
    }
}

foreach clock $cts_clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "flow: no port $clock" }
    set port_net [$port getNet]
    set registers [clock_items $port_net]
    if {[llength $registers] == 0} { error "flow: $clock reaches no register" }
    set items [tree_items $registers]
    set clock_levels 2
    while {[total_weight $items] > [capacity_at 0]} { incr clock_levels }
    set clock_cells($clock) 0
    set clock_gates($clock) 0

    # trunk, up from the pin and then across to the hub
    set pin_box [$port getBBox]
    set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y0 [$pin_box yMax]
    lassign [centre_of $items] hub_x hub_y
    set rise [expr {abs($hub_y - $y0)}]
    set length [expr {$rise + abs($hub_x - $x0)}]
    set repeaters [expr {max(1, round($length / double([to_dbu $cts_trunk_spacing])))}]
    # one inverter more where that leaves the level two above the leaves upright
    if {($repeaters + $clock_levels - 1) % 2} { incr repeaters }
    set input $port_net
    for {set i 0} {$i < $repeaters} {incr i} {
        set along [expr {$length * $i / $repeaters}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($hub_y > $y0 ? 1 : -1) * $along}]
        } else {
            set x [expr {$x0 + ($hub_x > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $hub_y
        }
        set input [clock_cell $clock trunk $cts_inverter $input [expr {round($x)}] [expr {round($y)}]]
    }

    distribute $clock $input $items 0 $repeaters
    puts [format "flow: %s trunk of %d inverters over %.0f um to the hub at (%.0f, %.0f), %d levels below it,\
        %d clock cells, %d gates, %d leaves" $clock $repeaters [to_um $length] [to_um $hub_x] [to_um $hub_y] \
        [expr {$clock_levels + 1}] $clock_cells($clock) $clock_gates($clock) [total_weight $items]]
}
pad_cells
detailed_placement
set_max_fanout $max_fanout [current_design]

# SRAM clock pins
proc driver_of_cell {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "flow: [$cell getName] has no output"
}

# Each pin gets a clock cell of its own beside it, fed from the net one
# level above the leaf of its read registers, so that the pin sees the edge of
# those registers however far placement has taken them from the macro, and
# the leaf does not drive the long wire to the pin.
set db [ord::get_db]
set gap [to_dbu $address_driver_gap]
foreach entry $macro_clocks {
    lassign $entry pin old registers unused unused_net
    set macro [$pin getInst]
    set nets {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL"} { dict incr nets $net }
    }
    if {[dict size $nets] == 0} { error "flow: read registers of [$macro getName] have no clock" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]
    set leaf_driver [driver_of $leaf]
    if {$leaf_driver eq ""} { error "flow: clock net [$leaf getName] has no driver" }
    set parent [[[$leaf_driver getInst] findITerm A] getNet]

    # a buffer below an upright leaf, an inverter below an inverting one
    set name "[$macro getName]_clock"
    set kind [expr {[[[$leaf_driver getInst] getMaster] getName] eq $cts_inverter ? $cts_inverter : $cts_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $kind] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [driver_of_cell $buffer] connect $net
    $pin connect $net
    if {$unused_net ne "NULL"} { $unused connect $net }
    $buffer setDoNotTouch 1

    set box [$pin getBBox]
    set master [$buffer getMaster]
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "flow: [$macro getName]/clk0 fed beside its pin from [$parent getName], above the leaf of\
        [dict get $nets $leaf] of [llength $registers] read registers"
}

# timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 > $flow_build/cts_skew.rpt

# repair: setup at the slow corner, hold at both with a margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_cells
detailed_placement
check_placement -verbose -report_file_name $flow_build/cts_placement.rpt

estimate_parasitics -placement
check_withdrawn_cells
stage_report 9_cts

save_stage 9_cts
