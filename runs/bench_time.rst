Bench time
==========

Sign-off's bench check adds up the simulator's CPU time of every run and holds
the sum under 40 seconds. At 7b945b7 the eleven runs took 38.6 s with the
machine at a load of 4 to 7, and 38.4 to 42.9 s at a load of 22 to 35, so a
busy machine could fail the check on its own:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 26 s
   figures: bench_cycles_per_cell=7.619
   (report.json) rtl_simulation_s 38.552

Profile
-------

The resets and stagger runs were counted instruction by instruction (callgrind
on the binary that sign-off builds, with its own command line), and the pilots
and workload runs were sampled with perf. Reading a case file took 1.6% of the
workload run, almost all of it in ``$sscanf``. The bench's own processes,
string formatting (only on failure paths) and queues took under 5%, and no run
waits long after its last output. The rest was the evaluation of the design,
about 20,000 instructions in each time step: the triggers of 196 event controls,
170 of them gated clocks, took 25 to 30%, the clock gates' latches another 20%,
and the scheduler's delay queue about 10%. A core cycle took 5.1 time steps.

Two causes lay in the bench:

* The clock half periods (from ``+period_ns``), the reset length, the sink's
  hold, the source's gap and the watchdog were delays computed at run time.
  With any such delay Verilator 5.046 schedules for zero delays, which put the
  pre-update of every clocked register into 438 functions of the active region,
  each tested on every pass. A build whose delays were all constants had none.
* The falling edges of both clocks and the source's drive 1 ns after an in_clk
  edge each took a time step of their own, and every time step evaluates the
  whole design.

Fix
---

Every delay in the bench is now a constant. The core period is fixed at build
time and ``+period_ns`` must match it, gaps and holds count clock edges, and
the watchdog counts microseconds (6ba4d5e). Both clocks then fell 1 ns after
they rose, and core_clk's falling edge shares the time step of the sink's drive
and of the SRAM models' output hold (8a26fc5). in_clk now rises every
13.672 ns as before and falls with core_clk, and
the source drives at that edge, except after the last word of a segment, where
the next reset's phase is counted from the old drive time (92ccc70). Every run
prints the same lines as before, including the sign-off probe's clock and
reset counts, so the block sees the same inputs at every rising edge.

.. list-table:: Instructions (callgrind), sign-off's build
   :header-rows: 1

   * - Bench
     - resets run
     - stagger run
     - Time steps a core cycle (stagger)
   * - 7b945b7
     - 3,343 M
     - 1,292 M
     - 5.1
   * - constant delays
     - 2,855 M
     - 1,103 M
     - 5.1
   * - both clocks high 1 ns
     - 2,480 M
     - 958 M
     - 3.9
   * - in_clk falls with core_clk
     - 2,248 M
     - 868 M
     - 3.0

Sign-off's bench check (``signoff run signoff/egret_cet.toml --only
lock,design,bench``, the old bench from an export of 7b945b7 with ``--only
design,bench``) was run on both benches one after the other, three times, with
the other engineers' flow, sign-off and mutant runs on the machine:

.. list-table:: rtl_simulation_s
   :header-rows: 1

   * - Pair
     - Load (1 min)
     - 7b945b7
     - After
     - Change
   * - first
     - 34 to 38
     - 42.9 s
     - 31.0 s (at 8a26fc5)
     - −28%
   * - second
     - 28 to 29
     - 38.4 s
     - 30.1 s (at 8a26fc5)
     - −22%
   * - third
     - 21 to 23
     - 40.6 s
     - 26.0 s (at 92ccc70)
     - −36%

.. list-table:: CPU seconds of each run, third pair
   :header-rows: 1

   * - Run
     - 7b945b7
     - 92ccc70
   * - test=frames,gaps=10
     - 6.49
     - 4.09
   * - test=pilots,sink=random,seed=3
     - 8.05
     - 4.50
   * - test=backtoback,sink=random,seed=5
     - 2.25
     - 1.21
   * - test=config,gaps=30,sink=random,seed=7
     - 3.87
     - 2.57
   * - test=restart,phase=6
     - 3.48
     - 2.13
   * - test=input_reset,fill_at_cut,phase=3
     - 2.60
     - 1.68
   * - test=resets
     - 1.11
     - 0.63
   * - test=stagger,stagger,phase=5,ready_within=16
     - 0.45
     - 0.28
   * - test=random_start,random_start,seed=11,verilator+rand+reset+2
     - 0.69
     - 0.51
   * - test=doppler
     - 3.47
     - 2.06
   * - test=workload,sink=workload
     - 8.18
     - 6.35
   * - all runs
     - 40.64
     - 26.00

All runs passed in both benches, and the workload figure stayed at 7.619
cycles per cell.

Twelve runs
-----------

The two pilots-only cases (44,750 input words, a third more than the eleven
runs before) share a twelfth run, since sign-off allows twelve. The bench also
reads case lines field by field now, which takes a third of the time of
``$sscanf`` (0.04 s in place of 0.13 s for the workload case, 8857d9c). With the
RTL and cases of 10df2fc, sign-off's bench check passed all twelve runs:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 42 s
   figures: bench_cycles_per_cell=7.619
   (report.json) rtl_simulation_s 36.027

.. list-table:: CPU seconds of each run at 10df2fc, load 23 to 29
   :header-rows: 1

   * - Run
     - Seconds
   * - test=frames,gaps=10
     - 3.87
   * - test=pilots,sink=random,seed=3
     - 4.41
   * - test=backtoback,sink=random,seed=5
     - 1.27
   * - test=config,gaps=30,sink=random,seed=7
     - 3.01
   * - test=restart,phase=6
     - 2.20
   * - test=input_reset,fill_at_cut,phase=3
     - 1.80
   * - test=resets
     - 0.74
   * - test=stagger,stagger,phase=5,ready_within=16
     - 0.21
   * - test=random_start,random_start,seed=11,verilator+rand+reset+2
     - 0.55
   * - test=doppler
     - 2.46
   * - test=workload,sink=workload
     - 7.06
   * - test=pilots_tracking,then=sparse_acquisition
     - 8.44
   * - all runs
     - 36.03

An earlier run of the same twelve at 4074800, before the RTL's change to held
lattice points, gave 30.0 s at a load of 20. The margin is 4 to 10 s of 40,
which a heavier load can take. At 10df2fc ``make bench`` (the kit's SRAM
models, 46.9 s of wall time for the twelve runs), ``make bench-four-state``
(55.3 s on four threads) and ``make xcheck`` passed as well.

The eight grid macros clock their unused port 1 in every cycle, and the SRAM
model wakes two processes for it each time. An RTL copy with that clock tied
low took 7.7% fewer instructions on the resets run (2,070 M in place of
2,242 M). The bench cannot change this.

Open
----

The machine's load stayed between 20 and 38 while these runs were made, so no
run on a quiet machine was made. The old bench took 38.6 s at a load of 4 to 7
and 40.6 s at 22, so the CPU time depends little on the load. For the eleven
runs the instruction counts fall by a third, which would leave about 25 s on a
quiet machine, well above the 15 s aimed at, and the twelve runs need about
30 s. What remains is the design's own evaluation. In the stagger run the
scheduler's coroutines and delay queue take 26% (55 coroutine resumptions a
core cycle, nearly all in the SRAM models), the triggers 24% and the clock
gates' latches 22%, and the resets run at 10df2fc shows the same shares.

An in_clk that fell in a process woken by core_clk's edge (instead of in the
core clock's own process) lost its falling edge in Verilator: an ``always
@(in_clk)`` never saw it, and every run failed. That form was dropped.
