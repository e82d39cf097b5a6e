set top egret_cet
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
if {$spef ne ""} { read_spef $spef }

# The chip's timer has neither the sign-off installation nor the flow's
# variables, so the SDC may source no file and read no environment variable.
array unset ::env
proc source {args} { error "the SDC sources [lindex $args end]" }

puts "handoff-check: reading $sdc"
read_sdc $sdc
puts "handoff-check: read"

if {$spef ne ""} {
    puts [format "handoff-check: setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
}
