Release 1.2 record run
======================

The record run was ``make signoff SIGNOFF_ARGS=--record`` on an empty build/
at commit aed1342, in a second work tree of the project. It rebuilt release
1.1 from the committed files, judged it under signoff/egret_cet.toml, then
built release 1.2's ECO on that database and judged it under
signoff/egret_cet_eco.toml, with the project's own checks after each. It took
96 minutes and wrote the figures of both configurations to runs/signoff.csv.

.. code-block:: text

   PASS  layout (165 s)
   PASS  handoff (372 s)
   PASS  sign-off (1955 s)
   SIGNOFF PASS egret_cet: 30 passed; not applicable: frozen, levels, faults, record
   PASS  clock-report (7 s)
   PASS  targets (0 s)
   pass  hold_buffers: 221 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.884 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  withdrawn (1 s)
   PASS  floorplan (17 s)
   PASS  pin-swap (21 s)
   PASS  handoff-check (114 s)
   PASS  views-check (156 s)
   PASS  scan-shift (6 s)
   PASS  xcheck (2 s)
   PASS  eco-layout (103 s)
   PASS  eco-handoff (382 s)
   PASS  eco-sign-off (1944 s)
   SIGNOFF PASS egret_cet_eco: 31 passed; not applicable: levels, faults, record
   PASS  eco-clock-report (5 s)
   PASS  eco-targets (0 s)
   pass  hold_buffers: 222 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.885 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  eco-withdrawn (2 s)
   PASS  eco-floorplan (18 s)
   PASS  eco-handoff-check (136 s)
   PASS  eco-views-check (218 s)
   PASS  eco-scan-shift (6 s)
   PASS  eco-xcheck (3 s)
   make signoff: 0 failed

The rebuilt 1.1 layout equals the one that the project's build made earlier
(final.def compared byte for byte), and its figures equal release 1.1's
record, which the run left as it was. The ECO's netlist edits equal those of
the project's build byte for byte, so the ECO is repeated exactly from the
committed files.

ECO configuration
-----------------

Sign-off's frozen check, against the 1.1 final layout as this run rebuilt
it:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 316 s
           note: placement: frozen.except allows 70 changes
           note: clock_tree: frozen.except allows 6 changes

ports, pins, pin_order, outline, placement, clock_tree, met5 and via4 show no
change beyond the exceptions, and every exception matches a change. The goals
(11 of 11):

.. code-block:: text

   cell_power_mw     32.01 (at most 41.2)
   clock_power_mw    11.183 (at most 13.5)
   cell_area_um2     9.0467e+05 (at most 9.2632e+05)
   setup_slack_ns    0.88618 (at least 0.5)
   cells_moved       0 (at most 0)
   cells_added       155 (at most 200)
   cells_removed     70 (at most 100)
   nets_rerouted     430 (at most 1000)

with bench_cycles_per_cell (7.619) and the die area of the limits. equiv
passed 6 of 6 against the patched netlist, and rtl 7 of 7 against the patched
RTL, where 1,945 of 39,472 compare points, all in the equalizer's datapath,
rest on 20,000 random cycles, as they do for release 1.1. The bench passed 16
of 16 items (twelve runs, 23.4 s of simulation), coverage 99.58% of lines and
99.66% of branches, mutants 28 of 30 and 18 of 20. Its four survivors are release 1.1's
(runs/mutants.rst): three in files that the patch leaves alone, and the
estimator's doppler_used condition, which the patch moved from line 568 to
575. One control mutant of the draw falls in the patch's own logic, the load
condition of selection_fixed stuck at 1, and the run doppler then fixed_ramp
caught it; the other new lines drew no mutant.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.2 ECO (this run)
   * - setup slack, func, ss / tt / ff
     - +0.886 / +3.822 / +4.555 ns
     - +0.886 / +3.821 / +4.555 ns
   * - hold slack, func, ss / ff
     - +0.416 / +0.095 ns
     - +0.415 / +0.095 ns
   * - setup slack, shift, ss
     - +8.558 ns
     - +8.558 ns
   * - clock slew (limit 150 ps)
     - 141.9 ps
     - 141.9 ps
   * - port skew (limit 0.5 ns)
     - 0.2245 ns
     - 0.2246 ns
   * - core_clk mean arrival, ss
     - 3.884 ns
     - 3.885 ns
   * - power, tt, workload; standard cells; clock
     - 74.98 mW; 32.00 mW; 11.18 mW
     - 74.99 mW; 32.01 mW; 11.18 mW
   * - cell area; placed cells
     - 904,091 um²; 88,712
     - 904,668 um²; 88,797
   * - hold buffers (delay cells)
     - 221
     - 222
   * - static IR drop
     - 0.036%
     - 0.036%
   * - scan chains, core_clk
     - 7 × 1,751
     - 1,751, 1,752, 1,751, 1,756, 1,751, 1,751, 1,751
   * - timing models against flat timing
     - within −1.5 and +8.8 ps
     - within −1.5 and +8.9 ps (co_data[18] late, ss)

Power, the static drop and every path through an SRAM rest on the macros'
typical-only views and are estimates. DRC, LVS, antennas and routing are clean
in both, with the SRAMs as the kit's black boxes. The ECO's abstract and pin
file equal those committed under handoff/release_1_2, which equal release
1.1's (runs/eco_1_2.rst, Abstract).
