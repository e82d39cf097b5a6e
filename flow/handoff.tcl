source [file join [file dirname [info script]] common.tcl]

set corner [flow_env HANDOFF_CORNER]
set out [flow_env HANDOFF_DIR]
load_stage final
run_hook handoff

# The view's constraints are the corner's standalone func SDC without
# set_driving_cell, which would fold a port driver into every arc.
read_spef $out/${top}_$corner.spef
read_sdc [flow_env HANDOFF_SDC]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "flow: view of $corner written"

if {[flow_env HANDOFF_ABSTRACT]} {
    write_abstract_lef $out/$top.lef
    puts "flow: abstract written"
}
