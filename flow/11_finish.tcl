set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage [flow_env FINISH_FROM]
set ::clock_tree_built 1
read_constraints
run_hook finish

check_macros
check_supplies 0
check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/final_placement.rpt

# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $flow_build/final.v
save_stage 11_finish
