LOSS_COUNT on spares, first mappings
====================================

LOSS_COUNT was mapped onto the release 1.4 base revision before its RTL patch
was settled. Every attempt synthesized the patched RTL, ran
scripts/eco_netlist.py --metal-only against the base revision's final netlist
and DEF (rebuilt byte for byte, sha256 f1a0ec34...), and, once a mapping was
found, ran the edit, route and finish stages (make metal-layout, 4 threads,
about three minutes). The figures of the last two attempts come from sign-off's
slack and electrical checks on the finished layout (signoff run
signoff/egret_cet_metal.toml --only slack,electrical). The base revision's
spares near the change are the limit, and the release stays open.

Count at the output
-------------------

The first patch counted loss reports in the output unit and put the count into
the read answer there. The mapping found 128 endpoints changed on 128
registers and refused:

::

   eco_netlist: 128 of 15708 endpoints changed on 128 registers, 8 new flops, 507 cells added, 511 removed
   eco_netlist: metal-only: no free o22ai within 120 um of eco_105214_ (the layout has no o22ai spare)

Synthesis builds the answer's select into the input logic of each of the
sixteen words of the output ring, so bits 7:0 of every word changed. The
count moved to the front end, where a loss entry leaves the first stage, and
the answer to the configuration unit's read stage, where the released answer
for 0x00F is 0 and one OR gate a bit can join the count to it. Counting at
that stage, ahead of the read's answer, keeps every loss report ahead of a
read in its count.

Count at the read stage, flat synthesis
---------------------------------------

Eight endpoints changed (read_stage bits 7:0), but synthesis built the read
decode anew around the OR, and with its record of the release 1.2 choices
(300 of 309 operators as released) still did:

::

   eco_netlist: 8 of 15708 endpoints changed on 8 registers, 8 new flops, 134 cells added, 87 removed
   eco_netlist: metal-only: no free a221oi within 120 um of eco_071930_ (the layout has no a221oi spare)

The counter, the clear and the OR then went into their own modules, each
synthesized alone from the functions that the spare groups hold and kept as
built, with the rest of the design built as the release 1.2 record tells
(tools/synth_metal.tcl). The mapping script had two faults on this netlist: a
cone that read the standing net it was about to drive formed a loop, and its
substitutions copied the read decode again (134 cells added, 56 removed).
The first now keeps that net's driver, and the second is turned off for this
change (--substitution-share 0). With both, 71 gates and 8 flip-flops mapped
until:

::

   eco_netlist: metal-only: no free and2 within 120 um of eco_u_config.u_loss_count._070_ (nearest spare_g098_and2_0 at 135.9 um)

Only groups g092 and g098 lie within 120 um of the word-stage and read-address
registers, and the write decode and the read decode both wanted them. The
read decode now comes from the write decode, registered on the read address
register's own clock gate, so one 11-bit compare serves both.

Links between spares of the change
----------------------------------

The word-stage registers lie some 330 um from the read stage, and every
spare of the change must lie within 120 um of the standing cells it meets.
With every link held to 120 um, the mapping refused gates between the two
(nearest free spares at 144 to 174 um). The script gained a longer limit for
links between two spares of the change (--link-distance), an order that counts
the compact leaf of the read-address register as a placed link
(--order leaf), and a check of the base revision's tie nets against their own
load counts (21 of them carry 26 or 27 loads in the base). At 500 um the
change mapped: 77 spares in 16 groups, longest link 472 um. The finish stage
then read:

::

   flow: slow setup WNS -11.452 ns, TNS -73.576 ns, hold WNS 0.494 ns, TNS 0.000 ns

