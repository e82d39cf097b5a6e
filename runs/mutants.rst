Proofs of the mutant survivors
==============================

Egret-CET testbench (section Mutants) argued that eleven survivors of
sign-off's mutant check change no output: six of the default draw and five of
the draw with ``--seed 2``. A twelfth, bit 15 of the slicer's scaled level,
was said to need a channel that no legal input gives. This run proves what a
proof can decide at the ports of the unit that holds each survivor, and finds
that the twelfth is reached by legal inputs.

Survivor lists
--------------

Both draws were repeated with the commands of ``make mutants-draws``, on the
RTL of c2dd295 (the RTL freeze), which the sign-off runs read at 03:30 UTC:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2455 s
           note: survivor 9 (all): rtl/egret_grid_ram.sv:16: u_core.u_predictor.u_grid_bank2_odd.address[8] inverted in '~address', ...
           note: survivor 17 (all): rtl/egret_estimator.sv:253: bit 32 of 'symbol_first ? 33'd0 : time_energy' stuck at 0 ...
           note: survivor 19 (all): rtl/egret_equalizer.sv:358: bit 0 of a constant inverted in 'sliced_q < 0', ...
           note: survivor 21 (all): bit 3 of a constant inverted in 'or', in the logic of u_core.u_predictor.select_next ...
   PASS  mutants      2 of 2 items passed, 2471 s   (--seed 2)
           note: survivor 12 (all): rtl/egret_multiplier.sv:28: u_core.u_equalizer.u_step.partial_low[5] stuck at 0 ...
           note: survivor 14 (all): rtl/egret_sync.sv:13: u_fifo.u_read_enabled_to_in.capture is never reset
           note: survivor 19 (all): rtl/egret_equalizer.sv:407: bit 15 of 'level_scaled[k]' stuck at 0, ...

The other five survivors of the document (early_in_band, doppler_used,
waiting_index, blend_one and capture_valid) came out caught, each by the run
``+test=pilots +sink=random +seed=3`` alone. That run reads its case at run
time, and tests/cases/pilots.vec was rewritten at 03:58 for the pilots-only
change while the draws ran (commit 1701fdc). The draws' own unmutated bench
build fails that run with the new case, at the same output:

.. code-block:: text

   %Error: egret_cet_tb.sv:181: Assertion failed in egret_cet_tb.fail: segment 0 output 13656,
   for input word 14264, I 00 008 fdbfc2: expected flags 00 index 008 csi 44 data 046fe5,
   got flags 00 index 008 csi 2f data 039fe8

so these five verdicts say nothing about the mutants, and the five stay
survivors as the testbench document's earlier draws on the same RTL found
them. A draw on the RTL of a60510d
(the pilots-only change) stopped before any mutant, because the bench fails
on it without a mutant (``test=frames,gaps=10``, output 2, csi ff for 3c). No
survivor list of today's RTL exists yet. ``make mutants-proof`` draws both
lists again and proves them in one command once the bench passes.

Method
------

scripts/prove_mutants.py takes the survivors from the draws' mutants.csv and
matches each, without its line number, to an entry of
tests/cases/mutant_proofs.toml, which holds the edit that makes the mutant
from the source, the unit, its environment and the engine's limits. A survivor
without an entry fails the target. The RTL is read from a commit (``--revision``,
HEAD by default), so that edits in the checkout do not enter a proof. Every
entry was run with ``--revision c2dd295``, where the survivors were drawn, and
five of the six that proved there were run again on today's RTL (974102a,
after the pilots-only change), with 4 processes at most. The files of the
sixth, egret_cell_fifo.sv and egret_sync.sv, are the same in both commits.

The unit is read twice, the mutant copy with every egret module renamed, and
both are flattened. Clock gates become enables, macros are cut at their pins
or kept as the models of tests/cases/formal_macros.sv, and a generated miter
drives both copies from the same inputs, starts every register at zero, asserts
the unit's reset in the first cycle and compares every output in every cycle.
The miter is written as AIGER and ABC's sequential equivalence (``dprove``:
register correspondence, induction, interpolation, then property-directed
reachability) decides it. No SMT solver decides any proof here.

