# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/layout_1_2.png" width="160" alt="routed Egret-CET, release 1.2: macro column on the east, logic west">

**Status: release 1.2 is signed off at commit 0ea6cb2: `make signoff
SIGNOFF_ARGS=--release` on an empty build/ ended SIGNOFF PASS for release
1.1's configuration (31 passed) and for the ECO's (32 passed, rebuilt 7 of 7, record 17 of 17, goals 11 of 11), with every
project check passing and nothing pending (runs/release_1_2.rst). Its record
run at commit aed1342 gave the same figures (runs/record_1_2.rst). Release
1.2 adds the FIXED bit of DEFAULT_CLASS as a functional ECO on the 1.1
layout.** Release 1.1 stays signed off at commit 751cbc7
(runs/release_1_1.rst) and release 1.0 at commit 96135d1 (runs/release.rst).

Release 1.1 recovered power and area on the 1.0 function: clock gates on the
slot-enabled registers, the multipliers' first stages and the SRAM clocks, a
clock tree with gates copied in parts of 64 registers and leaf clusters up to
150 um, hold repair with delay cells, and timing models whose every arc
carries the block's derate, with shift-mode models beside them. Release 1.2
keeps that layout: rtl/ and tb/ stay as released, the RTL and bench changes
are patches in eco/, and a scripted ECO copies only the changed logic into
the 1.1 database (doc/plan.rst, Release 1.2 ECO; doc/integration.rst, Release
1.2).

## Releases 1.1 and 1.2

Figures of release 1.1's release run (commit 751cbc7) and of release 1.2's
release run (commit 0ea6cb2), beside release 1.0's. Release 1.2's record run
(aed1342) gave the same figures, and release 1.1, rebuilt in both, its own
again. Power rests on the macros'
typical-only views and is an estimate.

