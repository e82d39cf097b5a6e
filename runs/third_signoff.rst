Third whole sign-off
====================

The third whole run, by ``make signoff SIGNOFF_ARGS="--out build/signoff/whole
--record"`` on a clean build of commit 7b945b7 in a separate work tree, is the
first with both resets held inactive in shift mode. The layout is that of the
second run, rebuilt by the flow.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 1061 s
           fail other/core_rst_n: core_rst_n, in_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv
   PASS  slack        42 of 42 items passed, 2982 s
   PASS  clocks       16 of 16 items passed, 3713 s
   PASS  lvs          11 of 11 items passed, 4065 s
   PASS  drc          3 of 3 items passed, 6134 s
   SIGNOFF FAIL egret_cet (not signed off): 27 passed; failed: crossings; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but crossings. Its configuration still listed the reset
ports as an asynchronous crossing in shift mode, where the constraints now
hold them at 1, so the entry matched nothing and failed. The entry was
removed (commit 6fa5ec9). The lock check had nothing to compare, since the
separate work tree has no locked limits beside it. The project's own checks
of ``make signoff`` (withdrawn cells, floorplan, scan shift, four-state
check) passed. The run took 102 minutes on a machine loaded to about 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, func (ss)
     - +0.475 ns
     - +0.475 ns
   * - hold slack (ff)
     - +0.080 ns
     - +0.080 ns
   * - setup slack, shift (ss)
     - −1.807 ns
     - +8.295 ns
   * - recovery slack, shift (ss)
     - −2.056 ns
     - no reset path timed
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - power at tt (estimate)
     - 126.7 mW
     - 126.7 mW

The worst paths of both modes on this layout are listed in the record
Shift-mode reset paths (``make worst-paths``, same layout and parasitics).
The bench runs took 46 s in all on the loaded machine, which sign-off noted
as over its 40 s guideline. Mutant survivors of the default draw were the six
argued in Egret-CET testbench.