The check fails on a bad input: the entry bad_decision_bit12 inverts bit 12 of
the negated Q level in decision_q, a mutant that the bench catches, and its
proof ends with ``Output 0 of miter "miter" was asserted in frame 5``, which
the script counts as the expected difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Entry
     - Unit
     - Miter (AIGER latches)
     - c2dd295
     - 974102a
   * - step_partial_bit5
     - egret_equalizer
     - none left after merging
     - proved, 13 s
     - proved, 9 s
   * - grid_address_bit8
     - egret_grid_ram, macro as model
     - 32,897
     - proved, 444 s (read from the checkout at 03:58, then equal to c2dd295)
     - proved, 210 s
   * - capture_valid_reset
     - egret_front_end
     - 941
     - proved, 8 s
     - proved, 5 s
   * - blend_one_enable
     - egret_time_predictor
     - 2,278
     - proved, 63 s
     - proved, 113 s
   * - waiting_index_enable
     - egret_time_predictor
     - 2,293
     - proved, 19 s
     - proved, 20 s
   * - read_enabled_capture_reset
     - egret_cell_fifo, both clocks
     - 2,880
     - proved, 1,166 s
     - files unchanged, not rerun
   * - select_next_bit3
     - egret_time_predictor, writes held equal
     - 2,277
     - open: no answer in 1,374 s, no difference in 29 cycles
     - not run
   * - negative_q_zero
     - egret_equalizer
     - 1,098
     - open: reachability to frame 11 in 1,200 s, no difference in 17 cycles
     - not run
   * - doppler_used_enable
     - egret_estimator
     - 1,297
     - open: reachability to frame 42 in 1,200 s, no difference in 45 cycles
     - not run
   * - early_in_band
     - egret_interpolator
     - 6,751
     - open: out of time at 2,400 s
     - not run
   * - bad_decision_bit12
     - egret_equalizer
     - 783
     - different in frame 5, as it must be
     - different, as it must be

Each figure is the wall time of one run of the script (4 processes at most,
on a machine shared with a whole sign-off run). The AIGER sizes are latches
of both copies after the shared logic is merged.

What stays argued
-----------------

The grid address proof starts both macros empty, so the step from other
power-up contents stays argued (no unwritten word reaches an estimate). Bit 32
of time_energy was not taken to a proof: the bit needs 512 terms in one
symbol, about 49,000 cycles with free entries, and the bound of 289 terms
comes from the number of cells in a symbol, which the estimator's ports do not
limit. The four undecided proofs keep their arguments in Egret-CET testbench,
section Mutants. Two of those arguments (early_in_band and doppler_used) rest
on the order of indices and of start and end cells within a symbol, which the
free entries of the proof do not follow, so a proof at the ports of the
interpolator or the estimator may be out of reach without a model of the
front end's entry order.

The environment of the units inside egret_core (one entry in 8 cycles, the
entry copies, raw reads and writes in cycles 7 and 8) and the consumer's
qualifier on waiting_index were read from the RTL and are not proved. Proofs at
the ports of egret_core, with the macros at their pins, ran out of time for
blend_one (1,193 s, 14,337 latches) and select_next (49,469 latches), and both
moved to egret_time_predictor. There select_next was first tried with bank 1's
odd macro as a model (35,109 latches), which gave no difference in 20 cycles
and ran out of time at 2,400 s. Since the mutant only adds reads, every macro
was then cut at its pins with only its writes, and the addresses of reads
that both copies make at once, held equal. The read data shared by both
copies is free where only the mutant reads, which covers any word of the
macro. That miter is far smaller, but the proof still gave no answer.

The slicer's bit 15
-------------------

Boost-4/3 pilots received as ±(2044 + 2044j) give h = 24528 on each axis
(5.99 units), so a flat channel of that size is an estimate that the legal
12-bit input reaches. Then e = 1,203,245,568, es = 36,720 and, for rotated
16-QAM, L_7 = 43,416, which has bit 15 set, with Q = 1,048. The data cell
y = −1867 + 1758j gives zs = (−1306, 43415), level indices 0 and 7, D = 259
and weight 128. Without bit 15, L_7 is read as 10,648, D becomes 33,025 and
the weight 0, so the cell is no longer decided, its output flag changes and
its sample leaves the estimate. ``make slicer-test`` drives exactly this cell
into egret_equalizer (tb/egret_slicer_tb.sv) and expects weight 128, decision
(−117, 4843) and power_ok. It passed on the RTL and failed, with weight 0, on
a copy of egret_equalizer.sv without bit 15. The test is outside the bench, so
sign-off's draw keeps the survivor until a case of the model generator drives
such a cell at the ports.
