# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/layout.png" width="160" alt="routed Egret-CET: macro column on the east, logic west">

**Status: release 1.0, signed off.** The release run, `make signoff` with
`signoff run --release` on a clean build of commit 929ac8f, ended SIGNOFF PASS
with nothing open, and every check of the project's own in `make signoff`
passed, the hand-off views and their checks among them (runs/release.rst).
The RTL was frozen at commit c2dd295 and changed twice since, for pilots-only
tracking and the averaged Doppler class, on the frozen outline (doc/plan.rst,
RTL freeze). Design weaknesses that no check fails are listed below under Open.

## Exit criteria

| Exit criterion | Evidence in the release run (commit 929ac8f) |
|---|---|
| 1. Sign-off passes at every corner and mode on the restricted list, with the outline frozen at RTL freeze | SIGNOFF PASS with `--release`, 31 checks, func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; die 7,234,782 um² within the die_area_um2 goal of the limits |
| 2. Zero withdrawn instances in the final netlist, with the list and its reasons by family | scripts/check_withdrawn.py: 0 of 91,357 instances in the final netlist and in both hand-off netlists; doc/cell_list.rst, Withdrawn families |
| 3. The sustained 4K workload meets the throughput and the 16-cycle loop while the Doppler class moves across the table | bench run test=workload: worst drain 7.619 core cycles a cell (limit 8); loop term at cycle 12 by assertion and bit-exact comparison; the case raises the Doppler from 0.01 to 0.14 cycles per symbol over nine 4K PP4 symbols, and the classes that the block reports at each symbol end equal the model's |
| 4. GDS, abstract, timing models, pin order and cell-list script built on one clean rebuild | `make handoff` in the release run: GDS, abstract, three Liberty models, netlists, SPEF, standalone SDC and pin file; the committed abstract and models equal those rebuilt (sign-off's rebuilt check); `make handoff-check` and `make views-check` pass; scripts/cell_list.py builds the list at every build |

## Targets and results

Figures of the release run (runs/release.rst; layout and RTL of commit
929ac8f) unless noted. Paths through the SRAMs and their power rest on their
typical-only views, and the static drop on the stated 5 and 2 mW for the
macros, so those figures are estimates.

| Target | Limit | Result | Where from |
|---|---|---|---|
| core_clk setup, func, ss_100C_1v60 | 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.960 ns | runs/release.rst |
| setup, func, tt and ff | | +3.870 ns, +4.613 ns | runs/release.rst |
| hold, func, ss and ff | 50 ps uncertainty | +0.373 ns, +0.092 ns | runs/release.rst |
| shift mode (50 ns), every corner | no negative slack | setup +8.526 ns (ss), hold +0.092 ns (ff), resets held inactive | runs/release.rst |
| port skew, clock slew | 0.5 ns at port registers; 150 ps | 0.118 ns core_clk (ss), 126.1 ps (tt) | runs/release.rst |
| throughput | at most 8 core cycles a word | 7.619 (worst drain of the workload) | bench run test=workload |
| decision loop | 16 core cycles | 12 cycles, by assertion and bit-exact comparison | doc/plan.rst, Pipeline and decision loop |
| outline | 2:1, long edge west, 45% at the floorplan | 1,906.70 × 3,794.40 um die, frozen at 45.03%; 45.74% with the changed RTL | runs/post_freeze_rtl.rst |
| layers | signals met1 to met4, met5 power | held by the flow and scripts/check_floorplan.py | sign-off routing check |
| static IR drop | 3% per rail | 0.066% vccd1, 0.051% vssd1 (estimate) | runs/release.rst |
| power | | 132.0 mW at tt on the workload (estimate) | runs/release.rst |
| DRC, LVS, antennas, routing | no violation | 0 DRC markers, LVS clean, 0 antenna and routing faults | runs/release.rst |
| withdrawn cells | 0 | 0 in the final and both hand-off netlists | scripts/check_withdrawn.py in `make signoff` |
| scan | 8 chains, shift at 20 MHz | 7 × 1,751 core_clk flops and 701 in_clk flops, all shift | `make scan-shift` in `make signoff` |
| SRAM address pin slew | 40 ps | within 40 ps at every corner (sign-off electrical check); 37.8 to 39.5 ps at ss on the layout of runs/sram_pins.rst | runs/release.rst, runs/sram_pins.rst |
| timing models against flat timing | 5 ps optimistic, 10 ps or 1% pessimistic | at most 1.6 ps optimistic; pessimistic by at most 8.9 ps, 30.6 ps on the hold of co_ready (1%) | `make views-check`, doc/integration.rst, Timing models |
| cells | about 38,000 planned | 74,935 by unit, 70,902 flat (TAPS = 12, plan corrected), 91,357 routed with scan, tree and repair | runs/post_freeze_rtl.rst, runs/release.rst |
| coverage, mutants | 90%; 85% and 70% caught | 99.6% lines, 99.7% branches; 28 of 30 and 18 of 20 | runs/release.rst |
| bench time | 40 s for all runs | 41 to 43 s (noted by sign-off, not failed) | runs/release.rst, runs/bench_time.rst |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact
reference model and its cases, the RTL with pilots-only tracking and the
averaged Doppler class, the self-checking testbench with twelve runs that pass
bit for bit, the four-state reset check, the scan shift simulation, the cell
list and its checks, the constraints for both modes, the flow from synthesis
to GDS with the SRAM address chains and read registers placed at their pins,
and the hand-off views (handoff/, doc/integration.rst) with their checks.

Open:

* the designed clock tree: three scripted trees were tried in place of the
  tree builder's (runs/clock_tree.rst). The best cut core_clk's mean arrival at
  ss from 5.09 to 3.87 ns and raised func setup to +1.040 ns, but left one port
  register 0.613 ns after the mean, over the 0.5 ns that the clocks check
  allows; the third met port skew but missed the 0.75 ns slew limit at two
  SRAM data pins after hold repair. The flow keeps the tree builder (15 to 18
  levels, mean arrival 4.74 ns at ss in the release run);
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
* the final netlist carries 1,187 hold buffers, traced in runs/release.rst:
  the largest group (241 chains on data and 235 on scan inputs) feeds the
  interpolator's working coefficient registers, which copy the standby words
  with no logic between across two clock gates; nothing was changed for it;
* the timing models' clock-to-output arcs carry no on-chip variation derate,
  while their setup and hold arcs do, so the chip must derate them as its own
  cells (doc/integration.rst, Timing models); the hold arc of co_ready is 8 to
  31 ps pessimistic, within the view check's tolerance, because the layout
  tool that writes the models gives its last gate a shorter early delay than
  the timer does;
* the locked limits give 76,000 cells where the requirements plan about
  38,000; nothing fails under either.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | every landing check, as CI runs it (about 17 minutes) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, placement |
| `make gds`, `make handoff` | routed layout and GDS; GDS, abstract, netlists, pin file, and for each corner SPEF, Liberty and a standalone SDC for each mode |
| `make handoff-check` | reads each standalone SDC with the hand-off netlist in a fresh timer session, and compares the committed pin file |
| `make views-check` | reads the abstract into the router and compares each timing model with flat timing of the routed block |
| `make handoff-commit` | copies the views just built over those committed in handoff/, after a layout change |
| `make signoff` | rebuilds to GDS and the hand-off views, runs the whole sign-off and the project's own checks; `SIGNOFF_ARGS="--release"` for a release |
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
| handoff/ | hand-off view scripts and checks, with the committed abstract, timing models and pin file |
| scripts/ | cell list, own checks, CI steps, layout picture |
| tools/ | everything that names the flow tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | runs table and run records |
