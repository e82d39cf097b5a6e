set run $::env(POWER_RUN)
set table_path $::env(POWER_CLOCK_PINS)

# the power check's own inputs
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {[llength $macro_libs] == 0} { error "power_report.tcl: no macro Liberty in $run/power" }
foreach lib [list $::env(POWER_STD_LIB) {*}$macro_libs] {
    if {![file exists $lib]} { error "power_report.tcl: missing $lib" }
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/tt_025C_1v80.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# the activity file fills an array in the namespace of its writer
namespace eval ::so {}
source $run/activity/activity.tcl

# Every pin of a flip-flop but its clock is set still, keeping its duty, so
# that the internal power left is what the clock pin alone costs. The duty
# comes from the activity file's array, because reading a pin's activity
# between two settings would propagate activity again each time.
set flops [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*df*"]
if {[llength $flops] == 0} { error "power_report.tcl: no flip-flops in the layout" }
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK CLK_N}} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} { error "power_report.tcl: no activity for $name" }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}

set table [open $table_path.part w]
puts $table "instance\tcell\tclock_pin_internal_w"
foreach inst $flops {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t[lindex $power 0]"
}
close $table
file rename -force $table_path.part $table_path
puts "power_report.tcl: [llength $flops] flip-flops written to $table_path"
