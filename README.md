# Egret-CET

Egret-CET is the decision-directed OFDM channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes every cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights each decision back into the
estimate of the carrier two positions on, within 16 core cycles. It is one flat
sky130 block (sky130_fd_sc_hd) at 80 MHz with nine SRAM macros and about 70,000
standard cells, built only from a yield-approved cell list, with all wide
interfaces on the west edge in the neighboring core's pin order.

<img src="runs/layout.png" width="160" alt="routed Egret-CET: macro column on the east, logic west">

**Status: not signed off.** The full-size design has reached GDS, and its
second whole sign-off run ended SIGNOFF OPEN: 28 checks passed, and only the
shift-mode reset paths, then listed in signoff/pending, failed. The constraints
now hold both resets inactive in shift mode, and sign-off's slack, sdc,
constrained and exceptions checks pass with them on the same routed layout,
but no whole run has been made since, so SIGNOFF PASS has not been seen. The
RTL is frozen at commit c2dd295 (doc/plan.rst, RTL freeze).

## Targets and results

Figures of the second whole sign-off run (layout of commit 5b2a8dd, RTL
c2dd295) unless noted. Paths through the SRAMs rest on their typical-only
timing view, and their power on the stated 5 and 2 mW, so those figures are
estimates.

| Target | Limit | Result | Where from |
|---|---|---|---|
| core_clk setup, func, ss_100C_1v60 | 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.475 ns | runs/second_signoff.rst |
| setup, func, tt and ff | | +3.941 ns, +4.544 ns | runs/second_signoff.rst |
| hold, func, ss and ff | 50 ps uncertainty | +0.329 ns, +0.080 ns | runs/second_signoff.rst |
| shift mode (50 ns), every corner | no negative slack | passes with resets held in shift (commit c06be64); the run before missed by 2.06 ns on the reset paths | runs/shift_resets.rst |
| port skew, clock slew | 2% or 300 ps of the mean; 150 ps | 0.415 ns core_clk (limit 0.5 with macros), 117.5 ps | sign-off clocks check |
| throughput | at most 8 core cycles a word | 7.619 (worst drain of the workload; 8.0 once the output buffer's burst is spent) | bench run test=workload |
| decision loop | 16 core cycles | 12 cycles, by assertion and bit-exact comparison | doc/plan.rst, bench |
| outline | 2:1, long edge west, 45% at the floorplan | 1,906.70 × 3,794.40 um die, 45.03% | doc/plan.rst, RTL freeze |
| layers | signals met1 to met4, met5 power | held by the flow and scripts/check_floorplan.py | sign-off routing check |
| static IR drop | 3% per rail | 0.066% vccd1, 0.051% vssd1 (estimate), fed over every met5 strap | sign-off ir check |
| power | | 126.7 mW at tt on the workload (estimate) | sign-off power check |
| DRC, LVS, antennas, routing | no violation | 0 markers, clean, 0, 0 | runs/second_signoff.rst |
| withdrawn cells in the final netlist | 0 | 0 | scripts/check_withdrawn.py in `make signoff` |
| scan | 8 chains, shift at 20 MHz | 7 × 1,618 core_clk flops and 701 in_clk flops, all shift | `make scan-shift` |
| cells | about 38,000 planned | 70,532 at TAPS = 12 (plan corrected), 84,549 placed with scan, tree and repair | runs/first_synthesis.rst |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.3% lines and branches; 26 of 30 and 18 of 20 | sign-off coverage and mutants |
| SRAM address pin slew | 40 ps | about 50 ps, held to the constraints' limit as macro pins | runs/first_placement.rst |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact
reference model and its cases, the full RTL (frozen), the self-checking
testbench with eleven runs that pass bit for bit, the four-state reset check,
the scan shift simulation, the cell list and its checks, the constraints for
both modes, and the flow from synthesis to GDS with the hand-off views
(`make handoff`).

Open:

* a whole sign-off run with the shift-mode constraints, which is the only step
  left to SIGNOFF PASS;
* the pilots-only tracking weakness of the specification (doc/design_review.rst,
  S2): with 64-QAM and above the estimate drifts, and PP5 to PP8 do not reach
  the decision range within Dy + 8 symbols in the model;
* the SRAM address pins, which no drive-8 driver brings to 40 ps;
* the SRAM read registers lie up to about 800 um from their macros instead of
  in the channels;
* the bench's summed run time is near sign-off's 40 s bar on a loaded machine
  (about 30 s alone).

## Using the repository

| Command | Does |
|---|---|
| `make ci` | every landing check, as CI runs it (about 17 minutes) |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, placement |
| `make gds`, `make handoff` | routed layout and GDS; GDS, LEF and netlist, and for each corner SPEF, Liberty and a standalone SDC for each mode |
| `make handoff-check` | reads each standalone SDC with the hand-off netlist in a fresh timer session |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |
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
