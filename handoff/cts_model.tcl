source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] timing_model.tcl]

# The timing model of another layout of the block: the clock-tree database,
# before hold repair and routing, with wires estimated from placement. It is
# written by the same commands as the hand-off view, so that the comparison
# with flat timing of the routed block must tell the two layouts apart.
load_stage 9_cts
source [flow_env RC_SETTINGS]
estimate_parasitics -placement
write_model [flow_env VIEWS_SDC] ${top}_cts [flow_env VIEWS_OUT]
puts "compare-views: model of the clock-tree database written"
