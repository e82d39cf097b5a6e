source [file join [file dirname [info script]] common.tcl]

load_stage ""
read_constraints
run_hook floorplan

source $plan_dir/floorplan.tcl
source [flow_env TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "flow: core %.2f x %.2f um, %d rows" \
    [to_um [$core dx]] [to_um [$core dy]] [llength [$block getRows]]]

save_stage 1_floorplan
