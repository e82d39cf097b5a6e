Release 1.6 record runs
=======================

First record run
----------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` on an empty build of commit
5bc5797 took 66 minutes. Sign-off passed, and every project check but one:

::

   SIGNOFF PASS egret_cet: 29 passed; not applicable: lock, frozen, levels, faults, record
   pass  hold_buffers: 275 hold buffers in the final netlist (at most 300)
   FAIL  clock_arrival: core_clk mean arrival 4.491 ns at the slow corner (at most 4.200), 13 to 19 levels, 1980 tree cells
   make signoff: 1 failed

The tree of release 1.1 had reached 3.884 ns with the same settings. The
worst paths of the new tree showed why: a clock buffer (clkbuf_8) sits at
the root, at a level buffer of the trunk and at the root of every gated
subtree (243 of them), and each costs 0.39 to 0.42 ns at ss against 0.14 to
0.36 ns for a clock inverter of drive 8:

::

   0.420    0.459 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_8)
   0.393    1.530 ^ clkbuf_3_0_0_core_clk/X (sky130_fd_sc_hd__clkbuf_8)
   0.517    3.957 v clkbuf_12_2__f_core_clk/Y (sky130_fd_sc_hd__clkinv_8)

Three attempts followed, each laid out to routing and judged by the clock
report on the router's parasitics (an estimate about 7% below sign-off's),
and the two promising ones by sign-off's slack, clocks and electrical checks.

==========================  ============  ===========  ==============  ==========
Attempt                     arrival,      arrival,     clock-pin slew  setup, ss
                            estimate      sign-off     at tt
==========================  ============  ===========  ==============  ==========
clusters of 32 (as built)   4.175 ns      4.491 ns     within 150 ps   +1.143 ns
clusters of 48              3.804 ns      not run      200.3 ps, 444   +1.108 ns
                                                       pins over
clusters of 64              4.109 ns      not run      not run         not run
clkinv_8 as root buffer     3.716 ns      4.024 ns     within 150 ps   +0.672 ns
==========================  ============  ===========  ==============  ==========

Wider clusters take a level off the tree but load each leaf with more
registers, which the clock-pin slew limit does not allow. With clkinv_8 as
the root buffer the tree keeps its clusters, loses the slow buffer stages, and
has 11 to 17 levels and 1,908 cells. Its setup slack at ss falls to +0.672 ns,
still over the goal of 0.5 ns, and hold stays at +0.104 ns.

Second record run
-----------------

With clkinv_8 as the root buffer (commit d8b40e4, empty build) the arrival
target was met, but sign-off failed on one goal. The project checks whose
results were kept passed (targets, withdrawn cells, floorplan, standing nets,
pin order); the run was stopped after its hand-off check, whose result was
lost, before the views, scan and later checks, once the goal had decided the
choice:

::

   pass  clock_arrival: core_clk mean arrival 4.024 ns at the slow corner (at most 4.200), 11 to 17 levels, 1908 tree cells
   fail cell_area_um2: 9.2915e+05 (at most 9.2632e+05)
   SIGNOFF FAIL egret_cet (not signed off): 28 passed; failed: goals

The new skew left more paths under the layout's setup margin of 0.5 ns, and
timing repair sized and buffered them:

=========================  ==============  ==============
Figure                     clkbuf_8 root   clkinv_8 root
                           (5bc5797)       (d8b40e4)
=========================  ==============  ==============
cell_area_um2              919,060         929,155
power_mw (estimate)        74.749          76.818
standard cells, clocks     31.77, 10.95    33.84, 12.92
setup slack at ss          +1.143 ns       +0.672 ns
hold slack at ff           +0.101 ns       +0.104 ns
hold buffers               275             243
core_clk mean arrival, ss  4.491 ns        4.024 ns
=========================  ==============  ==============

The area and power goals are sign-off's, and both carry release 1.1's
recovery of area and power, which the arrival target served too. The root
buffer went back to clkbuf_8, so the layout is again the one of the first
record run, and the arrival target stands in signoff/pending after three
attempts: wider clusters (slew), still wider clusters (no gain), and an
inverter root (area and power).

Figures of the first record run, for comparison with the second below:
setup at ss +1.143 ns in func and atspeed, +8.322 ns in shift and capture;
hold +0.101 ns at ff and +0.432 ns at ss in every mode; port skew 0.3009 ns
and clock slew 141.5 ps over every mode and corner; power 74.749 mW at tt on
the workload, of which 31.768 mW in the standard cells and 10.951 mW in the
clocks (estimates, since the SRAMs' views are typical only); static drop
0.036% (0.647 mV); cell area 919,060 um2.

Third record run
----------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` on an empty build of commit
8fc7f7d, with clkbuf_8 as the root buffer again and clock_arrival in
signoff/pending, took about 80 minutes on a machine that also ran CI. It
rebuilt the layout and hand-off views of the first record run, and its
figures equal that run's:

::

   SIGNOFF PASS egret_cet: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: bench_cycles_per_cell=7.617 synth_cells=68457 die_area_um2=7.2348e+06 cell_area_um2=9.1906e+05 power_mw=74.749 setup_slack_ns=1.1431 hold_slack_ns=0.10145 cell_power_mw=31.768
   pass  hold_buffers: 275 hold buffers in the final netlist (at most 300)
   open  clock_arrival: core_clk mean arrival 4.491 ns at the slow corner (at most 4.200), 13 to 19 levels, 1980 tree cells

Setup slack at ss is +1.143 ns in func and atspeed and +8.322 ns in shift
and capture, hold slack +0.101 ns at ff in every mode, port skew 0.3009 ns
and clock slew 141.5 ps over every mode and corner. Power is 74.749 mW at tt
on the workload (31.768 mW in the standard cells, 10.951 mW in the clocks,
42.981 mW in the macros) and the static drop 0.036%, both estimates.
