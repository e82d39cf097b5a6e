Clock tree
==========

The tree builder takes core_clk from its pin in the south-west corner to
11,326 registers through 16 to 20 cells, and the registers see the edge 5.1 ns
after the pin at ss_100C_1v60, 41% of the period. The 5% derate of the
constraints applies to the part of that latency that launch and capture do not
share. Three tree designs built by script were tried in its place, two of them
through routing and sign-off's slack, electrical and clocks checks (``--only``,
not whole runs). Neither passed all three, so the flow keeps the tree builder,
and both designs stay in the history of the clock tree stage.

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
