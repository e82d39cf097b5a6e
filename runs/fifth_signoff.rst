Fifth whole sign-off
====================

The fifth whole run, by ``make signoff SIGNOFF_ARGS=--record`` on a clean
build of commit 443a78b in a second work tree of the project, judged the
layout with and2_0 padded on both sides. It is the first to pass.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  slack        42 of 42 items passed, 727 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  lvs          11 of 11 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 3254 s
   SIGNOFF PASS egret_cet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: 0 failed

The project's own checks of ``make signoff`` (clock report, withdrawn cells,
floorplan, scan shift, four-state check) passed. The run took 55 minutes on a
quiet machine. The padding moved detailed placement, and the new placement
gave func setup 0.43 ns more than the fourth run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (d6361f3)
     - Fifth run (443a78b)
   * - setup slack, func: ss, tt, ff
     - +0.532, +3.854, +4.620 ns
     - +0.960, +3.870, +4.613 ns
   * - hold slack, func: ss, ff
     - +0.371, +0.079 ns
     - +0.373, +0.092 ns
   * - setup slack, shift (ss)
     - +8.495 ns
     - +8.526 ns
   * - core_clk port skew (ss), clock slew (tt)
     - 0.196 ns, 130.5 ps
     - 0.118 ns, 126.1 ps
   * - static IR drop, vccd1 and vssd1 (estimate)
     - 0.066%, 0.051%
     - 0.066%, 0.051%
   * - power at tt on the workload (estimate)
     - 131.1 mW
     - 132.0 mW
   * - coverage, lines and branches
     - 99.6%, 99.7%
     - 99.6%, 99.7%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench runs, summed
     - 43 s
     - 41 s
   * - standard cell area
     - 916,820 um²
     - 926,322 um²
   * - DRC markers
     - 1 (npc.2)
     - 0

