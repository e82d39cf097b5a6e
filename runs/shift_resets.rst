Shift-mode reset paths
======================

Both whole sign-off runs missed only in shift mode, on paths from the reset
ports:

.. code-block:: text

   fail recovery/shift/ss_100C_1v60: -2.0556 ns (at least 0), core_rst_n to u_config.gen_class[7].u_b.value[12]$_DFF_PP0_/RESET_B; 226 of 1859 endpoints miss
   fail setup/shift/ss_100C_1v60: -1.8072 ns (at least 0), core_rst_n to u_config.gen_class[15].u_b.u_gate.u_gate/GATE; 60 of 24546 endpoints miss

In shift mode scan_mode takes both reset ports straight to every register, so
each port fans out to about 2,000 flip-flops across the die. The ports are
asynchronous inputs with a 12.5 ns bound, the longest that the specification
allows, counted from the mean clock arrival, which left about 7 ns for a 10 ns
net. A repair of these paths in the clock tree stage met them but rebuilt func
paths for area and left func setup at −5.99 ns, so it was dropped.

A shift pattern never pulses a reset, so the constraints now hold both reset
ports at 1 in shift mode by case analysis, with that reason. In func they stay
bounded through their synchronizers. Sign-off's slack, sdc, constrained and
exceptions checks were run on the routed layout of the second whole run with
the new constraints (``--only``, not a whole run):

.. list-table::
   :header-rows: 1

   * - Figure (shift, ss_100C_1v60)
     - Before
     - After
   * - setup slack
     - −1.807 ns
     - +8.295 ns
   * - recovery slack
     - −2.056 ns
     - no reset path timed
   * - hold slack
     - +0.329 ns
     - +0.329 ns

The sdc, constrained and exceptions checks passed in both modes. Both pending
rows were removed, since sign-off reported that nothing failed under them.
A whole run with these constraints has not been made.

Worst paths
-----------

