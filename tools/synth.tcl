# gatesyn script: egret_cet from RTL to a flat gate netlist.
# Inputs come from the environment that tools.mk sets.

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_TAPS SYNTH_OUT SYNTH_REPORTS SYNTH_SDC STD_LIB MACRO_LIBS
              TECH_LEF STD_LEF MACRO_LEFS DONT_USE_LIST THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries
# The slow corner comes first, because the first library sets the units, and
# the macros last.
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# withdrawn cells
set handle [open $::env(DONT_USE_LIST)]
set withdrawn [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $withdrawn] == 0} { error "synth.tcl: empty withdrawn-cell list" }
set_dont_use $withdrawn

# Enable flip-flops would become sedfxtp at the scan swap, whose select adds
# 0.2 ns to every path through it, so enables stay as logic.
set_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}

# design
read_rtl -top $top -parameter TAPS=$::env(SYNTH_TAPS) {*}$::env(SYNTH_FILES)

# Registers keep the names and polarity of the RTL, and constant or equal ones
# stay, so that the RTL equivalence check of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n in_rst_n}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# constraints
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay as written, also one whose enable
# synthesis would find constant.
set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__*dlclkp*}]
if {[llength $gates] > 0} { set_dont_touch $gates }
puts "synth: [llength $gates] instantiated clock gates kept"

# The reset synchronizers' scan bypass muxes stay as written, so that no
# and-or cell takes the raw reset past scan_mode.
set bypass [get_cells -hierarchical -filter {ref_name == sky130_fd_sc_hd__mux2_1}]
if {[llength $bypass] != 2} { error "synth.tcl: [llength $bypass] reset bypass muxes, 2 expected" }
set_dont_touch $bypass
puts "synth: [llength $bypass] reset bypass muxes kept"

synthesize -effort medium -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate > $reports/estimate.txt
write_netlist -flat $::env(SYNTH_OUT)
