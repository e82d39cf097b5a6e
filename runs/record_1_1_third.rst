Third record run of release 1.1
===============================

The third record run was ``make signoff SIGNOFF_ARGS=--record`` on an empty
build/ at commit ce0dfb6. It differs from the second (runs/record_1_1_second.rst)
only in the clock tree builder's leaf clusters, which may now reach 150 um
across in place of 60 um (run record Clock tree, release 1.1, section Leaf
clusters). The hand-off views committed in ce0dfb6 were written from the trial
layout of the same settings, and sign-off's rebuilt check found all seven
equal to those that the run rebuilt. The run renewed runs/signoff.csv.

.. code-block:: text

   PASS  layout (168 s)
   PASS  handoff (434 s)
   PASS  sign-off (2179 s)
   SIGNOFF PASS egret_cet: 30 passed; not applicable: frozen, levels, faults, record
   PASS  clock-report (7 s)
   PASS  targets (1 s)
   pass  hold_buffers: 221 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.884 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  withdrawn (1 s)
   PASS  floorplan (19 s)
   PASS  pin-swap (23 s)
   PASS  handoff-check (135 s)
   PASS  views-check (192 s)
   PASS  scan-shift (8 s)
   PASS  xcheck (3 s)
   make signoff: 0 failed

The whole target took about 55 minutes. Every goal passed (7 of 7) and
signoff/pending stays empty. The bench's runs took 29.9 s.

Clock tree
----------

core_clk now reaches its 12,257 registers through 1,989 buffers and inverters
and 297 gates and copies, against 3,183 and 297 in the second record run and
3,188 and 150 in release 1.0. The mean arrival at ss fell to 3.884 ns, but the
levels spread from 13 to 17 to 12 to 19, one deeper at the worst register than
release 1.0's 18, because the wider clusters put more registers on a leaf and
the builder added stages to drive them. in_clk took 178 cells and 16 gates at
11 to 14 levels, and its mean arrival at ss rose from 2.449 to 3.303 ns. The
in_clk port budgets count from that arrival and pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second record run 1.1 (0bfa658)
     - Third record run 1.1 (ce0dfb6)
   * - setup slack func ss, tt, ff
     - +0.960, +3.870, +4.613 ns
     - +1.383, +3.765, +4.482 ns
     - +0.886, +3.822, +4.555 ns
   * - hold slack func ss, ff
     - +0.373, +0.092 ns
     - +0.389, +0.088 ns
     - +0.416, +0.095 ns
   * - shift setup ss
     - +8.526 ns
     - +8.588 ns
     - +8.558 ns
   * - port skew, clock slew at tt
     - 0.118 ns, 126.1 ps
     - 0.186 ns, 113.7 ps
     - 0.225 ns, 141.9 ps
   * - core_clk mean arrival ss, levels
     - 4.74 ns, 15 to 18
     - 4.097 ns, 13 to 17
     - 3.884 ns, 12 to 19
   * - core_clk tree cells, gates and copies
     - 3,188, 150
     - 3,183, 297
     - 1,989, 297
   * - power_mw, standard cells, clock
     - 132.0, 51.5, 18.1 mW
     - 76.0, 33.0, 12.1 mW
     - 75.0, 32.0, 11.2 mW
   * - sequential, combinational, macro
     - 24.7, 8.7, 80.6 mW
     - 12.8, 8.1, 43.0 mW
     - 12.8, 8.0, 43.0 mW
   * - static IR drop
     - 0.066%
     - 0.036%
     - 0.036%
   * - synthesized cells, placed cells, registers
     - 70,902, 91,357 routed, 12,958
     - 68,762, 89,094, 12,958
     - 68,762, 88,712, 12,958
   * - cell area
     - 926,322 um²
     - 918,461 um²
     - 904,091 um²
   * - hold buffers
     - 1,187
     - 255
     - 221
   * - coverage, mutants
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
   * - DRC, LVS, antennas, router violations
     - clean
     - 0, clean, clean, 0
     - 0, clean, clean, 0

The timing models agree with flat timing within 1.5 ps optimistic and 8.8 ps
pessimistic at every corner and mode (views-check). Power and IR drop rest on
the macros' typical-only views and the stated macro power, and paths through
the SRAMs on their typical-only timing views, so those figures are estimates.
