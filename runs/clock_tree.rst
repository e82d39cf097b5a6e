Clock tree
==========

The tree builder takes core_clk from its pin in the south-west corner to
11,326 registers through 16 to 20 cells, and the registers see the edge 5.1 ns
after the pin at ss_100C_1v60, 41% of the period. The 5% derate of the
constraints applies to the part of that latency that launch and capture do not
share. Three tree designs built by script were tried in its place, two of them
through routing and sign-off's slack, electrical and clocks checks (``--only``,
not whole runs). Neither passed all three, so the flow keeps the tree builder,
and both designs stay in the history of the clock tree stage. The second
design was built again on the grown RTL with a step that moves late port
registers, which passed slack and clocks but not electrical (last section).

The first design ran a trunk of clkinv_8 from the pin to the centre of the
registers, about 400 um apart, and split the registers below it in two for
three levels and in four below, down to leaves of 28. A clock gate took the
place of the tree cell whose share matched the registers behind it, and a
small gate drove its registers itself. Every core_clk register was 13 cells
from the pin. Sign-off failed it:

.. code-block:: text

   fail hold/func/ss_100C_1v60: -0.096515 ns (at least 0), u_core.u_interpolator.gen_multiplier[11].u_tap_q.partial_low[24]$_DFF_P_/Q to u_core.u_interpolator.taps[0][11][14]$_DFF_P_/SCD; 2 of 24532 endpoints miss
   fail slew/func/tt_025C_1v80: 258.32 ps (at most 150), u_config.gen_threshold_set[0].gen_threshold[14].u_threshold.value[0]$_DFF_PP0_/CLK; 1552 of 12027 pins over
   fail slew/func/ss_100C_1v60: 5 pins over; worst core_clk_level5_432/A 0.7811 ns (at most 0.75)

The 1,552 slow pins were registers that a clock gate drove itself (1,568 in
all). The 0.78 ns slew was at cells that a clock gate drove across hundreds of
microns; at the clock tree stage the interpolator's tap gate (384 registers)
drove four such cells at 0.74 ns. The run also showed that sign-off's timer
had read no wire capacitance for nets of the tree that carried the name of the
cell driving them (core_clk_trunk_2, for one), while the flow's timer had.
Sign-off gave a mean arrival of 1.75 ns where the clock report gave 3.67 ns,
so that run's sign-off figures do not hold for the tree, and registers on the
tree's own leaves were not judged for slew. The tree's nets are now named
apart from their cells.

The second design cuts the registers into leaves of at most 20 within 100 um
first, gives each clock gate leaves of its own, lets a gate drive two cells at
most and never a register, and hangs each SRAM's port-1 clock pin on the cell
of its port 0, since those pins lie beyond the macro from any register and had
dragged a level of the tree across two bank channels. Every core_clk register
is 14 cells from the pin. Before the port-1 pins moved, the same design left
one cell input at 0.7503 ns (at most 0.75) and port skew at 0.704 ns. After,
slack and electrical passed, and clocks failed on port timing alone:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/core_clk: 0.61257 ns (at most 0.5), u_core.u_predictor.u_grid_bank0_odd.read_pending$_DFF_P_/CLK at 4.481, mean 3.869; 1 of 70 port registers over

That register, whose path ends at scan_out[6], is also the latest port
register of the builder's tree. In the designed tree its leaf hangs below
three levels of cells beside the macro column near the bank 1 channel, each
driving four cells along the channel at 0.4 to 0.5 ns of slew, so that branch
reaches the register 0.6 ns after the mean. A tree that keeps port registers
near the mean needs timing after it is built, which neither design has.

