proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flow: $name is not set" }
    return $::env($name)
}

set flow_dir [file dirname [file normalize [info script]]]
set flow_build [flow_env FLOW_BUILD]
set plan_dir $flow_build/plan
source $flow_dir/settings.tcl

# libraries
read_lef [flow_env TECH_LEF]
read_lef [flow_env STD_LEF]
foreach lef [flow_env MACRO_LEFS] { read_lef $lef }
# From the clock tree on, a stage sets two_corners before sourcing this file
# and is timed at the slow and the fast corner. The SRAMs have only a typical
# view, which serves both.
if {[info exists ::two_corners] && $::two_corners} {
    define_corners slow fast
    read_liberty -corner slow [flow_env STD_LIB]
    read_liberty -corner fast [flow_env FAST_LIB]
    foreach lib [flow_env MACRO_LIBS] {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
} else {
    read_liberty [flow_env STD_LIB]
    foreach lib [flow_env MACRO_LIBS] { read_liberty $lib }
}

proc load_stage {previous} {
    if {$previous eq ""} {
        read_verilog [flow_env NETLIST]
        link_design $::top
    } else {
        read_db $::flow_build/$previous.odb
    }
}

proc read_constraints {} {
    set ::env(SDC_MODE) layout
    read_sdc [flow_env FLOW_SDC]
    source [flow_env RC_SETTINGS]
    uplevel #0 [list source [flow_env DONT_USE_TCL]]
    set_dont_use $::withdrawn_cells
    # scan_en is held constant in both signed-off modes and stands free here
    # only so that the shift paths get hold repair. Its own paths, which the
    # crossing bound would take as core_clk to in_clk, get no setup repair.
    set_false_path -setup -from [get_ports scan_en]
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::signal_layers -clock $::signal_layers
    }
}

# Hold repair with delay cells alone. The ends that miss hold are register
# copies whose two clock paths part high in the tree, and each needs 0.05 to
# 0.2 ns at ff; built of clkbuf_1 and buf_2 they took chains of up to five
# cells, where one delay cell serves.
proc repair_hold {} {
    set_dont_use $::hold_cells_withheld
    repair_timing -hold -hold_margin $::hold_margin
    unset_dont_use $::hold_cells_withheld
    set_dont_use $::withdrawn_cells
}

# Some cells abutting others leave n-poly shapes closer than the npc.2
# spacing: conb_1 on either side, and and2_0 on its own left edge beside
# o21ai_0, o21ai_1, a21boi_0 or a32oi_1 (14 markers in the first sign-off, one
# in the fourth at an and2_0 placed rotated, whose own left edge lies on the
# right). They keep a site clear on both sides at every legalization.
proc pad_cells {} {
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    set_placement_padding -masters $::npc_left_padded -left 1 -right 1
}

proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook $::env(FLOW_HOOKS)/$stage.tcl
        if {[file exists $hook]} { source $hook }
    }
}

proc save_stage {name} {
    write_db $::flow_build/$name.odb
    write_def $::flow_build/$name.def
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc insts_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[master_of $inst] in $masters} { lappend found $inst }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Registers fed from the nets given, at most two logic levels on. Buffers and
# inverters on the way do not count as logic levels, so that the walk finds
# the same registers before and after repair.
proc registers_behind {nets macro} {
    set found {}
    set front $nets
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

# read registers of an SRAM, behind its dout0 pins
proc read_registers {macro} {
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match "dout0*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return [registers_behind $nets $macro]
}

proc to_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# position along a Hilbert curve over the core, in cells of scan_curve_cell
proc curve_index {x y} {
    set size [expr {1 << $::scan_curve_order}]
    set cell [to_dbu $::scan_curve_cell]
    set x [expr {min($size - 1, max(0, $x / $cell))}]
    set y [expr {min($size - 1, max(0, $y / $cell))}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# macros: inside the core, R0 or MX, fixed, on the manufacturing grid, apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [insts_of [list $::grid_macro $::coef_macro]]
    if {[llength $macros] != 9} { error "flow: [llength $macros] SRAM macros, wanted 9" }
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getOrient] ni {R0 MX}} { lappend faults "$name is [$macro getOrient]" }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$macro getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $macro} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
                    && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "flow: illegal macros: [join $faults {; }]" }
    puts "flow: [llength $macros] macros legal"
}

# supplies: every supply pin on its net, and each net's grid connected
proc check_supplies {floorplanning} {
    global_connect
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
            }
        }
    }
    if {$open} { error "flow: $open supply pins are not connected" }
    foreach net [list $::power_net $::ground_net] {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning -error_file $::flow_build/grid_$net.rpt
        } else {
            check_power_grid -net $net -error_file $::flow_build/grid_$net.rpt
        }
    }
    puts "flow: supplies connected"
}

# constraints: any finding of check_setup stops the flow, but for the clock
# pins of unused SRAM ports, which are tied low on purpose
proc allowed_finding {heading pin} {
    if {![string match "*unclocked*" $heading] || ![regexp {^(.*)/clk1$} $pin -> name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [master_of $inst] ni [list $::grid_macro $::coef_macro]} { return 0 }
    set driver [driver_of [[$inst findITerm clk1] getNet]]
    return [expr {$driver ne "" && [master_of [$driver getInst]] eq $::tie_cell}]
}

proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set findings {}
    set heading ""
    set items 0
    foreach line [concat $lines [list "Warning: end"]] {
        if {[string match "Warning:*" $line]} {
            if {$heading ne "" && $items == 0} { lappend findings $heading }
            set heading $line
            set items 0
            continue
        }
        set pin [string trim $line]
        if {$pin eq "" || $heading eq ""} continue
        incr items
        if {![allowed_finding $heading $pin]} { lappend findings "$heading $pin" }
    }
    if {[llength $findings]} {
        error "flow: check_setup found [llength $findings] faults, see $report: [lindex $findings 0]"
    }
    puts "flow: constraints complete"
}

# Tie cells, buffers and inverters whose outputs reach nothing go, with
# whatever they leave unloaded in turn.
proc remove_unloaded {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {__(conb|buf|bufinv|inv|clkbuf|clkinv)_\d+$} [master_of $inst]] || [$inst isDoNotTouch]} continue
            set loaded 0
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
            }
            if {$loaded} continue
            odb::dbInst_destroy $inst
            foreach net $outputs { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    puts "flow: $removed unloaded tie cells, buffers and inverters removed"
}

# no withdrawn cell in the layout, whatever step put it there
proc check_withdrawn_cells {} {
    uplevel #0 [list source [flow_env DONT_USE_TCL]]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[master_of $inst] in $::withdrawn_cells} { lappend found "[$inst getName] ([master_of $inst])" }
    }
    if {[llength $found]} { error "flow: [llength $found] withdrawn cells, first [lindex $found 0]" }
    puts "flow: no withdrawn cell"
}

# timing of a stage at each corner, with the limits that repair works to
proc stage_report {name} {
    set report $::flow_build/${name}_timing.rpt
    set handle [open $report w]
    close $handle
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -format full_clock_expanded -digits 3 >> $report
        report_checks -corner $corner -path_delay min -format full_clock_expanded -digits 3 >> $report
        report_checks -corner $corner -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
        report_checks -corner $corner -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew -digits 3 >> $report
    foreach corner {slow fast} {
        puts [format "flow: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    puts [format "flow: %d standard cells, %.0f um2" $cells $area]
}
