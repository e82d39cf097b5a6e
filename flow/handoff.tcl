source [file join [file dirname [info script]] common.tcl]

set corner [flow_env HANDOFF_CORNER]
set out [flow_env HANDOFF_DIR]
load_stage final
run_hook handoff

# func mode, with the tree built; the SDC has no driving cells, which would
# count the slow library's buffer into every arc of every corner's view
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc [flow_env HANDOFF_SDC]
source [flow_env RC_SETTINGS]

extract_parasitics -ext_model_file [flow_env RCX_RULES]
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "flow: view of $corner written"

if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef $out/$top.lef
    puts "flow: abstract written"
}
