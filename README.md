# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/layout.png" width="160" alt="routed Egret-CET: macro column on the east, logic west">

**Status: signed off.** The fifth whole sign-off run, made by `make signoff`
on a clean build of commit 443a78b, ended SIGNOFF PASS (29 checks passed,
none open), and the project's own checks of `make signoff` passed. The RTL
was frozen at commit c2dd295 and changed twice since, for pilots-only tracking
and the averaged Doppler class, on the frozen outline (doc/plan.rst, RTL
freeze). Design weaknesses that no check fails are listed below under Open.

## Targets and results

Figures of the fifth whole sign-off run (runs/fifth_signoff.rst; layout and
RTL of commit 443a78b) unless noted. Paths through the SRAMs rest on their
typical-only timing view, and their power on the stated 5 and 2 mW, so those
figures are estimates.

| Target | Limit | Result | Where from |
|---|---|---|---|
| core_clk setup, func, ss_100C_1v60 | 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.960 ns | runs/fifth_signoff.rst |
| setup, func, tt and ff | | +3.870 ns, +4.613 ns | runs/fifth_signoff.rst |
| hold, func, ss and ff | 50 ps uncertainty | +0.373 ns, +0.092 ns | runs/fifth_signoff.rst |
| shift mode (50 ns), every corner | no negative slack | setup +8.526 ns (ss), hold +0.092 ns (ff), resets held inactive | runs/fifth_signoff.rst |
| port skew, clock slew | 0.5 ns at port registers; 150 ps | 0.118 ns core_clk (ss), 126.1 ps (tt) | runs/fifth_signoff.rst |
| throughput | at most 8 core cycles a word | 7.619 (worst drain of the workload) | bench run test=workload |
| decision loop | 16 core cycles | 12 cycles, by assertion and bit-exact comparison | doc/plan.rst, Pipeline and decision loop |
| outline | 2:1, long edge west, 45% at the floorplan | 1,906.70 × 3,794.40 um die, frozen at 45.03%; 45.74% with the changed RTL | runs/post_freeze_rtl.rst |
| layers | signals met1 to met4, met5 power | held by the flow and scripts/check_floorplan.py | sign-off routing check |
| static IR drop | 3% per rail | 0.066% vccd1, 0.051% vssd1 (estimate) | runs/fifth_signoff.rst |
| power | | 132.0 mW at tt on the workload (estimate) | runs/fifth_signoff.rst |
| DRC, LVS, antennas, routing | no violation | 0 DRC markers, LVS clean, 0 antenna and routing faults | runs/fifth_signoff.rst |
| withdrawn cells in the final netlist | 0 | 0 | scripts/check_withdrawn.py in `make signoff` |
| scan | 8 chains, shift at 20 MHz | 7 × 1,751 core_clk flops and 701 in_clk flops, all shift | `make scan-shift` in `make signoff` |
| SRAM address pin slew | 40 ps | within 40 ps at every corner (sign-off electrical check); 37.8 to 39.5 ps at ss on the layout of runs/sram_pins.rst | runs/fifth_signoff.rst, runs/sram_pins.rst |
| cells | about 38,000 planned | 74,935 by unit, 70,911 flat (TAPS = 12, plan corrected), about 91,000 routed with scan, tree and repair | runs/post_freeze_rtl.rst |
| coverage, mutants | 90%; 85% and 70% caught | 99.6% lines, 99.7% branches; 28 of 30 and 18 of 20 | runs/fifth_signoff.rst |
| bench time | 40 s for all runs | 41 s (noted by sign-off, not failed) | runs/fifth_signoff.rst, runs/bench_time.rst |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact
reference model and its cases, the RTL with pilots-only tracking and the
averaged Doppler class, the self-checking testbench with twelve runs that pass
bit for bit, the four-state reset check, the scan shift simulation, the cell
list and its checks, the constraints for both modes, the flow from synthesis
to GDS with the SRAM address chains and read registers placed at their pins,
and the hand-off views with a standalone SDC for each mode and corner
(`make handoff`, `make handoff-check`).

Open:

* the designed clock tree: three scripted trees were tried in place of the
  tree builder's (runs/clock_tree.rst). The best cut core_clk's mean arrival at
  ss from 5.09 to 3.87 ns and raised func setup to +1.040 ns, but left one port
  register 0.613 ns after the mean, over the 0.5 ns that the clocks check
  allows; the third met port skew but missed the 0.75 ns slew limit at two
  SRAM data pins after hold repair. The flow keeps the tree builder (15 to 18
  levels, mean arrival 4.74 ns at ss in the fifth run);
* pilots-only tracking on a channel with paths 0.03 Tu apart
  (doc/model.rst, Figures): PP1, PP3, PP6, PP7 and PP8 do not reach the
  16-QAM decision range, PP7 reaches neither range, and 4K PP7 64-QAM at
  0.01 cycles per symbol drifts from −16 to −10 dB after a phase step. Within
  the specification's promise (delays within Tu/(6·Dx)) every pattern reaches
  both ranges by n = Dy + 1;
* the bench's runs take 41 to 43 s together against sign-off's 40 s guideline
  (runs/bench_time.rst); what remains is the design's own evaluation;
* mutant survivors: of the argued survivors, six are proved at their units'
  ports and four stay undecided, one is argued only, and the slicer's bit 15,
  which legal inputs reach, has a unit test (`make slicer-test`) but no bench
  case (runs/mutants.rst);
* the final netlist carries about 1,700 hold buffers (724 before the SRAM
  read registers were fixed at their pins), about half on scan inputs, which
  was not traced;
* the locked limits give 76,000 cells where the requirements plan about
  38,000; nothing fails under either.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | every landing check, as CI runs it (about 17 minutes) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, placement |
| `make gds`, `make handoff` | routed layout and GDS; GDS, LEF and netlist, and for each corner SPEF, Liberty and a standalone SDC for each mode |
| `make handoff-check` | reads each standalone SDC with the hand-off netlist in a fresh timer session |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |
| `make worst-paths`, `make clock-report` | worst paths of each mode, and clock levels, insertion delay and skew, on a sign-off run's parasitics |
| `make equivalence`, `make check-floorplan` | placed netlist against the RTL; outline, pins, macros, layers and scan chains |
| `make mutants-proof`, `make slicer-test` | proofs of the mutant survivors at their units' ports; the slicer's directed unit test |
| `make bench` | the testbench's runs in Verilator |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |

CI runs `.ci/run`, which calls `make ci`. Build results go to build/.

The project needs the installed `signoff` command, which is its sign-off, the
flow tools named in tools/README.rst, Verilator, Yosys, OpenROAD, KLayout,
Python 3 with NumPy and pytest, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review, cell list, verification, testbench, model |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the four-state reset check |
| model/ | reference model, channel simulator, class tables, case generator, figures |
| tests/ | model unit tests, cases |
| constraints/ | SDC for func and shift |
| flow/ | layout stages and their Python steps |
| scripts/ | cell list, own checks, CI steps, layout picture |
| tools/ | everything that names the flow tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | runs table and run records |
