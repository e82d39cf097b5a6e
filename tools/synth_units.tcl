# gatesyn script: cell count of egret_cet by unit, from a pass that keeps the
# hierarchy. The flat netlist of synth.tcl is the one that layout takes; this
# pass only counts, so its totals differ from the flat run by what crosses
# the kept borders.

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_TAPS SYNTH_OUT SYNTH_REPORTS SYNTH_SDC STD_LIB MACRO_LIBS
              DONT_USE_LIST THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth_units.tcl: $name is not set" }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_liberty $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

set handle [open $::env(DONT_USE_LIST)]
set_dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}

read_rtl -top $top -parameter TAPS=$::env(SYNTH_TAPS) {*}$::env(SYNTH_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n in_rst_n}
set_keep_hierarchy -all
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort low
write_netlist $reports/hierarchy.v

# netlist: module -> {type instance} pairs
set handle [open $reports/hierarchy.v]
set module ""
set contents [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
        set module [string trim $name "\\ ("]
        dict set contents $module {}
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> type instance]} {
        if {$type in {module input output inout wire assign reg endmodule}} continue
        dict lappend contents $module [list $type [string trimleft $instance "\\"]]
    }
}
close $handle

set areas [dict create]
proc cell_area {type} {
    global areas
    if {![dict exists $areas $type]} {
        set cell [get_lib_cells */$type]
        dict set areas $type [expr {[llength $cell] ? [get_property [lindex $cell 0] area] : 0.0}]
    }
    return [dict get $areas $type]
}

# cells, flip-flops and area below a module, macros apart
proc count {module} {
    global contents
    set cells 0
    set flops 0
    set area 0.0
    foreach entry [dict get $contents $module] {
        lassign $entry type instance
        if {[dict exists $contents $type]} {
            lassign [count $type] below_cells below_flops below_area
            incr cells $below_cells
            incr flops $below_flops
            set area [expr {$area + $below_area}]
        } elseif {[string match sky130_fd_sc_hd__* $type]} {
            incr cells
            if {[regexp {__s?e?df} $type]} { incr flops }
            set area [expr {$area + [cell_area $type]}]
        }
    }
    return [list $cells $flops $area]
}

set out [open $::env(SYNTH_OUT) w]
puts $out [format "# cell count by unit, TAPS=%s, hierarchy kept; macros not counted" $::env(SYNTH_TAPS)]
puts $out [format "%-40s %8s %8s %12s" unit cells flops area_um2]
set glue_cells 0
set glue_area 0.0
foreach entry [dict get $contents $top] {
    lassign $entry type instance
    if {![dict exists $contents $type]} {
        if {[string match sky130_fd_sc_hd__* $type]} {
            incr glue_cells
            set glue_area [expr {$glue_area + [cell_area $type]}]
        }
        continue
    }
    lassign [count $type] cells flops area
    puts $out [format "%-40s %8d %8d %12.1f" "$instance ($type)" $cells $flops $area]
    foreach inner [dict get $contents $type] {
        lassign $inner inner_type inner_instance
        if {![dict exists $contents $inner_type]} continue
        lassign [count $inner_type] cells flops area
        if {$cells < 200} continue
        puts $out [format "  %-38s %8d %8d %12.1f" "$inner_instance ($inner_type)" $cells $flops $area]
    }
}
lassign [count $top] cells flops area
puts $out [format "%-40s %8d %8s %12.1f" "top level" $glue_cells "" $glue_area]
puts $out [format "%-40s %8d %8d %12.1f" total $cells $flops $area]
close $out
