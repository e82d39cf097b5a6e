Second whole sign-off
=====================

The second whole run, by ``make signoff SIGNOFF_ARGS=--record``, on the layout
rebuilt with and2_0 padded on its left, the power workload named as the bench
now calls it, and the shift-mode reset paths in signoff/pending.

.. code-block:: text

   OPEN  slack        43 of 45 items passed, 958 s
           fail recovery/shift/ss_100C_1v60: -2.0556 ns (at least 0), core_rst_n to u_config.gen_class[7].u_b.value[12]$_DFF_PP0_/RESET_B; 226 of 1859 endpoints miss, by 199.2 ns in all
           fail setup/shift/ss_100C_1v60: -1.8072 ns (at least 0), core_rst_n to u_config.gen_class[15].u_b.u_gate.u_gate/GATE; 60 of 24546 endpoints miss, by 45.05 ns in all
   PASS  power        4 of 4 items passed, 1699 s
   PASS  ir           2 of 2 items passed, 2276 s
   PASS  lvs          11 of 11 items passed, 2773 s
   PASS  drc          3 of 3 items passed, 4439 s
   SIGNOFF OPEN egret_cet (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the two pending slack items, so the verdict is open.
The padding left no and2_0 abutting a cell on its left in the final DEF (375
instances), and DRC found no marker. The run took 75 minutes and wrote
runs/signoff.csv. The project's own checks of ``make signoff`` (withdrawn
cells, floorplan, scan shift, four-state check) all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, shift (ss)
     - -2.602 ns
     - -1.807 ns
   * - recovery slack, shift (ss)
     - -2.482 ns
     - -2.056 ns
   * - npc.2 markers
     - 14
     - 0
   * - flow's own figures after routing (ss setup, ff hold)
     - +0.685, +0.094 ns
     - +0.355, +0.076 ns
