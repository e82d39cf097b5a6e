Release 1.1
===========

The release run was ``make signoff SIGNOFF_ARGS=--release`` on an empty
build/ at commit a25b5f8, in a second work tree of the project. That commit
holds the flow, RTL and hand-off views of the second record run (0bfa658) and
the runs/signoff.csv that the record run wrote. The run rebuilt the layout
(162 s) and the hand-off views (482 s), ran the whole sign-off with the
release bars (2,418 s) and then the project's own checks, about 55 minutes in
all.

.. code-block:: text

   PASS  layout (162 s)
   PASS  handoff (482 s)
   PASS  sign-off (2418 s)
   SIGNOFF PASS egret_cet: 31 passed; not applicable: frozen, levels, faults
   PASS  clock-report (7 s)
   PASS  targets (0 s)
   pass  hold_buffers: 255 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 4.097 ns at the slow corner (at most 4.200), 13 to 17 levels, 3183 tree cells
   PASS  withdrawn (2 s)
   PASS  floorplan (18 s)
   PASS  pin-swap (25 s)
   PASS  handoff-check (122 s)
   PASS  views-check (199 s)
   PASS  scan-shift (6 s)
   PASS  xcheck (2 s)
   make signoff: 0 failed

Sign-off's rebuilt check (7 of 7) found the committed abstract and the six
timing models equal to those just built, the record check (17 of 17) found
every main figure within 2% of runs/signoff.csv, and the goals (7 of 7) were
all met. Every figure of sign-off's report equals that of the second record
run, so the layout is repeated exactly from the committed files. The one
exception is the bench's time, 40.9 s against 32.6 s, on which sign-off noted:

.. code-block:: text

   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The bench runs beside sign-off's other checks, and its time follows the load
of the machine (runs/bench_time.rst). It stays listed as open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (929ac8f)
     - Release 1.1 (a25b5f8)
     - 1.1 target
   * - standard cells' power (power_mw less macro_power_mw), tt
     - 51.5 mW
     - 33.0 mW
     - at most 41.2 mW
   * - clock_power_mw
     - 18.1 mW
     - 12.1 mW
     - at most 13.5 mW
   * - hold buffers in the final netlist
     - 1,187
     - 255
     - at most 300
   * - cell_area_um2
     - 926,322 um²
     - 918,461 um²
     - not above 1.0
   * - core_clk mean arrival, ss
     - 4.74 ns
     - 4.097 ns
     - at most 4.2 ns
   * - port skew
     - 0.118 ns
     - 0.186 ns
     - 0.5 ns
   * - setup slack, func, ss
     - +0.960 ns
     - +1.383 ns
     - at least +0.5 ns
   * - setup slack, func, tt and ff
     - +3.870, +4.613 ns
     - +3.765, +4.482 ns
     -
   * - hold slack, func, ss and ff
     - +0.373, +0.092 ns
     - +0.389, +0.088 ns
     - no negative slack
   * - shift setup, ss
     - +8.526 ns
     - +8.588 ns
     - no negative slack
   * - clock slew, tt
     - 126.1 ps
     - 113.7 ps
     - 150 ps
   * - power_mw, macro_power_mw, tt
     - 132.0, 80.6 mW
     - 76.0, 43.0 mW
     -
   * - static IR drop
     - 0.066%
     - 0.036%
     - 3%

Power, the static drop and paths through the SRAMs rest on the macros'
typical-only views or their stated power, so those figures are estimates.

Hand-off checks
---------------

.. code-block:: text

   handoff-check: egret_cet_func_ss_100C_1v60.sdc read clean, setup WNS 1.383 ns, hold WNS 0.389 ns
   handoff-check: egret_cet_shift_ss_100C_1v60.sdc read clean, setup WNS 8.588 ns, hold WNS 0.389 ns
   handoff-check: egret_cet_func_tt_025C_1v80.sdc read clean, setup WNS 3.765 ns, hold WNS 0.187 ns
   handoff-check: egret_cet_shift_tt_025C_1v80.sdc read clean, setup WNS 10.565 ns, hold WNS 0.187 ns
   handoff-check: egret_cet_func_ff_n40C_1v95.sdc read clean, setup WNS 4.482 ns, hold WNS 0.088 ns
   handoff-check: egret_cet_shift_ff_n40C_1v95.sdc read clean, setup WNS 11.426 ns, hold WNS 0.088 ns
   handoff-check: handoff/egret_cet_pins.txt equals the pin file just built
   views-check: egret_cet.lef read clean
   views-check: egret_cet_ss_100C_1v60.lib agrees with flat timing (28 s)
   views-check: egret_cet_shift_ss_100C_1v60.lib agrees with flat timing (31 s)
   views-check: egret_cet_tt_025C_1v80.lib agrees with flat timing (34 s)
   views-check: egret_cet_shift_tt_025C_1v80.lib agrees with flat timing (36 s)
   views-check: egret_cet_ff_n40C_1v95.lib agrees with flat timing (35 s)
   views-check: egret_cet_shift_ff_n40C_1v95.lib agrees with flat timing (27 s)

Every bad case of both checks failed as it must.

Not run
-------

The capture mode is not timed and no test patterns were generated. No view
was timed at a chip level. The mutant survivors were not proved again for this
run.
