set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 8_place
read_constraints
run_hook cts
set block [ord::get_db_block]

# read registers of each SRAM
# The registers that take a macro's read data lie in its channel. The macro's
# clock gate leaves the tree while it is built and is then hung on the net
# that clocks those registers, so that the macro and its own read registers
# see the same edge.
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

set macro_clocks {}
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set registers [read_registers $macro]
    if {[llength $registers] == 0} { error "flow: no read register found for [$macro getName]" }
    set macro_net [[$macro findITerm clk0] getNet]
    if {$macro_net ne [[$macro findITerm clk1] getNet]} { error "flow: clk0 and clk1 of [$macro getName] differ" }
    set source [driver_of $macro_net]
    if {$source eq "" || ![string match "*dlclkp_*" [master_of [$source getInst]]]} {
        error "flow: the clock of [$macro getName] does not come from its clock gate"
    }
    set gate [$source getInst]
    set pin [$gate findITerm CLK]
    lappend macro_clocks [list $macro $gate $pin $registers]
    $pin disconnect
}
puts "flow: [llength $macro_clocks] SRAM clock gates held out of the tree"

# clock trees
# core_clk and in_clk both enter on the south edge. The builder runs a trunk
# from each port to its registers with clock buffers and inverters of drive 8
# at most. The fanout limit of the data nets is set only after the tree, so
# that a leaf can drive a full cluster of registers and the tree is one level
# shallower.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
set_max_fanout $max_fanout [current_design]

# SRAM clock gates
# Each gate is placed beside its macro's clk0 and fed from the net one level
# above the leaf of the macro's read registers, so that the macro sees the
# edge of those registers however far placement has taken them, and the leaf
# does not drive the long wire to the macro.
set gap [to_dbu $address_driver_gap]
foreach entry $macro_clocks {
    lassign $entry macro gate pin registers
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

    $pin connect $parent
    $gate setDoNotTouch 1

    set box [[$macro findITerm clk0] getBBox]
    set master [$gate getMaster]
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "flow: [$gate getName] placed beside [$macro getName]/clk0 and fed from [$parent getName], above the leaf of\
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
