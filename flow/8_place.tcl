source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch
read_constraints
run_hook place
pad_cells
set_max_fanout $max_fanout [current_design]

# a buffer at every port that switches; clocks get theirs from the tree
buffer_ports -inputs -outputs

# the stitched netlist again, from the first placement
global_placement -timing_driven -incremental -density $place_density

# buffering for slew, load and fanout, scan_en's own tree among it
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
remove_unloaded
detailed_placement

# a second pass for what legalization moved
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose -report_file_name $flow_build/placement.rpt

check_macros
check_supplies 0
check_constraints $flow_build/check_setup.rpt

# timing at the slow corner, on placement parasitics
estimate_parasitics -placement
set report $flow_build/place_timing.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
# slew at the SRAM address pins, against their 40 ps, with the edge at the
# driver's input
set handle [open $flow_build/address_slew.rpt w]
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */addr0*] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.040} { incr over }
    set driver [driver_of [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]]
    set input [get_pins [[$driver getInst] getName]/A]
    puts $handle [format "%-56s %.4f  %s %.4f" [get_full_name $pin] $slew [master_of [$driver getInst]] \
        [get_property $input slew_max]]
}
close $handle
puts [format "flow: address pin slew worst %.4f ns at %s, %d pins over 0.040 ns" $worst $worst_pin $over]
puts "flow: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "flow: hold WNS [format %.3f [sta::worst_slack -min]] ns"

save_stage 8_place
write_verilog -remove_cells [list $tap_cell] $flow_build/egret_cet_placed.v
