set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# the routed layout as sign-off reads it, with the corner's parasitics
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $out/egret_cet_$corner.spef

# The working constraints are read after the parasitics and with the tree
# built, so that each port budget is tied to the register nearest the mean
# clock arrival at this corner, as in sign-off's session of the same mode.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp -digits 6 $out/egret_cet_${mode}_$corner.sdc

foreach clock {core_clk in_clk} {
    puts [format "handoff: %s %s mean arrival %.4f ns" $mode $clock [mean_clock_arrival $clock]]
}
puts "handoff: $mode constraints of $corner written"
