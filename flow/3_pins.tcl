source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros
read_constraints
run_hook pins

source $plan_dir/pins.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "flow: ports without a pin: $unplaced" }

save_stage 3_pins
