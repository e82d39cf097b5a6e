# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/layout_1_6.png" width="160" alt="Egret-CET release 1.6 base revision: macro column on the east, logic west, spare groups marked">

**Status: release 1.6 is not signed off, because core_clk's mean arrival at ss
is 4.491 ns against the 4.2 ns target of release 1.1, and three attempts have
missed it (signoff/pending, runs/record_1_6.rst).** `make signoff
SIGNOFF_ARGS=--record` on an empty build/ of commit 8fc7f7d ended SIGNOFF PASS
under signoff/egret_cet.toml (29 checks passed; lock, frozen, levels, faults
and record not applicable to a record run of a new layout), timed in func,
shift, capture and atspeed at every corner, and every other project check
passed. Release 1.6 is a new layout of the release 1.5
function, LOSS_COUNT included, with two mends: the points of a PP1 frame
closing symbol whose pilot lies on the odd carrier are no longer held, and
storage that keeps its contents through a reset of its own domain (the input
FIFO's pointers and words, the coefficient memory and the even-tap holding
register) takes no enable, select, address or data that the reset changes
without a clock (doc/plan.rst, Resets and Release 1.6 layout;
doc/integration.rst, Release 1.6). The spare stage of release 1.4 runs on the
new layout, so release 1.6 is the base revision for later changes in metal.
Release 1.5, LOSS_COUNT as a metal-only change of release 1.4, was not
signed off (runs/metal_1_5.rst). Release 1.4 stays signed off at commit
c694639 (runs/release_1_4.rst), release 1.3 at 151b80d, release 1.2 at
0ea6cb2, release 1.1 at 751cbc7 and release 1.0 at 96135d1. Releases 1.1 to
1.5 build at commit 4f18750.

## Release 1.6

Figures of the record run (commit 8fc7f7d, runs/record_1_6.rst) beside release
1.4's. Power and the static drop rest on the macros' typical-only views and
are estimates.