Before the designs, these were seen at the clock tree stage (placement
parasitics, not routed): the builder below a trunk of the script's own, with
the clock gates' nets listed, made 9 to 11 levels below the trunk and left
setup at +0.032 ns with 3,169 hold buffers; without the list it rebuilt the
whole tree behind the trunk (22 to 26 levels); a longer distance between the
builder's buffers made its tree deeper (22 to 27 levels); and trees of
clkbuf_8, whose stage costs 0.3 to 0.45 ns at ss against about 0.2 ns for
clkinv_8, reached the registers later than the builder's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder (flow)
     - First design
     - Second design
   * - sign-off setup slack, func, ss
     - +0.475 ns
     - +0.207 ns
     - +1.040 ns
   * - sign-off hold slack, func, ff
     - +0.080 ns
     - −0.078 ns
     - +0.066 ns
   * - sign-off port skew, core_clk, ss (at most 0.5 ns)
     - 0.415 ns
     - 0.234 ns
     - 0.613 ns
   * - sign-off register clock slew, tt (at most 150 ps)
     - 117.5 ps
     - 258.3 ps
     - 131.6 ps
   * - core_clk levels
     - 16 to 20
     - 13
     - 14
   * - core_clk clock cells and gates
     - 2,597 and 150
     - 695 and 150
     - 2,200 and 150
   * - core_clk mean arrival, ss, tt, ff
     - 5.095, 2.791, 1.851 ns
     - 3.668, 2.042, 1.376 ns
     - 3.869, 2.150, 1.439 ns
   * - core_clk earliest to latest, ss
     - 4.784 to 5.510 ns
     - 3.416 to 4.357 ns
     - 3.490 to 4.731 ns
   * - core_clk skew, ss, tt, ff
     - 0.726, 0.384, 0.248 ns
     - 0.941, 0.520, 0.363 ns
     - 1.241, 0.703, 0.468 ns
   * - in_clk levels
     - 8 to 9
     - 11
     - 12
   * - in_clk mean arrival, ss, tt, ff
     - 2.395, 1.304, 0.872 ns
     - 2.143, 1.185, 0.806 ns
     - 2.459, 1.349, 0.906 ns
   * - in_clk skew, ss, tt, ff
     - 0.129, 0.072, 0.043 ns
     - 0.307, 0.169, 0.121 ns
     - 0.566, 0.275, 0.176 ns
   * - SRAM clock pins, mean arrival, ss
     - 5.166 ns
     - 3.959 ns
     - 4.454 ns

Sign-off's figures of the first design rest on its tree nets without wire
load, as above. All arrivals and skews are the clock report's, on each
layout with sign-off's extracted parasitics of each corner, registers only
(the SRAM clock pins in their own row). In the second design the SRAM clock
pins arrive 0.59 ns after the mean register at ss, against 0.07 ns in the
builder's tree, because the cell beside port 0 also drives the port-1 pin
across the macro. That was not looked at further.

The clock report was seen to fail on a missing parasitics file (in
``make test-checks``) and on the parasitics of another layout, where it
stopped at the first clock net without them. Not run on any of these layouts:
a whole sign-off (routing, antennas, DRC, LVS, equivalence, crossings, power
and the rest), and the hand-off views.

Port registers on the second design
-----------------------------------

The second design was built again on the grown RTL (12,257 core_clk and 701
in_clk registers, 45.74% utilization, SRAM read registers fixed at their
pins). The core_clk trunk of six inverters runs 2,425 um from the pin to the
hub at (603, 1944), with eight levels below it, 2,627 clock cells, 150 gates
and 1,768 leaves. The in_clk trunk has five inverters over 1,887 um and seven
levels below it.

A step after the tree was added for the registers on port paths. They were
found by walking the timing graph forward from every input except the clocks
and scan_en, and back from every output (762 registers, where sign-off counts
70 on core_clk and 690 on in_clk). A register whose slow-corner arrival, with
placement parasitics, came more than 0.2 ns after its clock's mean got a clock
cell beside it. The cell was fed from the lowest net up the register's branch
whose edge, plus the delay of the old leaf, came within 0.05 ns of the mean.
Registers of one leaf with the same feed shared a cell, cells left without
loads were removed, and SRAM read registers stayed on their leaf. A feed was
never taken above a clock gate or from its output. Three earlier versions of
the step failed at the clock tree stage. The first read the rising arrival on
nets of inverted polarity, which is the falling edge half a period later, and
so chose feeds too high. The second hung new cells on clock gate outputs, and
the FIFO's word 15 gate, so loaded, left its registers 0.72 ns after the in_clk
mean. The third moved whole clock gates to higher nets instead, and their long
wires slowed those nets and raised the core_clk mean by 0.15 ns.

