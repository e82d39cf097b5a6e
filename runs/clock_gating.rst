Clock gating
============

The power report of release 1.0 (run record Power of release 1.0) showed two
causes that the layout does not change. The macros' typical Liberty view
charges the same energy on every edge of clk0 and clk1, selected or not, and
both pins ran at 80 MHz. And 7,109 flip-flops reached the clock port with no
gate, 3,615 of them enable registers whose enable is high in about one cycle
of nine on the workload. The RTL was changed in four steps, each built to GDS
by the flow and measured by sign-off's power check alone
(``signoff run signoff/egret_cet.toml --only power``, tt_025C_1v80, the
workload ``test=workload,sink=workload``). The bench passed bit for bit after
each step, with 7.619 cycles a cell.

The first step put a gate in each SRAM wrapper, enabled by the registered
select of port 0, on both clock pins, and gated the equalizer's and former's
slot groups. The clock tree stage now places each macro's gate beside clk0,
fed from the net above the leaf of the macro's read registers, where the 1.0
flow put a clock buffer. The macros' Liberty share fell from 38.6 to 1.0 mW.
The second step gated the slot groups of every other unit, by the rules of
the specification (Clock gating and power), and left 1,635 enable registers
on the free clock (asynchronous resets, else-if chains, groups under 8 bits).
The third step clocked the equalizer's and former's multiplier first stages
and the former's scaled product in the one slot cycle that their inputs or
readers need, and the fourth the multiplier stages of the interpolator,
predictor and estimator in the cycles before their readers load.

.. list-table::
   :header-rows: 1

   * - Figure (mW, tt, workload)
     - 1.0 (96135d1)
     - macros and equalizer (9cd137f)
     - every slot group (998874c)
     - equalizer and former multipliers (3d2f515)
     - all multiplier stages (8a92c36)
   * - power_mw
     - 132.04
     - 91.77
     - 84.88
     - 80.11
     - 76.87
   * - macro_power_mw (42.0 stated)
     - 80.57
     - 42.98
     - 42.98
     - 42.98
     - 42.98
   * - standard cells (target 41.2)
     - 51.47
     - 48.79
     - 41.90
     - 37.12
     - 33.88
   * - clock_power_mw (target 13.5)
     - 18.07
     - 16.49
     - 15.16
     - 13.18
     - 13.31
   * - sequential_power_mw
     - 24.72
     - 23.98
     - 18.76
     - 16.26
     - 12.77
   * - combinational_power_mw
     - 8.68
     - 8.32
     - 7.97
     - 7.69
     - 7.80

The flow's own figures of the same layouts (routed, the flow's extraction, not
sign-off's) were:

.. list-table::
   :header-rows: 1

   * - Layout
     - cells
     - cell area um²
     - setup ss
     - hold ff
     - hold buffers
   * - 1.0 (96135d1)
     - 91,273
     - 926,134
     - +0.912 ns
     - +0.090 ns
     - 1,187
   * - 9cd137f
     - 90,039
     - 910,537
     - +0.342 ns
     - +0.086 ns
     - 1,690
   * - 998874c
     - 87,886
     - 892,679
     - +0.377 ns
     - +0.094 ns
     - 2,026
   * - 3d2f515
     - 88,110
     - 905,513
     - +0.684 ns
     - +0.093 ns
     - 1,420
   * - 8a92c36
     - 90,141
     - 921,259
     - +0.591 ns
     - +0.073 ns
     - 3,639

The gates cost setup and hold margin. The tree builder puts a gate at leaf
level and builds a subtree of up to four levels below it, so a gated register
sees the edge up to 0.5 ns after a free register on a nearby leaf. In the
first step the worst path ran from the equalizer's level_scaled (launch 4.396
ns, through u_entry_gate) to the free midpoint registers (capture 3.921 ns),
and short paths from free to gated registers took more hold buffers. The
fourth step gated 1,587 more flip-flops, and the hold buffers rose to 3,639,
1,543 of them ahead of scan inputs, where the chains stitched by placement
hop between gated and free branches. The
clock tree and hold repair are the subject of run record Clock tree, release
1.1. Macro figures rest on the typical-only SRAM views and are estimates.