| Figure | Release 1.4 (c694639) | Release 1.6 (8fc7f7d) | Target | |
|---|---|---|---|---|
| function at RTL and gate level | 12 bench runs on the patched RTL and on the final netlist | 12 runs pass (sign-off's bench and gatesim), closing_pp1 among them; rtl and equiv pass | every listed case | met |
| PP1 frame closing symbol | | closing_pp1 equals the model; on release 1.5's RTL it fails at carrier 4 | | met |
| reset at a FIFO pointer's edge | | make fifo-reset-test: 112 of 112 copy runs pass; 34 fail on the released FIFO | | met |
| storage kept through a reset | | make kept-storage-check: no asynchronously reset register in the cones of 699 kept elements | none | met |
| setup slack at ss: func, shift, capture, atspeed | +0.886, +8.558, +8.558, +0.886 ns | +1.143, +8.322, +8.322, +1.143 ns | at least +0.5 ns | met |
| hold slack at ff, every mode | +0.095 ns | +0.101 ns | no negative slack | met |
| port skew, clock-pin slew | 0.225 ns, 141.9 ps | 0.301 ns, 141.5 ps | 0.5 ns, 150 ps | met |
| core_clk mean arrival, ss | 3.885 ns | 4.491 ns (13 to 19 levels, 1,980 tree cells) | at most 4.2 ns | missed, pending |
| hold buffers in the final netlist | 222 | 275 | at most 300 | met |
| cell_area_um2 (spares and ties counted) | 925,794 um² | 919,060 um² | at most 926,322 um² | met |
| power_mw, tt, workload; standard cells; clocks | 75.000, 32.02, 11.19 mW | 74.749, 31.77, 10.95 mW | standard cells at most 41.2, clocks at most 13.5 mW | met |
| static IR drop, workload | 0.036% | 0.036% | 3% | met |
| spare cells, groups, ties | 2,083 in 206 groups, 410 ties | 2,054 in 195 groups, 401 ties; every standard cell within 115.0 um of a group centre | about 120 um | met |
| chains | 12,964 flip-flops | 13,009 flip-flops in 8 chains; spares in none | | met |
| DRC, LVS, antennas, routing, crossings | clean | clean | | met |
| timing models against flat timing | 12 models of four modes agree | 12 models of four modes agree (views-check) | 5 ps optimistic, 10 ps or 1% pessimistic | met |
| throughput (workload drain) | 8 cycles a word (7.619) | 8 cycles a word (7.617) | at most 8 | met |

## Release 1.4

Figures of the record run (make signoff SIGNOFF_ARGS=--record on an empty
build, commit f07e759, runs/record_1_4.rst), which the release run at commit
c694639 (runs/release_1_4.rst) gave again, beside release 1.3's on the same
release 1.2 layout. Power and the static drop rest on the macros' typical-only
views and are estimates.

| Figure | Release 1.3 (151b80d) | Release 1.4 (f07e759, c694639) | Target | |
|---|---|---|---|---|
| spare cells, groups | none | 2,083 in 206 groups (81 full, 125 small), 410 tie cells; 2.81% (spares and ties) of the 88,674 standard cells | about 1.5% to 3% | met |
| spare mix | | full: inv_1 x 2, buf_2, buf_4, nand2_1 x 2, nor2_1, and2_1, or2_1, xor2_1, xnor2_1, mux2_1, a21oi_1, o21ai_1, a22o_1 x 2, sdfrtp_1 x 2; small: inv_1, nand2_1, nor2_1, a22o_1, sdfrtp_1 | | |
| distance to a group centre | | every standard cell within 115.1 um | about 120 um | met |
| decap | fill only | 296,053 cells, 3.47 mm² in place of fill, about 12.2 nF and 959 nW leakage at tt (estimates) | free rows | met |
| cell_area_um2 (sign-off counts spares and ties, not decap) | 904,668 um² | 925,794 um² with the spares, 904,668 um² without | at most 926,322 um² | met |
| power_mw, tt, workload | 74.991 mW | 75.000 mW with spares and decap, 74.991 mW without | | |
| standard cells (power_mw less macro_power_mw), clock_power_mw | 32.0 mW, 11.18 mW | 32.02 mW, 11.19 mW | at most 41.2 mW, 13.5 mW | met |
| setup slack at ss: func, shift, capture, atspeed | +0.886, +8.558, +8.558, +0.886 ns | +0.886, +8.558, +8.558, +0.886 ns | within 20 ps of 1.3's | met |
| hold slack at ff: func, shift, capture, atspeed | +0.095 ns in each | +0.095, +0.095, +0.095, +0.095 ns | within 20 ps of 1.3's | met |
| reset recovery and removal in slow capture, ss | resets held | +21.251 ns and +15.828 ns | no negative slack | met |
| frozen: ports, pins, pin order, outline, placement, clock tree, logic, met5, via4 | | no change but spare_* (287 spare flip-flops in clock_tree and logic) | | met |
| cells added, moved, removed; standing nets rerouted | | 2,493, 0, 0; 0 of 94,670 (sign-off's nets_rerouted 662 are the new tie nets) | moved 0, removed 0 | met |
| chain description | 12,964 flip-flops in 8 chains | equal to 1.3's; 287 spare flip-flops in no chain | | met |
| DRC, LVS, antennas, routing | clean | clean (DRC 0, LVS 11 of 11, antennas, routing) | | met |
| timing models against flat timing | 12 models agree | 12 models of four modes agree (views-check 20 passed) | 5 ps optimistic, 10 ps or 1% pessimistic | met |

The spare groups stand on a 110 um lattice over every standard cell, full
where a point holds 300 cells or more. The release 1.2 ECO added mostly
nand2_1, a22o_1 and inv_1, and the full groups carry two of each of nand2 and
a22o. Only inv, nand2, nor2, a22o and sdfrtp are in every group, so a
function that a small group lacks is built from a composition of spares there
(runs/spare_report_1_4.rst). At commit 4f18750 `make signoff-1-1` and `make
signoff-1-2` judge releases 1.1 and 1.2 under their own configurations.

## Releases 1.1, 1.2 and 1.3

Figures of release 1.1's release run (commit 751cbc7), of release 1.2's
release run (commit 0ea6cb2) and of release 1.3's release run on the same ECO
layout (commit 151b80d, runs/release_1_3.rst), beside release 1.0's. Release
1.3's record run (4445a6a) gave the same figures. Release
1.3 keeps release 1.2's layout, and its layout figures equal 1.2's. Power and
the static drop rest on the macros' typical-only views and are estimates.

| Figure | Release 1.0 (929ac8f) | Release 1.1 (751cbc7) | Release 1.2 ECO (0ea6cb2) | Release 1.3 (151b80d) | Target | |
|---|---|---|---|---|---|---|
| power_mw, tt, workload | 132.0 mW | 75.0 mW | 75.0 mW | 75.0 mW | | |
| standard cells (power_mw less macro_power_mw) | 51.5 mW | 32.0 mW | 32.0 mW | 32.0 mW | at most 41.2 mW | met |
| clock_power_mw | 18.1 mW | 11.2 mW | 11.2 mW | 11.2 mW | at most 13.5 mW | met |
| macro_power_mw (42.0 mW of it stated) | 80.6 mW | 43.0 mW | 43.0 mW | 43.0 mW | | |
| hold buffers in the final netlist | 1,187 | 221 (delay cells) | 222 | 222 | at most 300 | met |
| cell_area_um2 | 926,322 um² | 904,091 um² | 904,668 um² | 904,668 um² | not above 1.0 | met |
| core_clk mean arrival, ss | 4.74 ns | 3.884 ns | 3.885 ns | 3.885 ns | at most 4.2 ns | met |
| core_clk tree | 15 to 18 levels, 3,188 cells, 150 gates | 12 to 19 levels, 1,989 cells, 297 gates and copies | unchanged (1.1's tree) | unchanged | fewer levels and cells | cells only |
| port skew, clock slew | 0.118 ns, 126.1 ps | 0.225 ns, 141.9 ps | 0.225 ns, 141.9 ps | 0.225 ns, 141.9 ps over four modes | 0.5 ns, 150 ps | met |
| setup slack, func, ss | +0.960 ns | +0.886 ns | +0.886 ns | +0.886 ns | at least +0.5 ns | met |
| hold slack, ff | +0.092 ns | +0.095 ns | +0.095 ns | +0.095 ns in every mode | no negative slack | met |
| shift setup, ss | +8.526 ns | +8.558 ns | +8.558 ns | +8.558 ns | no negative slack | met |
| capture setup, ss (50 ns, scan_en 0) | | | not timed | +8.558 ns | no negative slack | met |
| atspeed setup, ss (12.5 and 13.672 ns) | | | not timed | +0.886 ns | no negative slack | met |
| static IR drop, workload | 0.066% | 0.036% (stated macro power) | 0.036% | 0.036% | 3% | met |
| static IR drop, shift at 20 MHz and an at-speed cycle, toggle 0.5 | | | | 0.051%, 0.097% (157 and 502 mW on the grid) | 3% | met |
| scan_en to every scan enable, ss | | | | 10.01 ns | 25 ns | met |
| chain order, DFT rules | | | | 12,964 flip-flops at their listed positions; 4 of 4 rules | | met |
| DRC, LVS, antennas, routing | clean | clean | clean | clean (1.2's layout) | | met |
| crossings | pass | pass | pass | pass in four modes | pass | met |
| throughput (workload drain), mutants | 8 cycles a word (7.619); 28 of 30, 18 of 20 | 8 (7.619); 28 of 30, 18 of 20 | 8 (7.619); 28 of 30, 18 of 20 | as 1.2 | 8; 85%, 70% | met |
| timing models against flat timing | −1.6 to +8.9 ps, +30.6 ps on the hold of co_ready | −1.5 to +8.8 ps | −1.5 to +8.9 ps | 12 models of four modes agree | 5 ps optimistic, 10 ps or 1% pessimistic | met |
| ECO: cells added, removed, moved; nets rerouted | | | 155, 70, 0; 430 | 155, 70, 0; 430 | at most 200, 100, 0; 1,000 | met |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree, met5, via4 | | | no change but the listed exceptions | as 1.2 | | met |
| ATPG patterns, fault coverage | | | | none: no ATPG tool runs here | | open |

The 1.1 release run took about 50 minutes, the 1.2 record and release
runs 96 and 115 minutes for both configurations, and the 1.3 record run, with
four modes, 116 minutes, and its release run 113 minutes. The exit criteria hold for release 1.1 as
they did for 1.0 (table below): SIGNOFF PASS with `--release` at every corner
and mode, 0 withdrawn instances of 88,721 in the final and both hand-off
netlists, the workload at 7.619 cycles a cell, and the hand-off views rebuilt
equal to those committed. Release 1.2's release run shows the same on the
ECO layout: SIGNOFF PASS with `--release`, 0 withdrawn instances, and its
views rebuilt equal to those in handoff/release_1_2, whose abstract and pin
file equal 1.1's. Release 1.3's views are in handoff/release_1_3: 1.2's
abstract, pin file and six models unchanged, six models of the capture modes
and the chain description. The path to each, and the attempts that
missed, are in the run records (Clock gating, Clock tree, the record runs of
release 1.1, Hand-off views, Release 1.2 ECO, Release 1.2 record run, Capture
modes, the record and release runs of release 1.3) and in runs/runs.csv.

## Release 1.0 exit criteria

| Exit criterion | Evidence in the release run (commit 929ac8f) |
|---|---|
| 1. Sign-off passes at every corner and mode on the restricted list, with the outline frozen at RTL freeze | SIGNOFF PASS with `--release`, 31 checks, func and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; die 7,234,782 um² within the die_area_um2 goal of the limits |
| 2. Zero withdrawn instances in the final netlist, with the list and its reasons by family | scripts/check_withdrawn.py: 0 of 91,357 instances in the final netlist and in both hand-off netlists; doc/cell_list.rst, Withdrawn families |
| 3. The sustained 4K workload meets the throughput and the 16-cycle loop while the Doppler class moves across the table | bench run test=workload: one word a slot of 8 core cycles, worst drain 7.619 core cycles an output cell (limit 8), which counts buffered words; loop term at cycle 12 by assertion and bit-exact comparison; the case raises the Doppler from 0.01 to 0.14 cycles per symbol over nine 4K PP4 symbols, and the classes that the block reports at each symbol end equal the model's |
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
| throughput | at most 8 core cycles a word | 8 core cycles a word: in a backlog the core takes exactly one word a slot of 8 cycles (doc/plan.rst, Data flow), which the workload's drains show at 7.619 cycles an output cell, since a drain counts from the release of co_ready and so includes words that waited in the output buffer | doc/plan.rst; bench run test=workload |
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
list and its checks, the constraints for every mode, the flow from synthesis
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
For release 1.3: the four modes in the specification with the capture rules
(doc/plan.rst, Test modes) and their review (doc/design_review.rst, T1 to
T7), the capture and atspeed branches of the constraints, both
configurations timed in the four modes at every corner, the chain
description written from the final netlist and compared by sign-off's
rebuilt check, the order bench that fails on two swapped flip-flops, the DFT
rule check, the scan_en delay check, test power and drop, the capture and
atspeed models under handoff/release_1_3, the test protocol
(doc/integration.rst, Test), the corrected release 1.2 figures and the bit 8
compatibility note, and the picture of the ECO's change.
For release 1.4: the spare stage on the release 1.2 final database with
every standing cell and wire kept, the group lattice and mix with its reason,
decap in the free rows, the tie nets routed alone, the base revision's
configuration with its [frozen] table and goals, its views under
handoff/release_1_4, the DFT rule for spare flip-flops, the spare report and
picture, the metal-only mode of the ECO netlist script with its three cases,
the metal-only edit stage and its test, reset pulses in slow capture timed as
tester inputs (both earlier configurations timed with the changed
constraints, runs/capture_resets.rst), the test power table against the tt
supply, make targets that judge each release, and the record and release
runs, SIGNOFF PASS with every goal and project check met (runs/spare_1_4.rst,
runs/record_1_4.rst, runs/release_1_4.rst).

For release 1.6: the PP1 closing-symbol mend with its bench case
closing_pp1, the FIFO mend (decision registers, single Gray pointers) with
the FIFO bench that lets a reset reach the kept bits at different times and
fails on the released FIFO, the synchronous resets of the registers that feed
the coefficient memory and the even-tap holding register, the kept-storage
netlist check and its cases, the specification's reset rule (doc/plan.rst,
Resets) and review rows D1 to D3, R1 to R4, V1 and V2, a new layout of the
patched RTL with the spare stage on it, its hand-off views under
handoff/release_1_6, and the acquisition table measured on two
Doppler-shifted paths (python3 -m model.acquisition; doc/model.rst,
Acquisition over Doppler-shifted paths), with the latency bounds, frame count rules, handshake and symbol
report wording of the interface and specification.

For release 1.5 (not signed off): LOSS_COUNT's specification and stream-order
rule, the model's release choice with three generated cases, the bench patch
(twelve runs, which sign-off's bench and gatesim pass), the eight mutants, the
RTL patch with the counter at the front end's first stage and the answer at
the read stage, synthesis of the change from the spare functions with the rest
built as released, the record of the dry runs and their refusals, the edit and
route stages without any added cell, leaves chosen for their headroom, the
change list and mask list under handoff/release_1_5, the digest of the
release 1.4 final DEF, the scan checks with the used spare flip-flops in
their chains, the standing-net check against the change list, the leaf report,
and review rows M1 to M6.

Open:

* core_clk's mean arrival at ss is 4.491 ns on the release 1.6 layout,
  against the 4.2 ns target that release 1.1 set, and stands in
  signoff/pending. The tree builder puts a clkbuf_8 at the root, at a trunk
  level buffer and at each of 243 gated subtree roots. Clusters of 48
  registers broke the clock-pin slew limit, clusters of 64 gained little,
  and clkinv_8 as the root buffer met the target (4.024 ns) but cost about
  10,000 um² of repair cells, over the area goal, and 2 mW
  (runs/record_1_6.rst);
* release 1.5, LOSS_COUNT as a metal-only change of release 1.4, was not
  signed off: it missed the SDC's 0.75 ns slew limit on 74 pins at ss and
  setup at ss by 0.020 ns after eight attempts (runs/metal_1_5.rst). Release
  1.6 carries LOSS_COUNT in a new layout instead. Releases 1.1 to 1.5 build
  at commit 4f18750, whose make signoff judges release 1.4 and make
  signoff-1-5 release 1.5;
* the kept-storage check stops at every register, so that the word stage's
  registers hold a whole word when a tap is written rests on the slot count's
  synchronous reset, argued and not checked (doc/design_review.rst, R3); the
  metastability of write_taken, read_taken and the synchronously reset
  registers was not quantified;
* the FIFO bench's catch of the late ci_ready (a Gray-code walk after a
  partial read pointer) depends on the reset's length: held one nanosecond
  shorter, that mixture rises at edge 40 and passes; the bound of 40 cycles
  holds with about one cycle to spare when the resets overlap briefly
  (review row R2);
* closing_pp1 covers the 2K PP1 closing symbol only; 4K and the other
  patterns' closing symbols without decisions have no bench case, since each
  needs a frame of its own and the bench runs near sign-off's time limit;
* the latency bounds of the interface (section Cell stream) are derived from
  the RTL's slot, hold and pipeline counts, not simulated;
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
* no ATPG patterns and no fault coverage exist: no ATPG tool that runs at
  the block's size is installed, so the chip's ATPG must make them from the
  netlist, the chain description and the protocol (doc/integration.rst,
  Test). The capture modes are timed but not simulated;
* test coverage that the design gives up, listed and not changed: at least
  1,420 stuck-at faults at the SRAM pins, which the chains neither observe
  nor control, and, at speed only, the stuck-inactive faults of the 1,872
  reset pins of release 1.6, since an at-speed pattern holds the resets (slow capture may
  pulse them from release 1.4 on, timed but not simulated); one clock a
  pattern tests no crossing at speed;
* spare reach by function: every standard cell has a group centre within
  115.1 um, but a21oi, and2, buf, mux2, o21ai, or2, xnor2 and xor2 stand in
  the 81 full groups only, so in the SRAM channels, by the coefficient macro
  and in sparse logic (4,325 to 8,532 cells each) they must be composed of
  the spares of the small groups (inv, nand2, nor2, a22o), and a new
  flip-flop may be up to 150.8 um from a free sdfrtp. Groups in dense logic
  spread up to 156 um about their centres, since spares go only where no
  standing met1 runs (runs/spare_report_1_4.rst);
* the metal-only mapping is greedy and has no timing model of its own, it
  takes one spare buffer at most on a long link, and a link longer than the
  distance may be bridged rather than refused; a reused spare flip-flop keeps
  its spare_ name, so the next release's DFT pattern must leave it out; the
  edit stage was run on a change between two spares only, since no change is
  planned in this release; the normal ECO mode run on the base revision
  would take the spare flip-flops for removed registers;
* decap fills the free rows of the SRAM channels and of the area by the
  coefficient macro too (27,106 of the 296,053 cells), not only of the logic
  region;
* release 1.1's configuration times the capture modes too, because the
  specification's limits name atspeed in the clock and port entries that
  every configuration includes, and its sdc check fails without that mode;
* pilots-only tracking on a channel with paths 0.03 Tu apart
  (doc/model.rst, Figures): PP1, PP3, PP6, PP7 and PP8 do not reach the
  16-QAM decision range over all data cells, PP7 reaches neither range, and
  4K PP7 64-QAM at 0.01 cycles per symbol drifts from −16 to −10 dB after a
  phase step. The acquisition table is measured, not proved, and holds for
  the channel and the runs that the specification states (two paths at
  fixed shifts of ±ν with ν·Dy = 0.005, the weaker the farther, in a class
  whose half-width is at least 10/9 of its delay). There PP2 to PP8 hold
  both ranges from n = Dy + 1, so the reset value 2 of ACQUISITION starts
  decisions in range for them, with a few tenths of a percent to spare in
  the 16-QAM range. PP1 needs 4 within ±1/38 and 5 within ±1/24, and within
  ±1/19 26 of 3,328 runs never hold the 16-QAM range. At ν·Dy = 0.01, the Doppler
  that the table stated before, runs of every pattern end below it
  (doc/plan.rst, Pilots-only operation);
* mutant survivors: of the argued survivors, six are proved at their units'
  ports and four stay undecided, one is argued only, and the slicer's bit 15,
  which legal inputs reach, has a unit test (`make slicer-test`) but no bench
  case (runs/mutants.rst);
* the locked limits give 76,000 cells where the requirements plan about
  38,000; nothing fails under either.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | every landing check, as CI runs it (about 8 minutes) |
| `make release-sources`, `make release-bench` | release 1.6's patched copies of rtl/ and tb/ under build/release, and its twelve bench runs |
| `make place` | synthesis of the release 1.6 sources, floorplan, macros, pins, power grid, scan, placement |
| `make gds` | routed layout and GDS |
| `make spare-layout`, `make spare-gds` | the base revision: spare groups, ties and decap on the final database, tie-net routing, finish, GDS |
| `make spare-handoff` | GDS, abstract, netlists, pin file, scan chain description, and for each corner SPEF, Liberty and a standalone SDC for each mode (`spare-handoff-commit`, `spare-handoff-check`, `spare-views-check`) |
| `make signoff` | release 1.6: builds the layout, the base revision and its hand-off views, runs the whole sign-off under signoff/egret_cet.toml and the project's own checks; `SIGNOFF_ARGS="--record"` renews runs/signoff.csv, `SIGNOFF_ARGS="--release"` for a release |
| `make fifo-reset-test` | the FIFO bench with a reset at a pointer's edge, failing on the released FIFO and passing on the release sources |
| `make kept-storage-check`, `make kept-storage-test` | storage kept through a reset against asynchronously reset registers in its cones, on KEPT_NETLIST; its cases |
| `make standing-nets`, `make spare-chains-check`, `make spare-report`, `make spare-picture` | the base revision's standing nets and chains against the final layout's, its spare report, and runs/layout_1_6.png |
| `make worst-paths`, `make clock-report` | worst paths of each mode, and clock levels, insertion delay and skew, on a sign-off run's parasitics |
| `make equivalence`, `make check-floorplan` | placed netlist against the RTL; outline, pins, macros, layers and scan chains |
| `make mutants-proof`, `make slicer-test` | proofs of the mutant survivors at their units' ports; the slicer's directed unit test |
| `make cases`, `make cases-check` | regenerates tests/cases from the reference model; checks the committed cases against it |
| `python3 -m model.figures`, `python3 -m model.acquisition --processes 14` | the model's figures, and the acquisition table (about 90 minutes) |
| `make signoff-bench` | sign-off's lock, design, bench, coverage and mutant checks |
| `make scan-chains`, `make scan-order`, `make scan-order-test` | the chain description of SCAN_NETLIST, the bench that checks it flip-flop by flip-flop, and its swapped and inverted cases |
| `make dft-check`, `make dft-check-test` | chain, clock, reset and latch rules of DFT_NETLIST, and the spare rule with DFT_SPARES; the bad case |
| `make scan-enable`, `make test-power`, `make mode-table` | scan_en's delay at ss, test power and drop, and the slack table of every mode of a sign-off run |

Releases 1.1 to 1.5 build at commit 4f18750: there `make signoff` judges
release 1.4, `make signoff-1-1` and `make signoff-1-2` releases 1.1 and 1.2,
and `make signoff-1-5` release 1.5, with the ECO and metal-only scripts
(eco/layout.mk, eco/metal.mk, metal/), which stay in the tree outside the
build and CI.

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
| tb/ | testbench, the four-state reset check, the scan shift and chain order benches |
| eco/ | the RTL and bench patches of releases 1.2, 1.5 and 1.6, their design descriptions, release 1.6's sources include, and the make includes of the release 1.2 ECO and the metal-only mapping, which run at commit 4f18750 |
| model/ | reference model, channel simulator, class tables, case generator, figures, acquisition table |
| tests/ | model unit tests, cases, the kept-storage cases, the FIFO bench's make include |
| constraints/ | SDC for func, shift, capture and atspeed |
| flow/ | layout stages and their Python steps, the DFT and kept-storage checks' includes |
| handoff/ | hand-off view scripts and checks, with the committed abstract, timing models and pin file of release 1.1 (handoff/), releases 1.2, 1.3, 1.4 and 1.6 under handoff/release_1_N, and release 1.5's change list and mask list under handoff/release_1_5 |
| spare/ | the base revision's make includes, its reports and metal-only edit stage, and the digests of the release 1.2 and 1.4 final DEFs |
| metal/ | release 1.5's make includes, which run at commit 4f18750 |
| scripts/ | cell list, own checks, CI steps, layout picture |
| tools/ | everything that names the flow tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | runs table and run records |
