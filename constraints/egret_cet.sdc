# Modes: func, shift, capture and atspeed, as sign-off names them in
# SIGNOFF_MODE, and layout, which the flow selects with SDC_MODE. layout times
# func clocks with scan_en and scan_mode left free, so that shift paths are
# repaired for hold as well.
set mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} { set mode $::env(SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift capture atspeed layout}} { error "egret_cet.sdc: unknown mode $mode" }

proc port_list {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {[llength $matched] == 0} { error "egret_cet.sdc: no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

set core_inputs [port_list {co_ready}]
set core_outputs [port_list {co_data* co_csi* co_index* co_flags* co_valid}]
set in_inputs [port_list {ci_data* ci_index* ci_flags* ci_valid}]
set in_outputs [port_list {ci_ready}]

# chains 0 to 6 shift on core_clk and chain 7 on in_clk
set core_scan_in [port_list {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [port_list {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set in_scan_in [port_list {scan_in[7]}]
set in_scan_out [port_list {scan_out[7]}]

# clocks
if {$mode in {shift capture}} {
    set core_period 50.0
    set in_period 50.0
} else {
    set core_period 12.5
    set in_period 13.672
}
create_clock -name core_clk -period $core_period [port_list core_clk]
create_clock -name in_clk -period $in_period [port_list in_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# tester cycle in capture
if {$mode eq "capture"} {
    set tester_period 50.0
    # In slow capture the tester changes a reset in a cycle of its own with
    # both clocks stopped. Two virtual clocks of that cycle, one for each
    # reset's own domain, launch the resets. Both are in phase with core_clk
    # and in_clk and timed against each in full, so that a reset path into
    # the other domain is a tester-cycle path and not bounded as a crossing.
    foreach clock {core_tester in_tester} { create_clock -name $clock -period $tester_period }
    set_clock_uncertainty -setup 0.4 [get_clocks {core_tester in_tester}]
    set_clock_uncertainty -hold 0.05 [get_clocks {core_tester in_tester}]
}

# test mode
# scan_mode takes the resets straight from their ports, past the reset
# synchronizers. scan_en is the test enable of every clock gate and selects the
# scan data of every flip-flop, so in capture the functional enables gate the
# clocks. Both are held at their mode's value. In layout scan_mode, which never
# changes in operation, stays 0 and scan_en is left free.
if {$mode eq "shift"} {
    set_case_analysis 1 [port_list {scan_mode scan_en}]
    # A shift pattern holds both resets inactive, because in shift mode the
    # reset ports reach every register straight and a reset is no step of a
    # shift. Their paths are timed in func, where they pass the synchronizers.
    set_case_analysis 1 [port_list {core_rst_n in_rst_n}]
} elseif {$mode in {capture atspeed}} {
    set_case_analysis 1 [port_list scan_mode]
    # scan_en is low through the capture cycles of a pattern
    set_case_analysis 0 [port_list scan_en]
    if {$mode eq "atspeed"} {
        # An at-speed pattern holds both resets inactive. Its pulses are one
        # func period apart, and with scan_mode at 1 the reset ports reach the
        # FIFO's pointer logic straight, which misses the 12.5 ns bound of an
        # asynchronous input.
        set_case_analysis 1 [port_list {core_rst_n in_rst_n}]
    }
} elseif {$mode eq "func"} {
    set_case_analysis 0 [port_list {scan_mode scan_en}]
} else {
    set_case_analysis 0 [port_list scan_mode]
}

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $core_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the
# derate of the cells.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set cells [get_lib_cells */$macro]
    if {[llength $cells] == 0} { error "egret_cet.sdc: no Liberty cell $macro" }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# slew
# The address drivers at the macro faces meet the SRAMs' own 40 ps limit on
# the address pins at every corner. The flow reads a copy of the SRAM views
# without that limit, so that repair does not stop on it, and holds those pins
# to this one. Sign-off holds only the port-1 address pins, which are tied and
# never switch, to this limit in place of their own.
set_max_transition 0.75 [current_design]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set in_edge [at_mean_arrival in_clk]

# cell input and ci_ready on in_clk
set_input_delay {*}$in_edge -max 5.5 $in_inputs
set_input_delay {*}$in_edge -min 0.0 $in_inputs
set_output_delay {*}$in_edge -max 6.2 $in_outputs
set_output_delay {*}$in_edge -min 0.0 $in_outputs

# output and co_ready on core_clk
set_input_delay {*}$core_edge -max 6.2 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 6.2 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# scan ports, at 40% of the chain's period in and 50% out (20 ns and 25 ns in shift)
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$in_edge -max [expr {0.4 * $in_period}] $in_scan_in
set_input_delay {*}$in_edge -min 0.0 $in_scan_in
set_output_delay {*}$in_edge -max [expr {0.5 * $in_period}] $in_scan_out
set_output_delay {*}$in_edge -min 0.0 $in_scan_out
if {$mode eq "layout"} {
    set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [port_list scan_en]
    set_input_delay {*}$core_edge -min 0.0 [port_list scan_en]
}

# resets, each on its own clock, and on the tester's cycle in capture
if {$mode eq "capture"} {
    # The tester changes a reset 20 ns (40%) after the clock edge at the
    # registers, as it drives the scan inputs, in a cycle in which neither
    # clock pulses. The virtual clocks count from the pins, so the delay spans
    # 40% to 50% of the cycle, which holds the clock's insertion delay (up to
    # 3.9 ns). Hold and removal are checked against the edge that opens that
    # cycle, which never pulses.
    set reset_early [expr {0.4 * $tester_period}]
    set reset_late [expr {0.5 * $tester_period}]
    set_input_delay -clock core_tester -max $reset_late [port_list core_rst_n]
    set_input_delay -clock core_tester -min $reset_early [port_list core_rst_n]
    set_input_delay -clock in_tester -max $reset_late [port_list in_rst_n]
    set_input_delay -clock in_tester -min $reset_early [port_list in_rst_n]
} else {
    set_input_delay {*}$core_edge -max 0.0 [port_list core_rst_n]
    set_input_delay {*}$core_edge -min 0.0 [port_list core_rst_n]
    set_input_delay {*}$in_edge -max 0.0 [port_list in_rst_n]
    set_input_delay {*}$in_edge -min 0.0 [port_list in_rst_n]
}

# crossings between core_clk and in_clk
# The clocks are asynchronous and only the input FIFO crosses, with Gray
# pointers and held words behind two-stage synchronizers. Each direction is
# bounded to one core_clk period without clock latency, so that a pointer bit
# and the word it qualifies arrive within one cycle of each other, and the
# hold check, which has no meaning between unrelated clocks, is dropped. In
# capture and atspeed a pattern pulses the clock of one domain only, so no
# path between the two is launched and captured in one pattern, and the same
# bound and dropped hold check stand.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n and in_rst_n assert asynchronously and are released through
# reset synchronizers (straight from the ports in test mode), so their paths
# are bounded like the crossings and have no hold check. In capture they come
# from the tester and are timed in full, recovery and removal included.
if {$mode ne "capture"} {
    set_max_delay 12.5 -ignore_clock_latency -from [port_list {core_rst_n in_rst_n}]
    set_false_path -hold -from [port_list {core_rst_n in_rst_n}]
}