The paths below are those of ``make worst-paths`` on the same layout and
parasitics (sign-off's slack run with the new constraints). Levels count the
cells between the launching register or port and the endpoint.

.. code-block:: text

   func mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        0.475      19  u_core.u_equalizer.level_scaled[3][1]$_DFFE_PP_               u_core.u_equalizer.midpoint[3][16]$_DFF_P_
        0.701      29  u_core.u_former.sample[16]$_DFFE_PP_                          u_core.u_interpolator.increment_q[13]$_DFFE_PP_
        0.701      29  u_core.u_former.sample[16]$_DFFE_PP_                          u_core.u_interpolator.increment_q[15]$_DFFE_PP_
        0.725      29  u_core.u_former.sample[16]$_DFFE_PP_                          u_core.u_interpolator.increment_q[16]$_DFFE_PP_
        0.726      30  u_core.u_former.sample[16]$_DFFE_PP_                          u_core.u_interpolator.increment_q[14]$_DFFE_PP_
        0.729      23  u_core.u_interpolator.pass_phase$_DFF_P_                      u_core.u_interpolator.gen_multiplier[1].u_tap_i.partial_low[11]$_DFF_P_
        0.754      24  u_core.u_interpolator.pass_copies$_DFF_P_                     u_core.u_interpolator.gen_multiplier[8].u_tap_i.partial_low[24]$_DFF_P_
        0.755      24  u_core.u_interpolator.pass_copies$_DFF_P_                     u_core.u_interpolator.gen_multiplier[8].u_tap_i.partial_low[23]$_DFF_P_
        0.761      19  u_core.u_predictor.writeback_prediction[0]$_DFFE_PP_          u_core.u_predictor.innovation_i[16]$_DFFE_PP_
        0.765      15  u_core.u_equalizer.energy[15]$_DFFE_PP_                       u_core.u_equalizer.gen_level[5].u_level.partial_low[18]$_DFF_P_

   func mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.329       2  ci_data[16]                                                   u_fifo.gen_word[13].stored[16]$_DFF_P_
        0.361       3  ci_flags[0]                                                   u_fifo.gen_word[13].stored[36]$_DFF_P_
        0.366       2  ci_data[20]                                                   u_fifo.gen_word[13].stored[20]$_DFF_P_
        0.367       1  ci_index[3]                                                   u_fifo.gen_word[13].stored[27]$_DFF_P_
        0.367       3  ci_index[5]                                                   u_fifo.gen_word[13].stored[29]$_DFF_P_

   func mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.080       2  ci_data[16]                                                   u_fifo.gen_word[13].stored[16]$_DFF_P_
        0.084       2  ci_data[22]                                                   u_fifo.gen_word[13].stored[22]$_DFF_P_
        0.085       3  ci_index[5]                                                   u_fifo.gen_word[13].stored[29]$_DFF_P_
        0.085       0  u_core.u_interpolator.gen_phase[1].gen_word[2].word[14]$_DFF_P_  u_core.u_interpolator.taps[1][4][14]$_DFF_P_
        0.086       0  u_core.u_interpolator.gen_phase[0].gen_word[3].word[23]$_DFF_P_  u_core.u_interpolator.taps[0][7][7]$_DFF_P_

   shift mode, ss_100C_1v60, setup
        slack  levels  start                                                         end
        8.295       6  u_fifo.gen_word[12].stored[16]$_DFF_P_                        u_front.word_data[16]$_DFFE_PP_
        8.379       6  u_fifo.gen_word[14].stored[41]$_DFF_P_                        u_front.word_flags[5]$_DFFE_PP_
        8.474       6  u_fifo.gen_word[12].stored[23]$_DFF_P_                        u_front.word_data[23]$_DFFE_PP_
        8.486       6  u_fifo.gen_word[12].stored[22]$_DFF_P_                        u_front.word_data[22]$_DFFE_PP_
        8.507       6  u_fifo.gen_word[12].stored[20]$_DFF_P_                        u_front.word_data[20]$_DFFE_PP_
        8.529       6  u_fifo.gen_word[12].stored[18]$_DFF_P_                        u_front.word_data[18]$_DFFE_PP_
        8.596       6  u_fifo.gen_word[14].stored[13]$_DFF_P_                        u_front.word_data[13]$_DFFE_PP_
        8.682       6  u_fifo.gen_word[14].stored[12]$_DFF_P_                        u_front.word_data[12]$_DFFE_PP_
        8.711       6  u_fifo.gen_word[14].stored[14]$_DFF_P_                        u_front.word_data[14]$_DFFE_PP_
        8.713       6  u_fifo.gen_word[14].stored[9]$_DFF_P_                         u_front.word_data[9]$_DFFE_PP_

   shift mode, ss_100C_1v60, hold
        slack  levels  start                                                         end
        0.329       2  ci_data[16]                                                   u_fifo.gen_word[13].stored[16]$_DFF_P_
        0.361       3  ci_flags[0]                                                   u_fifo.gen_word[13].stored[36]$_DFF_P_
        0.366       2  ci_data[20]                                                   u_fifo.gen_word[13].stored[20]$_DFF_P_
        0.367       1  ci_index[3]                                                   u_fifo.gen_word[13].stored[27]$_DFF_P_
        0.367       3  ci_index[5]                                                   u_fifo.gen_word[13].stored[29]$_DFF_P_

   shift mode, ff_n40C_1v95, hold
        slack  levels  start                                                         end
        0.080       2  ci_data[16]                                                   u_fifo.gen_word[13].stored[16]$_DFF_P_
        0.084       2  ci_data[22]                                                   u_fifo.gen_word[13].stored[22]$_DFF_P_
        0.085       3  ci_index[5]                                                   u_fifo.gen_word[13].stored[29]$_DFF_P_
        0.085       0  u_core.u_interpolator.gen_phase[1].gen_word[2].word[14]$_DFF_P_  u_core.u_interpolator.taps[1][4][14]$_DFF_P_
        0.086       0  u_core.u_interpolator.gen_phase[0].gen_word[3].word[23]$_DFF_P_  u_core.u_interpolator.taps[0][7][7]$_DFF_P_

Func setup is limited in the slicer, from the scaled levels to their
midpoints (19 levels), then by the loop's increment from the virtual-pilot
former into the interpolator (29 levels) and the tap multipliers' first
stage. The next step on setup would be a further pipeline split in the
slicer, for which the decision loop has three cycles of margin. Hold at the fast corner is
closest on the cell input ports into the FIFO (+0.080 ns), where the port's
minimum input delay leaves the least margin, and on the interpolator's
coefficient word to tap registers (no logic between them). A larger hold
margin in the flow's repair would be tried next if the routed layout comes
nearer zero.
