Fourth whole sign-off
=====================

The fourth whole run, by ``make signoff SIGNOFF_ARGS=--record`` on a clean
build of commit d6361f3 in a second work tree of the project, judged the RTL
with pilots-only tracking and the averaged Doppler class, the SRAM address
chains and read registers placed at their pins, and the constraints and
crossing entries as they stand. It took 73 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  crossings    8 of 8 items passed, 337 s
   PASS  slack        42 of 42 items passed, 1198 s
   PASS  clocks       16 of 16 items passed, 1733 s
   PASS  mutants      2 of 2 items passed, 2521 s
   PASS  lvs          11 of 11 items passed, 2574 s
   FAIL  drc          3 of 4 items passed, 4368 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (296.62, 2370.24) in egret_cet
   SIGNOFF FAIL egret_cet (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check but DRC passed, and so did the project's own checks of ``make
signoff`` (clock report, withdrawn cells, floorplan, scan shift, four-state
check). The one marker lies between an and2_0 placed rotated (orientation S)
and the o21ai_1 on its right. The flow padded and2_0 on its left only, where
its n-poly shape lies in the cell's own frame, and a rotated cell carries that
edge on its right. and2_0 now keeps a site clear on both sides (commit
443a78b), and a fifth whole run judges that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (frozen RTL)
     - Fourth run
   * - setup slack, func: ss, tt, ff
     - +0.475, +3.941, +4.544 ns
     - +0.532, +3.854, +4.620 ns
   * - hold slack, func: ss, ff
     - +0.329, +0.080 ns
     - +0.371, +0.079 ns
   * - setup slack, shift (ss)
     - +8.295 ns
     - +8.495 ns
   * - core_clk port skew (ss), clock slew (tt)
     - 0.415 ns, 117.5 ps
     - 0.196 ns, 130.5 ps
   * - static IR drop, vccd1 and vssd1 (estimate)
     - 0.066%, 0.051%
     - 0.066%, 0.051%
   * - power at tt on the workload (estimate)
     - 126.7 mW
     - 131.1 mW
   * - coverage, lines and branches
     - 99.3%
     - 99.6%, 99.7%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench runs, summed
     - 46 s
     - 43 s
   * - standard cell area
     - 850,210 um²
     - 916,820 um²
   * - DRC markers
     - 0
     - 1 (npc.2)

The survivors of the mutant draw were the grid address bit 8 (proved
equivalent at its unit's ports), select_next bit 3 in the time predictor,
early_in_band in the interpolator and doppler_used in the estimator, all four
argued in Egret-CET testbench. The clock report (``make clock-report`` on this
run's parasitics) gave at ss:

.. code-block:: text

   core_clk ss_100C_1v60 cells 2988 gates 150 register 12257 levels 16 20 mean 4.696 min 4.436 max 5.018 skew 0.582 macro 18 levels 17 19 mean 4.740 min 4.470 max 4.985 skew 0.515
   in_clk ss_100C_1v60 cells 280 gates 16 register 701 levels 9 11 mean 2.490 min 2.449 max 2.521 skew 0.072 macro 0

Worst paths
-----------

``make worst-paths`` on this run's layout and parasitics:

.. code-block:: text

   func mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        0.532      18  u_core.u_equalizer.level_scaled[4][1]$_DFFE_PP_               u_core.u_equalizer.midpoint[4][14]$_DFF_P_
        0.618      37  u_core.u_interpolator.group_q[0][0]$_DFF_P_                   u_core.u_interpolator.partial_q[36]$_DFFE_PP_
        0.650      35  u_core.u_interpolator.group_q[0][0]$_DFF_P_                   u_core.u_interpolator.partial_q[34]$_DFFE_PP_
        0.674      28  u_core.u_predictor.step_q[0]$_DFFE_PP_                        u_core.u_predictor.bank_data[0][23]$_DFFE_PP_
        0.677      27  u_core.u_interpolator.behind[4][26]$_DFF_P_                   u_core.u_interpolator.gen_multiplier[10].u_tap_q.partial_high[20]$_DFF_P_
        0.682      41  u_core.u_former.u_product_ii.partial_low[2]$_DFF_P_           u_core.u_former.scaled_i[8]$_DFF_P_
        0.690      41  u_core.u_former.u_product_ii.partial_low[2]$_DFF_P_           u_core.u_former.scaled_i[3]$_DFF_P_
        0.691      41  u_core.u_former.u_product_ii.partial_low[2]$_DFF_P_           u_core.u_former.scaled_i[10]$_DFF_P_
        0.694      41  u_core.u_former.u_product_ii.partial_low[2]$_DFF_P_           u_core.u_former.scaled_i[7]$_DFF_P_
        0.696      41  u_core.u_former.u_product_ii.partial_low[2]$_DFF_P_           u_core.u_former.scaled_i[1]$_DFF_P_

   func mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.371       1  ci_index[1]                                                   u_fifo.gen_word[7].stored[25]$_DFF_P_
        0.372       1  ci_index[1]                                                   u_fifo.gen_word[4].stored[25]$_DFF_P_
        0.392       1  ci_index[1]                                                   u_fifo.gen_word[6].stored[25]$_DFF_P_
        0.404       1  ci_index[5]                                                   u_fifo.gen_word[11].stored[29]$_DFF_P_
        0.423       2  ci_index[0]                                                   u_fifo.gen_word[4].stored[24]$_DFF_P_

   func mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.079       0  u_output.gen_word[2].stored[49]$_SDFF_PP0_                    u_output.gen_word[4].stored[42]$_DFF_P_
        0.091       0  u_output.gen_word[2].stored[27]$_SDFF_PP0_                    u_output.gen_word[4].stored[29]$_SDFF_PP0_
        0.093       2  ci_flags[2]                                                   u_fifo.gen_word[8].stored[38]$_DFF_P_
        0.094       0  u_core.u_interpolator.gen_waiting[1].held_point[7]$_DFF_P_    u_core.u_interpolator.gen_waiting[3].held_point[11]$_DFF_P_
        0.095       2  ci_flags[2]                                                   u_fifo.gen_word[2].stored[38]$_DFF_P_

   shift mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        8.495       5  u_fifo.gen_word[14].stored[16]$_DFF_P_                        u_front.word_data[16]$_DFFE_PP_
        8.577       6  u_fifo.gen_word[12].stored[22]$_DFF_P_                        u_front.word_data[22]$_DFFE_PP_
        8.585       6  u_fifo.gen_word[14].stored[21]$_DFF_P_                        u_front.word_data[21]$_DFFE_PP_
        8.640       6  u_fifo.gen_word[14].stored[14]$_DFF_P_                        u_front.word_data[14]$_DFFE_PP_
        8.704       6  u_fifo.gen_word[14].stored[8]$_DFF_P_                         u_front.word_data[8]$_DFFE_PP_
        8.705       6  u_fifo.gen_word[14].stored[9]$_DFF_P_                         u_front.word_data[9]$_DFFE_PP_
        8.726       6  u_fifo.gen_word[14].stored[41]$_DFF_P_                        u_front.word_flags[5]$_DFFE_PP_
        8.815       6  u_fifo.gen_word[14].stored[17]$_DFF_P_                        u_front.word_data[17]$_DFFE_PP_
        8.818       7  u_fifo.gen_word[14].stored[11]$_DFF_P_                        u_front.word_data[11]$_DFFE_PP_
        8.818       6  u_fifo.gen_word[14].stored[12]$_DFF_P_                        u_front.word_data[12]$_DFFE_PP_

   shift mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.371       1  ci_index[1]                                                   u_fifo.gen_word[7].stored[25]$_DFF_P_
        0.372       1  ci_index[1]                                                   u_fifo.gen_word[4].stored[25]$_DFF_P_
        0.392       1  ci_index[1]                                                   u_fifo.gen_word[6].stored[25]$_DFF_P_
        0.404       1  ci_index[5]                                                   u_fifo.gen_word[11].stored[29]$_DFF_P_
        0.423       2  ci_index[0]                                                   u_fifo.gen_word[4].stored[24]$_DFF_P_

   shift mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.079       0  u_output.gen_word[2].stored[49]$_SDFF_PP0_                    u_output.gen_word[4].stored[42]$_DFF_P_
        0.091       0  u_output.gen_word[2].stored[27]$_SDFF_PP0_                    u_output.gen_word[4].stored[29]$_SDFF_PP0_
        0.093       2  ci_flags[2]                                                   u_fifo.gen_word[8].stored[38]$_DFF_P_
        0.094       0  u_core.u_interpolator.gen_waiting[1].held_point[7]$_DFF_P_    u_core.u_interpolator.gen_waiting[3].held_point[11]$_DFF_P_
        0.095       2  ci_flags[2]                                                   u_fifo.gen_word[2].stored[38]$_DFF_P_

Func setup is limited in the slicer, from the scaled levels to their
midpoints (18 levels), then by the interpolator's increment sum and the
virtual-pilot former's scaling (35 to 41 levels). The next step on setup would
be a further pipeline split in the slicer, for which the decision loop has
four cycles of margin. Hold at the fast corner is closest between output
buffer words and on the cell input ports, with no logic between the
registers.

Not checked by this run: metal density (the deck's density rules were not
run) and the inside of the SRAM macros (black boxes in DRC and LVS).
