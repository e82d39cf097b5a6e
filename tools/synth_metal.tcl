# gatesyn script for release 1.5, in three kinds of run chosen by SYNTH_RUN:
#   released  the release 1.2 RTL as tools/synth.tcl builds it, with the record
#             of its choices
#   module    one module of the change alone, from the cells of SYNTH_CELLS,
#             which the spare groups hold
#   design    the patched RTL with the modules' netlists (SYNTH_KEPT) kept as
#             they are, and every other operator built as the released record tells
# Inputs come from the environment that tools.mk sets.

foreach name {SYNTH_RUN SYNTH_TOP SYNTH_FILES SYNTH_TAPS SYNTH_OUT SYNTH_REPORTS SYNTH_SDC STD_LIB MACRO_LIBS
              TECH_LEF STD_LEF MACRO_LEFS DONT_USE_LIST THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth_metal.tcl: $name is not set" }
}
set run $::env(SYNTH_RUN)
if {$run ni {released module design}} { error "synth_metal.tcl: unknown SYNTH_RUN $run" }
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries
read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# withdrawn cells
set handle [open $::env(DONT_USE_LIST)]
set withdrawn [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $withdrawn] == 0} { error "synth_metal.tcl: empty withdrawn-cell list" }
set_dont_use $withdrawn
set_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}

# The change is built from the functions of the spare groups alone, at the
# drive that the spares have, with plain flops that the mapping puts on spare
# scan flops.
if {$run eq "module"} {
    if {![info exists ::env(SYNTH_CELLS)]} { error "synth_metal.tcl: the module run needs SYNTH_CELLS" }
    set spare_cells $::env(SYNTH_CELLS)
    set others {}
    foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
        set name [get_property $cell name]
        if {[string range $name 17 end] ni $spare_cells} { lappend others $name }
    }
    set_dont_use $others
    puts "synth: [llength $others] cells barred, the change takes [llength $spare_cells] kinds"
}

# design
if {$run eq "design"} {
    foreach name {SYNTH_KEPT SYNTH_KEPT_CELLS SYNTH_LIKE} {
        if {![info exists ::env($name)]} { error "synth_metal.tcl: the design run needs $name" }
    }
    read_rtl -top $top -parameter TAPS=$::env(SYNTH_TAPS) {*}$::env(SYNTH_FILES) {*}$::env(SYNTH_KEPT)
} elseif {$run eq "module"} {
    read_rtl -top $top {*}$::env(SYNTH_FILES)
} else {
    read_rtl -top $top -parameter TAPS=$::env(SYNTH_TAPS) {*}$::env(SYNTH_FILES)
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$run eq "module"} {
    set_reset_inputs {reset_n}
} else {
    set_reset_inputs {core_rst_n in_rst_n}
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

if {$run ne "module"} {
    set ::env(SDC_MODE) func
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

    set gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__*dlclkp*}]
    if {[llength $gates] > 0} { set_dont_touch $gates }
    puts "synth: [llength $gates] instantiated clock gates kept"

    set bypass [get_cells -hierarchical -filter {ref_name == sky130_fd_sc_hd__mux2_1}]
    if {[llength $bypass] != 2} { error "synth_metal.tcl: [llength $bypass] reset bypass muxes, 2 expected" }
    set_dont_touch $bypass
    puts "synth: [llength $bypass] reset bypass muxes kept"
}

# the modules' cells stay as the module runs wrote them
if {$run eq "design"} {
    foreach name $::env(SYNTH_KEPT_CELLS) {
        set kept [get_cells -hierarchical *$name]
        if {[llength $kept] != 1} { error "synth_metal.tcl: [llength $kept] instances named $name, 1 expected" }
        set_dont_touch $kept
    }
    puts "synth: [llength $::env(SYNTH_KEPT_CELLS)] modules kept as built"
}

# A module of the change is built for a short period, since its spares lie
# far apart and every stage between them costs a long wire.
if {$run eq "design"} {
    synthesize -effort medium -stages $reports/stages -like $::env(SYNTH_LIKE)
} elseif {$run eq "module" && [info exists ::env(SYNTH_PERIOD)] && $::env(SYNTH_PERIOD) ne ""} {
    synthesize -effort medium -stages $reports/stages -period $::env(SYNTH_PERIOD)
} else {
    synthesize -effort medium -stages $reports/stages
}

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_choices > $reports/choices.txt
if {$run eq "module"} {
    write_netlist $::env(SYNTH_OUT)
} else {
    report_checks -path_count 20 > $reports/checks.txt
    write_netlist -flat -paths $::env(SYNTH_OUT)
}