In the first routed run the step moved 38 register clock pins onto 16 cells.
Slack and clocks passed, and electrical failed at ss on ten pins:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 10 pins over; worst u_core.u_predictor.u_grid_bank2_even.u_ram/din0[6] 0.7798 ns (at most 0.75), u_core.u_predictor.u_grid_bank2_odd.u_ram/din0[6] 0.7798 ns (at most 0.75)
   core_clk_level4_836/Y                   0.750000    0.752326   -0.002326 (VIOLATED)
   core_clk_port_2631/A                    0.750000    0.755495   -0.005495 (VIOLATED)

Eight of the ten were clock cell pins within 6 ps of the limit: the output of
core_clk_level4_836, four inverters of the level below and three of the new
cells, which points to the new cells' wires on that branch. The second run
undid a move wherever a load of the feed net then exceeded 0.6 ns of slew at
placement (three of 16), and ran slew repair once more after hold repair at
the clock tree stage. The tree's slews then passed, clocks passed again, and
setup fell to +0.479 ns, below the builder's +0.532 ns. The two SRAM data pins
remained:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_core.u_predictor.u_grid_bank2_even.u_ram/din0[6] 0.7648 ns (at most 0.75), u_core.u_predictor.u_grid_bank2_odd.u_ram/din0[6] 0.7648 ns (at most 0.75)

That net is driven by a clkbuf_1 (hold31405) that hold repair at the routing
stage inserted, and it runs to both bank 2 macros. The SRAM clock pins
arrive 0.41 to 0.83 ns after the mean register at ss and 0.18 to 0.33 ns after
it at ff, although each port-0 pin has its own cell fed from the level above
its read registers' leaf, as in the builder's tree. Write data into a macro
whose clock comes late needs more hold delay, but whether that lateness alone
called for this buffer was not checked. The flow keeps the tree builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder, grown RTL
     - First run
     - Second run
   * - sign-off setup slack, func, ss
     - +0.532 ns
     - +0.617 ns
     - +0.479 ns
   * - sign-off hold slack, func, ff
     - +0.079 ns
     - +0.089 ns
     - +0.094 ns
   * - sign-off port skew, core_clk and in_clk, ss (at most 0.5 ns)
     - not measured
     - 0.429 and 0.455 ns
     - 0.436 and 0.455 ns
   * - sign-off register clock slew, tt (at most 150 ps)
     - not measured
     - 123.0 ps
     - 121.3 ps
   * - sign-off slew, ss (at most 0.75 ns)
     - passed
     - 10 pins over
     - 2 pins over
   * - flow setup slack after routing, ss
     - +0.411 ns
     - +0.466 ns
     - +0.333 ns
   * - core_clk levels
     - not measured
     - 12 to 14
     - 13 to 14
   * - core_clk mean arrival, ss, tt, ff
     - not measured
     - 4.185, 2.315, 1.551 ns
     - 4.183, 2.315, 1.550 ns
   * - core_clk earliest to latest, ss
     - not measured
     - 3.610 to 4.991 ns
     - 3.616 to 4.979 ns
   * - core_clk skew, ss, tt, ff
     - not measured
     - 1.381, 0.767, 0.512 ns
     - 1.363, 0.759, 0.508 ns
   * - in_clk mean arrival, ss, tt, ff
     - not measured
     - 2.427, 1.329, 0.896 ns
     - 2.425, 1.327, 0.895 ns
   * - in_clk skew, ss, tt, ff
     - not measured
     - 0.788, 0.397, 0.258 ns
     - 0.797, 0.402, 0.261 ns
   * - SRAM clock pins, mean arrival, ss
     - not measured
     - 4.794 ns
     - 4.766 ns

The builder's sign-off figures on the grown RTL are those of the run record
RTL change after freeze. Its clock report was not run on that layout. The
worst flow path of the second run starts at u_core_reset_sync.stage[1], a port
register 0.39 ns before the core_clk mean. The worst port skew of both runs
was on the early side (u_output.read_pointer[4] at 3.748 ns against a mean of
4.183 ns in the second), which the step does not move. Not run on either layout:
routing and antenna checks, a whole sign-off and the hand-off views.
