set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 9_cts
set ::clock_tree_built 1
read_constraints
run_hook route
set_max_fanout $max_fanout [current_design]
pad_cells

# global route
# The rails and the pins of the cells take most of met1, and met2 carries the
# cells' vertical access, so the lower layers keep less of their capacity.
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4
global_route -congestion_report_file $flow_build/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 10_global_route_before

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/congestion_repaired.rpt
estimate_parasitics -global_routing
check_withdrawn_cells
stage_report 10_global_route
save_stage 10_global_route

# Detailed routing starts only on a clean global route with timing nearly met.
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
if {$setup < $route_least_setup || $hold < $route_least_hold} {
    error [format "flow: global route leaves setup %.3f ns and hold %.3f ns, so detailed routing is not started" \
        $setup $hold]
}

# antennas, with the SRAM inputs carrying their gate area
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $flow_build/route_placement.rpt

# detailed route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $fill_cells
global_connect
check_antennas -report_file $flow_build/antenna.rpt

check_withdrawn_cells
save_stage 10_route

extract_parasitics -ext_model_file [flow_env RCX_RULES]
write_spef $flow_build/10_route.spef
read_spef $flow_build/10_route.spef
stage_report 10_route
