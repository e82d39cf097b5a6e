set two_corners 1
source [file join [file dirname [info script]] common.tcl]

read_def [flow_env ROUTED_DEF]
set ::clock_tree_built 1
read_constraints
run_hook spare_finish
set block [ord::get_db_block]

check_macros
check_supplies 0
check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/final_placement.rpt
set violations [check_antennas -report_file $flow_build/spare_antenna.rpt]
if {$violations > 0} { error "flow: $violations antenna violations on the spliced layout" }

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells $decap_cells] $flow_build/final.v
save_stage 17_spare_finish

extract_parasitics -ext_model_file [flow_env RCX_RULES]
write_spef $flow_build/17_spare_finish.spef
read_spef $flow_build/17_spare_finish.spef
stage_report 17_spare_finish
