Release 1.1
===========

The release run was ``make signoff SIGNOFF_ARGS=--release`` on an empty
build/ at commit 751cbc7, in a second work tree of the project. That commit
holds the flow, RTL and hand-off views of the third record run (ce0dfb6,
runs/record_1_1_third.rst) and the runs/signoff.csv that the record run wrote.
The run rebuilt the layout (168 s) and the hand-off views (428 s), ran the
whole sign-off with the release bars (2,075 s) and then the project's own
checks, about 50 minutes in all.

.. code-block:: text

   PASS  layout (168 s)
   PASS  handoff (428 s)
   PASS  sign-off (2075 s)
   SIGNOFF PASS egret_cet: 31 passed; not applicable: frozen, levels, faults
   PASS  clock-report (7 s)
   PASS  targets (0 s)
   pass  hold_buffers: 221 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.884 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  withdrawn (1 s)
   PASS  floorplan (17 s)
   PASS  pin-swap (25 s)
   PASS  handoff-check (122 s)
   PASS  views-check (197 s)
   PASS  scan-shift (7 s)
   PASS  xcheck (2 s)
   make signoff: 0 failed

Sign-off's rebuilt check (7 of 7) found the committed abstract and the six
timing models equal to those just built, the record check (17 of 17) found
every main figure within 2% of runs/signoff.csv, and the goals (7 of 7) were
all met. Every figure of sign-off's report equals that of the third record
run but the bench's time (28.3 s against 29.9 s), so the layout is repeated
exactly from the committed files.

An earlier release run, of commit a25b5f8 with the tree's leaf clusters held
to 60 um, also ended SIGNOFF PASS (31 passed) with every goal met and every
figure of the second record run (runs/record_1_1_second.rst). Sign-off noted
its bench time, 40.9 s, over the 40 s guideline. The leaf clusters of 150 um
followed it, since its tree still had as many cells as release 1.0's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (929ac8f)
     - Release 1.1 (751cbc7)
     - 1.1 target
   * - standard cells' power (power_mw less macro_power_mw), tt
     - 51.5 mW
     - 32.0 mW
     - at most 41.2 mW
   * - clock_power_mw
     - 18.1 mW
     - 11.2 mW
     - at most 13.5 mW
   * - hold buffers in the final netlist
     - 1,187
     - 221
     - at most 300
   * - cell_area_um2
     - 926,322 um²
     - 904,091 um²
     - not above 1.0
   * - core_clk mean arrival, ss
     - 4.74 ns
     - 3.884 ns
     - at most 4.2 ns
   * - core_clk levels, tree cells, gates
     - 15 to 18, 3,188, 150
     - 12 to 19, 1,989, 297
     - fewer levels and cells
   * - port skew
     - 0.118 ns
     - 0.225 ns
     - 0.5 ns
   * - setup slack, func, ss
     - +0.960 ns
     - +0.886 ns
     - at least +0.5 ns
   * - setup slack, func, tt and ff
     - +3.870, +4.613 ns
     - +3.822, +4.555 ns
     -
   * - hold slack, func, ss and ff
     - +0.373, +0.092 ns
     - +0.416, +0.095 ns
     - no negative slack
   * - shift setup, ss
     - +8.526 ns
     - +8.558 ns
     - no negative slack
   * - clock slew, tt
     - 126.1 ps
     - 141.9 ps
     - 150 ps
   * - power_mw, macro_power_mw, tt
     - 132.0, 80.6 mW
     - 75.0, 43.0 mW
     -
   * - static IR drop
     - 0.066%
     - 0.036%
     - 3%

The tree has fewer cells than release 1.0's, but its deepest register is one
level deeper (run record Third record run of release 1.1, Clock tree). Power,
the static drop and paths through the SRAMs rest on the macros' typical-only
views or their stated power, so those figures are estimates.

Hand-off checks
---------------

.. code-block:: text

   handoff-check: egret_cet_func_ss_100C_1v60.sdc read clean, setup WNS 0.886 ns, hold WNS 0.416 ns
   handoff-check: egret_cet_shift_ss_100C_1v60.sdc read clean, setup WNS 8.558 ns, hold WNS 0.416 ns
   handoff-check: egret_cet_func_tt_025C_1v80.sdc read clean, setup WNS 3.822 ns, hold WNS 0.195 ns
   handoff-check: egret_cet_shift_tt_025C_1v80.sdc read clean, setup WNS 10.560 ns, hold WNS 0.195 ns
   handoff-check: egret_cet_func_ff_n40C_1v95.sdc read clean, setup WNS 4.555 ns, hold WNS 0.095 ns
   handoff-check: egret_cet_shift_ff_n40C_1v95.sdc read clean, setup WNS 11.425 ns, hold WNS 0.095 ns

views-check passed all six models and the abstract, and every bad case of
both checks failed as it must.

Not run
-------

The capture mode is not timed and no test patterns were generated. No view
was timed at a chip level. The mutant survivors were not proved again for this
run.
