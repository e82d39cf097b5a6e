Record run of release 1.1
=========================

The record run was ``make signoff SIGNOFF_ARGS=--record`` on an empty build/
at commit 5e3bbfd, the first whole run of the gated RTL (run record Clock
gating), the clock tree of run record Clock tree, release 1.1, and the hand-off
views with derated clock-to-output arcs and shift-mode models. The hand-off
views committed in 5e3bbfd were written from a build of the same commit just
before, and sign-off's rebuilt check found all seven equal to those that the
run rebuilt. The run renewed runs/signoff.csv.

.. code-block:: text

   PASS  layout (245 s)
   PASS  handoff (626 s)
   FAIL  sign-off (3696 s)
   SIGNOFF FAIL egret_cet (not signed off): 28 passed; failed: crossings; open: goals; not applicable: frozen, levels, faults, record
   PASS  clock-report (8 s)
   PASS  targets (0 s)
   pass  hold_buffers: 157 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 4.075 ns at the slow corner (at most 4.200), 13 to 18 levels, 1027 tree cells
   PASS  withdrawn (2 s)
   PASS  floorplan (28 s)
   PASS  pin-swap (36 s)
   PASS  handoff-check (196 s)
   PASS  views-check (261 s)
   PASS  scan-shift (9 s)
   PASS  xcheck (5 s)
   make signoff: 1 failed

The whole target took about 85 minutes. Its scan-shift step simulated the
placed netlist, because the chains are now ordered again at the clock tree
stage and the step had not yet been given the final netlist. The same
simulation on the final netlist was run by hand after the run
(``make scan-shift SCAN_NETLIST=build/flow/final.v``), and all eight chains
passed (7 × 1,751 core_clk and 701 in_clk flip-flops). make signoff now runs
it on the final netlist. views-check passed all six models (func and shift at
each corner) within its tolerance, and its bad cases failed as they must.

Crossings
---------

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 224 s
           fail unlisted/func: 2158 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_fifo.u_core_reset_to_in.capture (in_clk), core_rst_n (asynchronous) to u_output.write_pointer[4] (core_clk).

The reset synchronizer releases the core's reset through
``scan_mode ? reset_n : stage[1]``. In release 1.0 synthesis mapped that
select to a mux2i. On the gated RTL it mapped it to an a222oi with the
consensus term of the select, ``!((scan_mode & core_rst_n) | (!scan_mode &
stage[1]) | (core_rst_n & stage[1]))``. With scan_mode held at 0 in func, the
output no longer depends on core_rst_n, but core_rst_n still reaches it through
the third term, so the crossings check finds core_rst_n on every reset pin
behind it and on the clock gates whose enable takes the reset (the class
tables open their gate during reset). The fix is an explicit mux cell in the
reset synchronizer wrapper, so that synthesis can't merge the select into
other logic. It was not built in this run. The item stands in signoff/pending.
The excepted endpoints rose from 232 to 4,548, which was not traced. The
false path from the reset ports would reach the same reset pins and gates.

Goals
-----

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail clock_power_mw: 18.09 (at most 13.5)

The standard cells took 38.87 mW (goal 41.2), the cell area was 916,099 um²
(goal 926,322) and setup +1.103 ns (goal +0.5). The clock power missed, since
each of the 1,614 clock gates and copies takes an edge in every cycle. The
same RTL with release 1.0's tree gave 13.31 mW but 3,639 hold buffers and a
mean arrival near 4.7 ns, and a tree with only the ten largest gates split
(parts of 128 registers) gave 12.46 mW with 331 hold buffers and 3,279 tree
cells (run record Clock tree, release 1.1). Neither meets every target, so
the part size is the next attempt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Record run 1.1
   * - setup slack func ss, tt, ff
     - +0.960, +3.870, +4.613 ns
     - +1.103, +3.901, +4.606 ns
   * - hold slack func ss, ff
     - +0.373, +0.092 ns
     - +0.401, +0.080 ns
   * - shift setup ss
     - +8.526 ns
     - +8.265 ns
   * - port skew, clock slew at tt
     - 0.118 ns, 126.1 ps
     - 0.126 ns, 133.6 ps
   * - core_clk mean arrival ss
     - 4.74 ns
     - 4.075 ns
   * - power_mw, standard cells, clock
     - 132.0, 51.5, 18.1 mW
     - 81.8, 38.9, 18.1 mW
   * - sequential, combinational, macro
     - 24.7, 8.7, 80.6 mW
     - 12.8, 8.0, 43.0 mW
   * - static IR drop
     - 0.066%
     - 0.036%
   * - synthesized cells, placed cells, registers
     - 70,902, 91,357 routed, 12,958
     - 68,195, 85,736, 12,958
   * - cell area
     - 926,322 um²
     - 916,099 um²
   * - hold buffers
     - 1,187
     - 157
   * - coverage, mutants
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
   * - DRC, LVS, antennas, router violations
     - clean
     - 0, clean, clean, 0

Power and IR drop rest on the macros' typical-only views and the stated macro
power, and are estimates.
