set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 13_eco_edit
set ::clock_tree_built 1
read_constraints
run_hook eco_route
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

set handle [open $flow_build/eco_changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# Only the cells and nets of the change may be resized or buffered. Every
# standing cell, and every net that no new cell touches, is held as built.
set base_names [dict create]
set handle [open $flow_build/eco_base_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set base_names $name 1 }
close $handle
set held_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set free_nets [dict create]
foreach name $changed { dict set free_nets $name 1 }
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $free_nets [$net getName]]} continue
    set new_pin 0
    foreach iterm [$net getITerms] {
        if {![dict exists $base_names [[$iterm getInst] getName]]} { set new_pin 1 }
    }
    if {!$new_pin} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "flow: $held_cells standing cells and $held_nets nets held"

# Standing cells stay LOCKED through every legalization of this stage, the
# antenna diodes' included, so that only the new cells move.
set standing [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        dict set standing [$inst getName] 1
    }
}

# wires of the changed nets
set cut 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
puts "flow: wires of $cut of [llength $changed] changed nets taken out"

# repair on global routes
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4
pad_cells
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_build/eco_congestion.rpt
estimate_parasitics -global_routing
stage_report 14_eco_global_route_before

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
check_withdrawn_cells
stage_report 14_eco_global_route

# detailed route, then antennas
# Repair on the global routes would add diodes on nets whose routed wires
# need none, so diodes go in only where the routed wires break the rule.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/eco_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}

# fill, supplies and the final views
filler_placement $fill_cells
global_connect
check_antennas -report_file $flow_build/eco_antenna.rpt
check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/eco_placement.rpt
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $standing [$inst getName]]} { $inst setPlacementStatus PLACED }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
save_stage 14_eco_route
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $flow_build/final.v

extract_parasitics -ext_model_file [flow_env RCX_RULES]
write_spef $flow_build/14_eco_route.spef
read_spef $flow_build/14_eco_route.spef
stage_report 14_eco_route
