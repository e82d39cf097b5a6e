Bench time
==========

Sign-off's bench check adds up the simulator's CPU time of every run and holds
the sum under 40 seconds; above that it only notes that the gate-level and
mutant checks slow down. At 7b945b7 the eleven runs took 38.6 s with the
machine at a load of 4 to 7, and 38.4 to 42.9 s at a load of 22 to 35:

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
* The falling edge of in_clk and the source's drive 1 ns after an in_clk edge
  each took a time step of their own, and every time step evaluates the whole
  design.

Fix
---

Every delay in the bench is now a constant. The core period is fixed at build
time and ``+period_ns`` must match it, gaps and holds count clock edges, and
the watchdog counts microseconds (6ba4d5e). in_clk rises every 13.672 ns as
before and falls 1 ns after the next rising edge of core_clk, in the time step
of the sink's drive and of the SRAM models' output hold, and the source drives
there, except after the last word of a segment, where the next reset's phase is
counted from the old drive time (92ccc70, 12be311). Case lines are read field
by field in a third of the time of ``$sscanf`` (8857d9c). Every run prints the
same lines as before, including the sign-off probe's clock and reset counts, so
the block sees the same inputs at every rising edge.

For a while core_clk was also high for 1 ns only (8a26fc5), which merged its
falling edge into the same time step and left 3.0 steps a core cycle. Sign-off's
mutant check then failed with no mutant on: its netlist of the block, built
from the RTL and simulated with the same bench, gave wrong data from the first
data cell of every run, while the RTL passed. A high phase of 2 ns passed, so
the failure comes from the falling edge sharing the time step of the SRAM
models' output hold; its mechanism in the netlist was not found. core_clk has
its half period again (12be311), and the mutant check's runs with no mutant on
pass all twelve runs.

.. list-table:: Instructions of the resets run (callgrind), RTL of 12be311
   :header-rows: 1

   * - Bench
     - Instructions
     - Time steps a core cycle
   * - 7b945b7
     - 3,373 M
     - 5.1
   * - constant delays (6ba4d5e)
     - 2,871 M
     - 5.1
   * - in_clk falls with core_clk (12be311)
     - 2,582 M
     - 4.0

Sign-off's bench check was run on an export with the old bench and the eleven
runs of 7b945b7 (``--only design,bench``), on one with the new bench and the
same eleven runs, and on the checkout with twelve runs (``--only
lock,design,bench``), one after the other, with the RTL and cases of f5c0393
(held lattice points and the Doppler average included) at a load of 5.5 to 11,
the quietest seen in the session:

.. list-table:: CPU seconds of each run, f5c0393
   :header-rows: 1

   * - Run
     - Old bench
     - New bench
     - Checkout
   * - test=frames,gaps=10
     - 6.61
     - 5.34
     - 5.33
   * - test=pilots,sink=random,seed=3
     - 8.03
     - 6.40
     - 6.33
   * - test=backtoback,sink=random,seed=5
     - 2.49
     - 1.86
     - 1.88
   * - test=config,gaps=30,sink=random,seed=7
     - 4.07
     - 3.04
     - 2.12
   * - test=restart,phase=6
     - 3.77
     - 2.69
     - 2.67
   * - test=input_reset,fill_at_cut,phase=3
     - 2.86
     - 2.21
     - 2.10
   * - test=resets
     - 0.94
     - 0.88
     - 0.86
   * - test=stagger,stagger,phase=5,ready_within=16
     - 0.46
     - 0.36
     - 0.33
   * - test=random_start,random_start,seed=11,verilator+rand+reset+2
     - 0.89
     - 0.62
     - 0.62
   * - test=doppler
     - 2.98
     - 2.19
     - 2.80
   * - test=workload,sink=workload
     - 10.43
     - 6.01
     - 7.69
   * - test=pilots_tracking,then=sparse_acquisition
     -
     -
     - 9.08
   * - all runs
     - 43.52
     - 31.61
     - 41.81

.. code-block:: text

   PASS  bench        16 of 16 items passed, 30 s
   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The same three at 12be311 and a load of 15 to 16 gave 39.1 s, 29.7 s and
42.0 s.
The same run varies by up to a third between one sign-off run and the next on
this machine (config 3.04 s and 2.12 s above), so single figures are rough.
All runs passed in every bench, and the workload figure stayed at 7.619 cycles
per cell. At 974102a, with the bench of 12be311, ``make bench`` (the kit's SRAM
models, 53.9 s of wall time), ``make bench-four-state`` (65.4 s on four
threads) and ``make xcheck`` passed, and sign-off's mutant check at 12be311 ran
all twelve runs with no mutant on. Sign-off's gate-level check was not run. The
final bench, built the way that check builds it on the synthesized netlist of
an earlier whole sign-off run, passed the resets run (all ones) and the stagger
run (random start); no other run was tried on a netlist.

Twelve runs
-----------

The two pilots-only cases (44,750 input words, a third more than the eleven
runs before) share a twelfth run, since sign-off allows twelve. That run takes
about 9 to 11 s, so the new bench's saving of a quarter is spent again, and the
sum stands at 41.8 to 42.0 s, just over the 40 s.

Open
----

The quietest runs, at a load of 5.5 to 11 with sign-off's own four runs at a
time, give the new bench 31.6 s for the eleven runs and 41.8 s for the twelve,
so the 15 s aimed at is far from reach. The RTL itself has grown slower to
simulate: the old bench took 38.6 s on the RTL of 7b945b7 and 43.5 s on that
of f5c0393 at similar loads. What remains is the design's own evaluation. In the
resets run at 12be311 the scheduler's coroutines and delay queue take about a
quarter (55 coroutine resumptions a core cycle, nearly all in the SRAM models),
the triggers a quarter and the clock gates' latches a fifth. Two changes outside
the bench would shorten every run:

* The eight grid macros clock their unused port 1 in every cycle, and the SRAM
  model wakes two processes for it each time. An RTL copy with that clock tied
  low took 7.7% fewer instructions on the resets run (2,070 M in place of
  2,242 M, with the bench of 92ccc70).
* Each pilots-only case spends most of its words on the P2 symbols that every
  frame starts with (13,640 of pilots_tracking's 21,669).

Sign-off's mutant check at 12be311 caught 25 of 30 in its first group, below
the 85% bar (83.3%), and 18 of 20 in the control group (90%). The new survivor,
``read_third != 2'd2`` stuck at 0 in the time predictor's lattice read, changed
only PP1 pilots-only symbols with n ≥ 1, which no case had. At d6361f3, after a
PP1 data symbol on pilots alone joined the pilots case (c188412), the check
passed: 28 of 30 (93.3%) and 18 of 20 (90%), that mutant caught by
``+test=pilots``.

An in_clk that fell in a process woken by core_clk's edge (instead of in the
core clock's own process) lost its falling edge in Verilator: an ``always
@(in_clk)`` never saw it, and every run failed. That form was dropped.