The survivors of the mutant draw are the same four as in the fourth run, all
argued in Egret-CET testbench: the grid address bit 8 (proved equivalent at
its unit's ports), select_next bit 3, early_in_band and doppler_used. The
clock report (``make clock-report`` on this run's parasitics) gave at ss:

.. code-block:: text

   core_clk ss_100C_1v60 cells 3188 gates 150 register 12257 levels 15 18 mean 4.739 min 4.480 max 5.185 skew 0.706 macro 18 levels 16 18 mean 4.850 min 4.682 max 5.124 skew 0.443
   in_clk ss_100C_1v60 cells 274 gates 16 register 701 levels 9 10 mean 2.590 min 2.537 max 2.643 skew 0.106 macro 0

Worst paths
-----------

``make worst-paths`` on this run's layout and parasitics:

.. code-block:: text

   func mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        0.960      20  u_core.u_interpolator.loop_estimate[16]$_DFFE_PP_             u_core.u_interpolator.held_change_q[15]$_DFFE_PP_
        1.023      20  u_core.u_interpolator.below_sum[0]$_DFFE_PP_                  u_core.u_interpolator.copy_weight[18]$_DFFE_PP_
        1.056      17  u_core.u_equalizer.energy[15]$_DFFE_PP_                       u_core.u_equalizer.gen_level[2].u_level.partial_low[17]$_DFF_P_
        1.064      18  u_core.u_equalizer.energy[15]$_DFFE_PP_                       u_core.u_equalizer.gen_level[2].u_level.partial_low[18]$_DFF_P_
        1.084      21  u_core.u_interpolator.below_sum[0]$_DFFE_PP_                  u_core.u_interpolator.copy_weight[19]$_DFFE_PP_
        1.089      20  u_core.u_equalizer.level_scaled[5][0]$_DFFE_PP_               u_core.u_equalizer.midpoint[5][17]$_DFF_P_
        1.104      19  u_core.u_equalizer.level_scaled[3][1]$_DFFE_PP_               u_core.u_equalizer.midpoint[3][17]$_DFF_P_
        1.112      17  u_core.u_equalizer.energy[15]$_DFFE_PP_                       u_core.u_equalizer.gen_level[2].u_level.partial_low[15]$_DFF_P_
        1.113      18  u_core.u_equalizer.level_scaled[3][1]$_DFFE_PP_               u_core.u_equalizer.midpoint[3][16]$_DFF_P_
        1.123      20  u_core.u_equalizer.level_scaled[2][1]$_DFFE_PP_               u_core.u_equalizer.midpoint[1][16]$_DFF_P_

   func mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.373       3  ci_index[2]                                                   u_fifo.gen_word[4].stored[26]$_DFF_P_
        0.381       3  ci_index[2]                                                   u_fifo.gen_word[7].stored[26]$_DFF_P_
        0.396       3  ci_index[2]                                                   u_fifo.gen_word[5].stored[26]$_DFF_P_
        0.405       1  ci_index[1]                                                   u_fifo.gen_word[12].stored[25]$_DFF_P_
        0.407       2  ci_flags[0]                                                   u_fifo.gen_word[4].stored[36]$_DFF_P_

   func mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.092       3  ci_index[2]                                                   u_fifo.gen_word[7].stored[26]$_DFF_P_
        0.093       2  ci_flags[0]                                                   u_fifo.gen_word[4].stored[36]$_DFF_P_
        0.093       3  ci_index[2]                                                   u_fifo.gen_word[4].stored[26]$_DFF_P_
        0.095       0  u_output.gen_word[8].stored[9]$_DFF_P_                        u_output.gen_word[11].stored[7]$_DFF_P_
        0.096       2  ci_index[3]                                                   u_fifo.gen_word[4].stored[27]$_DFF_P_

   shift mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        8.526       5  u_fifo.gen_word[14].stored[16]$_DFF_P_                        u_front.word_data[16]$_DFFE_PP_
        8.538       6  u_fifo.gen_word[14].stored[21]$_DFF_P_                        u_front.word_data[21]$_DFFE_PP_
        8.610       6  u_fifo.gen_word[12].stored[22]$_DFF_P_                        u_front.word_data[22]$_DFFE_PP_
        8.610       6  u_fifo.gen_word[14].stored[14]$_DFF_P_                        u_front.word_data[14]$_DFFE_PP_
        8.650       6  u_fifo.gen_word[14].stored[9]$_DFF_P_                         u_front.word_data[9]$_DFFE_PP_
        8.758       6  u_fifo.gen_word[14].stored[41]$_DFF_P_                        u_front.word_flags[5]$_DFFE_PP_
        8.763       6  u_fifo.gen_word[14].stored[17]$_DFF_P_                        u_front.word_data[17]$_DFFE_PP_
        8.770       6  u_fifo.gen_word[14].stored[8]$_DFF_P_                         u_front.word_data[8]$_DFFE_PP_
        8.802       6  u_fifo.gen_word[14].stored[12]$_DFF_P_                        u_front.word_data[12]$_DFFE_PP_
        8.832       7  u_fifo.gen_word[14].stored[11]$_DFF_P_                        u_front.word_data[11]$_DFFE_PP_

   shift mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.373       3  ci_index[2]                                                   u_fifo.gen_word[4].stored[26]$_DFF_P_
        0.381       3  ci_index[2]                                                   u_fifo.gen_word[7].stored[26]$_DFF_P_
        0.396       3  ci_index[2]                                                   u_fifo.gen_word[5].stored[26]$_DFF_P_
        0.405       1  ci_index[1]                                                   u_fifo.gen_word[12].stored[25]$_DFF_P_
        0.407       2  ci_flags[0]                                                   u_fifo.gen_word[4].stored[36]$_DFF_P_

   shift mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.092       3  ci_index[2]                                                   u_fifo.gen_word[7].stored[26]$_DFF_P_
        0.093       2  ci_flags[0]                                                   u_fifo.gen_word[4].stored[36]$_DFF_P_
        0.093       3  ci_index[2]                                                   u_fifo.gen_word[4].stored[26]$_DFF_P_
        0.095       0  u_output.gen_word[8].stored[9]$_DFF_P_                        u_output.gen_word[11].stored[7]$_DFF_P_
        0.096       2  ci_index[3]                                                   u_fifo.gen_word[4].stored[27]$_DFF_P_

Func setup is now limited by the interpolator's held-point change and copy
weights (20 levels) and by the slicer's level products and midpoints (17 to
20 levels), all near +1 ns. The next step on setup would be the designed
clock tree of the run record Clock tree, whose shorter latency gained about
0.5 ns on an earlier layout. Hold at the fast corner is closest on the cell
input ports into the FIFO and between registers with no logic between them.

Not checked by this run: metal density (the deck's density rules were not
run) and the inside of the SRAM macros (black boxes in DRC and LVS). Paths
and power at the SRAMs rest on their typical-only views and are estimates.
