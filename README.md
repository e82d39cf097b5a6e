# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/placement.png" width="160" alt="placed Egret-CET: macro column on the east, logic west">

**Status: not signed off.** The full-size design is placed on its floorplan,
and the testbench passes on the RTL with mutants. Clock trees, routing, GDS and
the whole sign-off run are not done yet.

## Targets and results

Figures from commit c443a6e (RTL) unless noted. Every timing figure below
is from placement with ideal clocks, not from a routed layout.

| Target | Limit | Result | Where from |
|---|---|---|---|
| core_clk setup, ss_100C_1v60 | 12.5 ns, 0.4 ns uncertainty | WNS +0.090 ns, TNS 0 (placed) | runs/first_placement.rst |
| hold, ss_100C_1v60 | 50 ps uncertainty | WNS +0.378 ns (placed) | runs/first_placement.rst |
| hold, ff_n40C_1v95 | 50 ps uncertainty | not run | |
| in_clk | 13.672 ns | met at placement | runs/first_placement.rst |
| throughput | at most 8 core cycles a word | 7.619 (worst drain of the workload run; 8.0 once the output buffer's burst is spent) | bench run test=workload |
| decision loop | 16 core cycles | 12 cycles, by assertion and bit-exact comparison | doc/plan.rst, bench |
| outline | 2:1, long edge west, 45% at the floorplan | 1,906.7 × 3,794.4 um die, 45.03% | runs/first_placement.rst |
| withdrawn cells in the netlist | 0 | 0 in the synthesized and placed netlists | scripts/check_withdrawn.py |
| cells | about 38,000 planned | 70,532 at TAPS = 12 (plan corrected) | runs/first_synthesis.rst |
| SRAM address pin slew | 40 ps | about 50 ps at all 80 pins (placed) | runs/first_placement.rst |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | no violation | not run | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest not run | `make signoff-bench` |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the bit-exact
reference model and its cases, the full RTL, the self-checking testbench with
ten runs that pass bit for bit, the four-state reset check, the cell list and
its checks, the constraints for both modes, and the flow from synthesis through
scan insertion and detailed placement on the designed floorplan.

Open: clock trees, routing, GDS, hand-off views and the whole sign-off run; IR
drop; hold at the fast corner; the scan shift simulation; coverage; the
pilots-only tracking weakness of the specification (doc/design_review.rst, S2);
and the SRAM address pins, which no drive-8 driver brings to 40 ps.

## Using the repository

| Command | Does |
|---|---|
| `make ci` | every landing check, as CI runs it (about 15 minutes) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, placement |
| `make bench` | the testbench's runs in Verilator |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-bench` | sign-off's lock, design, bench and mutant checks |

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