| Figure | Release 1.0 (929ac8f) | Release 1.1 (751cbc7) | Release 1.2 ECO (0ea6cb2) | Target | |
|---|---|---|---|---|---|
| power_mw, tt, workload | 132.0 mW | 75.0 mW | 75.0 mW | | |
| standard cells (power_mw less macro_power_mw) | 51.5 mW | 32.0 mW | 32.0 mW | at most 41.2 mW | met |
| clock_power_mw | 18.1 mW | 11.2 mW | 11.2 mW | at most 13.5 mW | met |
| macro_power_mw (42.0 mW of it stated) | 80.6 mW | 43.0 mW | 43.0 mW | | |
| hold buffers in the final netlist | 1,187 | 221 (delay cells) | 222 | at most 300 | met |
| cell_area_um2 | 926,322 um² | 904,091 um² | 904,668 um² | not above 1.0 | met |
| core_clk mean arrival, ss | 4.74 ns | 3.884 ns | 3.885 ns | at most 4.2 ns | met |
| core_clk tree | 15 to 18 levels, 3,188 cells, 150 gates | 12 to 19 levels, 1,989 cells, 297 gates and copies | unchanged (1.1's tree) | fewer levels and cells | cells only |
| port skew, clock slew | 0.118 ns, 126.1 ps | 0.225 ns, 141.9 ps | 0.225 ns, 141.9 ps | 0.5 ns, 150 ps | met |
| setup slack, func, ss | +0.960 ns | +0.886 ns | +0.886 ns | at least +0.5 ns | met |
| hold slack, ff | +0.092 ns | +0.095 ns | +0.095 ns | no negative slack | met |
| shift setup, ss | +8.526 ns | +8.558 ns | +8.558 ns | no negative slack | met |
| static IR drop | 0.066% | 0.036% (stated macro power) | 0.036% | 3% | met |
| DRC, LVS, antennas, routing | clean | clean | clean | | met |
| crossings | pass | pass | pass | pass | met |
| throughput, mutants | 7.619 cycles a cell; 28 of 30, 18 of 20 | 7.619; 28 of 30, 18 of 20 | 7.619; 28 of 30, 18 of 20 | 8; 85%, 70% | met |
| timing models against flat timing | −1.6 to +8.9 ps, +30.6 ps on the hold of co_ready | −1.5 to +8.8 ps | −1.5 to +8.9 ps | 5 ps optimistic, 10 ps or 1% pessimistic | met |
| ECO: cells added, removed, moved; nets rerouted | | | 155, 70, 0; 430 | at most 200, 100, 0; 1,000 | met |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree, met5, via4 | | | no change but the listed exceptions | | met |

The 1.1 release run took about 50 minutes, and the 1.2 record and release
runs 96 and 115 minutes for both configurations. The exit criteria hold for release 1.1 as
they did for 1.0 (table below): SIGNOFF PASS with `--release` at every corner
and mode, 0 withdrawn instances of 88,721 in the final and both hand-off
netlists, the workload at 7.619 cycles a cell, and the hand-off views rebuilt
equal to those committed. Release 1.2's release run shows the same on the
ECO layout: SIGNOFF PASS with `--release`, 0 withdrawn instances, and its
views rebuilt equal to those in handoff/release_1_2, whose abstract and pin
file equal 1.1's. The path to each, and the attempts that
missed, are in the run records (Clock gating, Clock tree, the record runs of
release 1.1, Hand-off views, Release 1.2 ECO, Release 1.2 record run) and in
runs/runs.csv.

## Release 1.0 exit criteria

| Exit criterion | Evidence in the release run (commit 929ac8f) |
|---|---|
| 1. Sign-off passes at every corner and mode on the restricted list, with the outline frozen at RTL freeze | SIGNOFF PASS with `--release`, 31 checks, func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; die 7,234,782 um² within the die_area_um2 goal of the limits |
| 2. Zero withdrawn instances in the final netlist, with the list and its reasons by family | scripts/check_withdrawn.py: 0 of 91,357 instances in the final netlist and in both hand-off netlists; doc/cell_list.rst, Withdrawn families |
| 3. The sustained 4K workload meets the throughput and the 16-cycle loop while the Doppler class moves across the table | bench run test=workload: worst drain 7.619 core cycles a cell (limit 8); loop term at cycle 12 by assertion and bit-exact comparison; the case raises the Doppler from 0.01 to 0.14 cycles per symbol over nine 4K PP4 symbols, and the classes that the block reports at each symbol end equal the model's |
| 4. GDS, abstract, timing models, pin order and cell-list script built on one clean rebuild | `make handoff` in the release run: GDS, abstract, three Liberty models, netlists, SPEF, standalone SDC and pin file; the committed abstract and models equal those rebuilt (sign-off's rebuilt check); `make handoff-check` and `make views-check` pass; scripts/cell_list.py builds the list at every build |

## Release 1.0 targets and results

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
For release 1.1: the power report of 1.0 (runs/power_1_0.rst, `make
power-report`), the clock gating rules and their review (doc/plan.rst, Clock
gating and power; doc/design_review.rst, G1 to G10), the gated RTL on the
locked testbench, the reset bypass as a mux cell (crossings pass), the clock
tree with gates copied in parts of 64 registers and chains stitched by gate,
hold repair with delay cells (221 hold buffers), timing models whose every
arc carries the block's derate, with shift-mode models, and models that now
agree with flat timing within 1.5 ps optimistic and 8.8 ps pessimistic
(doc/integration.rst, Timing models). Every target of release 1.1 is met in
its record and release runs, and signoff/pending is empty.
For release 1.2: the FIXED bit's specification and latency table
(doc/interface.rst, Fixed classes), the model's release choice with every 1.1
case generated unchanged and three new cases, the review of the change
(doc/design_review.rst, F1 to F10), the RTL and bench patches in eco/ with the
ECO's design description and twelve runs, which CI runs beside the base
configuration's, the ECO netlist script and its tests, the edit and route
stages on the 1.1 final database, signoff/egret_cet_eco.toml with its [frozen]
table and goals, the ECO's hand-off views under handoff/release_1_2, and its
record and release runs, SIGNOFF PASS with every goal and project check met
(runs/eco_1_2.rst, runs/record_1_2.rst, runs/release_1_2.rst).

Open:

* the release 1.1 configuration run cannot pass on the patched RTL: it writes
  0xb7b6 to DEFAULT_CLASS and reads back 0x00b6, where release 1.2 defines
  bit 8 and reads 0x01b6. The ECO's bench runs config_1_2, the same stimulus
  with release 1.2's expectations, in its place (doc/verification.rst);
* make equivalence judges the placed netlist against the RTL; the same job
  stays undecided on a routed netlist, the 1.1 one included, so the routed
  ECO netlist rests on sign-off's equiv and rtl checks and on a proof against
  the patched synthesized netlist run outside make (runs/eco_1_2.rst);

* the bench's runs took 28.3 to 40.9 s together in the record and release
  runs of release 1.1, and sign-off noted them once over its 40 s guideline;
  the time follows the machine's load (runs/bench_time.rst);
* the core_clk tree of 1.1 has fewer cells than 1.0's (1,989 buffers and
  inverters and 297 gates and copies, against 3,188 and 150) and a lower mean
  arrival, but not fewer levels at its deepest register (12 to 19 against 15
  to 18), since the builder adds stages to drive the wider leaf clusters;
  clusters of 60 um gave 13 to 17 levels with 3,183 cells
  (runs/record_1_1_third.rst, Clock tree);
* the layout stages keep the placer's default of timing a gate's inputs on
  one signal as switching together, which sign-off does not. It shortened an
  early delay by 37 ps on the one gate traced, so hold repair may add a
  little margin there, and the stages' slack on such gates differs from
  sign-off's; its effect on late delays was not measured (runs/handoff.rst);
* the capture mode (scan_mode 1, scan_en 0) is not a mode of the constraints,
  and no test patterns were generated (doc/design_review.rst, G3);
* pilots-only tracking on a channel with paths 0.03 Tu apart
  (doc/model.rst, Figures): PP1, PP3, PP6, PP7 and PP8 do not reach the
  16-QAM decision range, PP7 reaches neither range, and 4K PP7 64-QAM at
  0.01 cycles per symbol drifts from −16 to −10 dB after a phase step. Within
  the specification's promise (delays within Tu/(6·Dx)) every pattern reaches
  both ranges by n = Dy + 1;
* mutant survivors: of the argued survivors, six are proved at their units'
  ports and four stay undecided, one is argued only, and the slicer's bit 15,
  which legal inputs reach, has a unit test (`make slicer-test`) but no bench
  case (runs/mutants.rst);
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
| `make eco-sources`, `make eco-bench` | release 1.2's patched copies of rtl/ and tb/ under build/eco, and the ECO's twelve bench runs |
| `make eco-gds`, `make eco-handoff` | release 1.2's ECO layout on the 1.1 database, and its hand-off views (`make eco-handoff-commit`, `eco-handoff-check`, `eco-views-check` as for 1.1) |
| `make eco-netlist-test`, `make eco-frozen-except` | the ECO netlist script on its small cases; the removed cells for the ECO's [frozen] except list |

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
| eco/ | release 1.2's RTL and bench patches, their design description, and the ECO's make includes |
| model/ | reference model, channel simulator, class tables, case generator, figures |
| tests/ | model unit tests, cases |
| constraints/ | SDC for func and shift |
| flow/ | layout stages and their Python steps |
| handoff/ | hand-off view scripts and checks, with the committed abstract, timing models and pin file (release 1.2's under handoff/release_1_2) |
| scripts/ | cell list, own checks, CI steps, layout picture |
| tools/ | everything that names the flow tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | runs table and run records |
