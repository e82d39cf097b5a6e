include = "signoff/egret_cet.limits.toml"
design = "eco/design_1_6.json"
patience = 4

# In capture each reset is launched by a virtual clock of the tester's cycle
# that stands for its own domain, as in func each reset is of its own clock.
related_clocks = [["core_clk", "core_tester"], ["in_clk", "in_tester"]]

[files]
synth = "build/synth/egret_cet.v"
def = "build/spare/flow/final.def"
gds = "build/spare/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egret_cet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egret_cet.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/egret_cet.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/egret_cet.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# In shift and capture the functional ports keep their budgets against the
# 50 ns clocks, and in func and atspeed the scan ports are budgeted at 40% in
# and 50% out.
[[timing.port]]
name = "ci_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "co_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "atspeed"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In slow capture the tester changes a reset 20 ns after the clock edge at
# the registers, in a cycle in which no clock pulses.
[[timing.port]]
name = "*_rst_n"
modes = ["capture"]
input_ns = [20.0, 20.0]

[[timing.macro_pin]]
name = ["u_core.u_predictor.u_grid_bank*.u_ram/addr1*", "u_config.u_coef_ram.u_ram/addr1*"]
reason = "Port 1 of every SRAM is deselected. The wrappers tie csb1 high and addr1 low, and in the routed netlist each of these pins hangs on a conb_1 output (clk1 alone is clocked, from the macro's own clock gate with clk0). The timer gives these tie nets up to 0.19 ns of slew at the slow corner, but the pins never switch, so they are held to the SDC's limit."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by placement"

[power]
workload = "test=workload,sink=workload"

# crossings between core_clk and in_clk, all inside the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray pointers of the input FIFO, each taken into the other domain by a two-stage synchronizer (egret_sync); a pointer moves by one code a cycle, in flushes too"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_enabled"]
reason = "the read side's enable, a level that changes only around resets, taken into in_clk by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.gen_word[*].stored"]
to = ["u_front.word_data", "u_front.word_flags", "u_front.word_index"]
reason = "FIFO words, written one clock-gated word at a time and read by core_clk only after the synchronized write pointer has passed them, so a word is held while it is read"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["in_rst_n"]
to = ["u_in_reset_sync.stage"]
modes = ["func"]
reason = "in_rst_n asserts asynchronously and is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_in_reset_sync.stage[1]", "u_fifo.u_core_reset_to_in.data_out"]
modes = ["func"]
reason = "reset levels of one domain, taken into the other through two-stage synchronizers that assert and release on the receiving clock, so that no running logic sees an asynchronous edge"

[[crossing]]
scheme = "reset"
from = ["u_fifo.u_core_reset_to_in.data_out"]
modes = ["capture", "atspeed"]
reason = "the core reset's level in the in_clk domain, taken back into core_clk through the two-stage synchronizer u_core_release_to_core, which asserts and releases on core_clk; with scan_mode at 1 the other reset levels are bypassed, and this one remains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "in_rst_n"]
to = ["u_fifo.u_core_reset_to_in.capture", "u_fifo.u_in_reset_to_core.capture"]
modes = ["capture"]
reason = "with scan_mode at 1 each reset port reaches the registers of its own domain straight, and the other domain only through the two-stage synchronizer that takes its level there; the tester drives it in a cycle with both clocks stopped"

# In shift and atspeed the constraints hold both reset ports at 1, since the
# tester keeps them inactive while the chains shift and in every at-speed
# pattern, so those modes have no reset crossing at the ports.
[[coverage.exclude]]
module = "egret_equalizer"
text = ["default: value = 13'd0;"]
reason = "the rotated 16-QAM level table is called with level indices 0 to 7 only, from the level multipliers and the decoded decision, so its default is never taken"

[[coverage.exclude]]
module = "egret_estimator"
text = ["end else if (since_end != 6'd63) begin"]
reason = "since_end only serves the assertion that threshold reads end within 8 cycles of the end cell leaving, so it never counts near its saturation at 63"

[[coverage.exclude]]
module = "egret_interpolator"
text = ["end else if (weight[5]) begin"]
reason = "a valid sample always has weight 256 (pilot), 128, 64 or 32 (decision), since a decision of weight 0 gives no sample, so the innovation never falls through all four weights"

# the base revision's abstract, timing models of the four modes and scan
# chain description against those just built from it
[[rebuilt]]
committed = "handoff/release_1_6/egret_cet.lef"
built = "build/spare/handoff/egret_cet.lef"

[[rebuilt]]
committed = "handoff/release_1_6/egret_cet_*.lib"
built = "build/spare/handoff/egret_cet_*.lib"

[[rebuilt]]
committed = "handoff/release_1_6/egret_cet_scan_chains.txt"
built = "build/spare/handoff/egret_cet_scan_chains.txt"

# Release 1.6 is laid out afresh from its RTL and keeps release 1.1's goals:
# the standard cells' power is the whole less the macros', the area may not
# grow past release 1.0's, and setup keeps at least 0.5 ns at ss.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.2

[[goal]]
figure = "clock_power_mw"
max = 13.5

[[goal]]
figure = "cell_area_um2"
max = 926322

[[goal]]
figure = "setup_slack_ns"
min = 0.5