The counter's carry ran through 14 spares in 14 groups, 1.2 to 2.5 ns a
stage. The patch now registers the low half's carry and the full flag from the
count. The count changes at most once in a slot of eight cycles (a loss entry
or a write of 0x00F is one word, and the front end takes a word once a slot),
so both are up to date before its next change. Registering all seven carries
needed 17 spare flip-flops, which the reset tree's buffers did not reach
(nearest free spare at 215.5 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares (flip-flops)
     - Groups
     - Longest link
     - Setup at ss
     - Slew over 0.75 ns at ss
   * - carry through the counter
     - 77 (9)
     - 16
     - 472 um
     - -11.452 ns (finish stage)
     - not run
   * - registered low carry and full flag
     - 82 (11)
     - 17
     - 460 um
     - -2.249 ns, 5 endpoints
     - 150 pins, worst 2.87 ns
   * - as above, annealed, a buffer at the driver of each link over 120 um
     - 109 (11), 27 of them buffers
     - 18
     - 433 um
     - -0.191 ns, 1 endpoint
     - 80 pins, worst 1.79 ns
   * - as above, each flip-flop within 90 um of a leaf driver
     - 111 (11)
     - 17
     - 463 um
     - -0.007 ns, 1 endpoint
     - 79 pins, worst 1.78 ns
   * - as above, read select on an ungated leaf, counter built for 3 ns
     - 107 (11)
     - 17
     - 438 um
     - -0.020 ns, 1 endpoint
     - 74 pins, worst 2.03 ns

Hold at ff stayed at +0.092 ns against +0.095 ns in release 1.4. The last
attempt's worst setup path runs from u_config.restart_busy through the
released read decode and bit 0's OR gate to read_stage[0]. Its slew faults
are long links from spares of the smallest drive and a buf_2 that drives the
read select to seven AND gates across 450 um (1.79 ns). Only 34 free spare
buffers stand within 120 um of the 55 drivers whose links exceed 150 um. A
chain of spare inverter pairs, each within 110 um of the one before, found a
free spare for 3 of those links only, so it was not kept.

Whole sign-off
--------------

The last attempt's layout was judged by a whole sign-off run
(signoff run signoff/egret_cet_metal.toml -j 4, 63 minutes, on the layout of
commit da59dcb, in a build that was not clean). It ended SIGNOFF FAIL with 24
checks passed:

::

   FAIL  equiv        34 of 12984 registers' next states are undecided: u_core.u_equalizer.u_product_qi.partial_high[10] ...
   FAIL  frozen       clock_tree: 1 changes: spare_g087_sdfrtp_0 ...; listed: 1 frozen.except names that match no change: spare_g087_sdfrtp_1
   FAIL  slack        setup/func/ss_100C_1v60: -0.19073 ns, u_config.restart_busy$_DFFE_PN0P_/Q to u_config.read_stage[0]$_DFF_P_/D
   FAIL  clocks       slew/func/tt_025C_1v80: 198.07 ps (at most 150), spare_g098_sdfrtp_1/CLK; 24 of 12975 pins over
   FAIL  electrical   slew/func/ss_100C_1v60: 80 pins over; worst spare_g098_and2_0/A 1.792 ns (at most 0.75)
   FAIL  goals        nets_rerouted: 200 (at most 165); setup slack in func and atspeed
   FAIL  record       runs/signoff.csv has no row for egret_cet_metal

rtl, bench, gatesim (the twelve runs on the final netlist, the LOSS_COUNT
runs among them), coverage, mutants, crossings, lvs, drc, routing, antenna,
grid, ir, placement, power (75.08 mW), sdc and constrained passed. Cells
added, removed, moved and resized were 0, and hold at ff +0.093 ns.

Two of the failures were the configuration's: its except list named a spare
flip-flop of the previous mapping, and its nets_rerouted bound counted that
mapping's routed nets only. Both now follow the change list, whose sections
name the 11 flip-flops and the 200 nets (192 routed, 8 tie nets left with
their tie cell alone), and make metal-frozen-list-check fails when they part.
make metal-standing-nets finds 0 of 95,332 standing nets changed outside the
change list.

equiv compares the final netlist with the synthesized one. The synthesis of
the patched RTL follows the release 1.2 record for 298 of its 309 operators
and builds the other 11 anew, among them the equalizer's product, whose two
forms sign-off cannot prove equal. rtl, which compares the final netlist with
the RTL, passes. A synthesized netlist that keeps every released operator, or
the released netlist with the change's cones put in, is still to be made.

The leaf report (runs/leaf_report_1_5.rst) shows why clocks fails: the edit
stage gave two flip-flops the leaf of their nearest sibling, whose driver
lies 136 and 151 um away, and leaf 322 reads 198.1 ps at typical with two
sinks more (109.5 ps before). The read select's flip-flop joins the read
address register's gate, whose leaf reads 185.5 ps.

Leaves with headroom
--------------------

The mapping and the edit stage then read a table of the base revision's 1,259
core_clk leaves at typical (spare/core_clk_leaves_1_4.txt, from sign-off's
parasitics of the release 1.4 release run). A new flip-flop takes a spare
within 90 um of a leaf driver of its siblings (at 80 um the read select's
flip-flop found none, nearest 81.0 um), and the edit stage gives it the leaf
with the lowest sink slew among those. Only the read address gate's leaf then
failed, at 177.1 ps with its flip-flop 83 um from the gate. The read select now
takes the decode on core_clk with the read request as its enable, as the
address register does through its gate, so that its flip-flop joins an
ungated leaf. Synthesized again for area, the counter's carry then ran
through 12 spares in five groups (finish stage -2.982 ns at ss). Built for a
period of 3 ns it has 67 cells in place of 71, and no path crosses more than
a few spares.

On that layout (commit a2c1321) a whole sign-off run (44 minutes) ended
SIGNOFF FAIL with 27 checks passed. equiv, rtl, bench, gatesim, frozen (10 of
10), lvs, drc, routing, antenna, grid, ir and power (75.077 mW) pass, and slack,
electrical, goals and record (no row) fail. Its clocks check passes at every
corner: every leaf that the change joined is within 150 ps at typical
(runs/leaf_report_1_5.rst). Setup at ss misses by 0.020 ns on bit 0 of the
read stage, through the released read decode and its OR gate, and 74 pins
exceed the 0.75 ns slew limit at ss (worst 2.03 ns on the read select's
fan-out to the AND gates), with one output over its capacitance limit. Hold
at ff is +0.096 ns. equiv, with the released synthesized netlist and the
change's cones as its reference (make metal-synth-reference), passed in the
same run.

What remains is the slew: 74 pins on links from spares of the smallest
drive, for which no free buffer stands beside the driver. After the buffered
attempt, 13 inverters, 2 buffers, 16 nand2 and 3 nor2 spares were still free
within 550 by 600 um around the change, too few to repeat every link that runs
beyond about 120 um.
