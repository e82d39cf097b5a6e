Release 1.2
===========

The release run was ``make signoff SIGNOFF_ARGS=--release`` on an empty
build/ at commit 0ea6cb2, in a second work tree of the project. That commit
holds the flow, RTL patches, ECO scripts and hand-off views of the record run
(aed1342, runs/record_1_2.rst) and the runs/signoff.csv that the record run
wrote. The run rebuilt release 1.1 and judged it under signoff/egret_cet.toml
with the release bars, then rebuilt release 1.2's ECO on that database and
judged it under signoff/egret_cet_eco.toml with the same bars, with the
project's own checks after each.

.. code-block:: text

   PASS  layout (203 s)
   PASS  handoff (433 s)
   PASS  sign-off (2194 s)
   SIGNOFF PASS egret_cet: 31 passed; not applicable: frozen, levels, faults
   PASS  clock-report (6 s)
   PASS  targets (1 s)
   pass  hold_buffers: 221 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.884 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  withdrawn (1 s)
   PASS  floorplan (21 s)
   PASS  pin-swap (25 s)
   PASS  handoff-check (149 s)
   PASS  views-check (234 s)
   PASS  scan-shift (7 s)
   PASS  xcheck (3 s)
   PASS  eco-layout (143 s)
   PASS  eco-handoff (505 s)
   PASS  eco-sign-off (2396 s)
   SIGNOFF PASS egret_cet_eco: 32 passed; not applicable: levels, faults
   PASS  eco-clock-report (9 s)
   PASS  eco-targets (0 s)
   pass  hold_buffers: 222 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 3.885 ns at the slow corner (at most 4.200), 12 to 19 levels, 1989 tree cells
   PASS  eco-withdrawn (2 s)
   PASS  eco-floorplan (22 s)
   PASS  eco-handoff-check (167 s)
   PASS  eco-views-check (226 s)
   PASS  eco-scan-shift (9 s)
   PASS  eco-xcheck (3 s)
   make signoff: 0 failed

Both configurations ended SIGNOFF PASS with the release bars. For the ECO,
sign-off's rebuilt check (7 of 7) found the abstract and six timing models
committed under handoff/release_1_2 equal to those just built, the record
check (17 of 17) found every main figure within 2% of the record run's, the
goals (11 of 11) were met, and the frozen check passed 9 of 9 items against
release 1.1's final layout as this run rebuilt it. Release 1.1's
configuration passed 31 checks, its record check included.

The figures equal those of the record run (runs/record_1_2.rst, Figures):
setup at ss +0.886 ns, hold at ff +0.095 ns, clock slew 141.9 ps, port skew
0.225 ns, 155 cells added, 70 removed, 0 moved and 430 nets rerouted, 222 hold
buffers and core_clk's mean arrival 3.885 ns at ss for the ECO. Power, the
static drop and paths through the SRAMs rest on the macros' typical-only
views and are estimates.
