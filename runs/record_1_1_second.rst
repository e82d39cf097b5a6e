Second record run of release 1.1
================================

The second record run was ``make signoff SIGNOFF_ARGS=--record`` on an empty
build/ at commit 0bfa658. Against the first (runs/record_1_1.rst) it has the
reset bypass as a mux2 cell in the reset synchronizer, clock gates copied in
parts of 64 registers, hold repair with delay cells alone, setup repair aimed
at 0.5 ns (run record Clock tree, release 1.1) and timing models written with
a gate's inputs on one signal taken one by one (run record Hand-off views).
The hand-off views committed in 0bfa658 were written from a build of the same
flow just before, and sign-off's rebuilt check found all seven equal to those
that the run rebuilt. The run renewed runs/signoff.csv.

.. code-block:: text

   PASS  layout (154 s)
   PASS  handoff (458 s)
   PASS  sign-off (2197 s)
   SIGNOFF PASS egret_cet: 30 passed; not applicable: frozen, levels, faults, record
   PASS  clock-report (6 s)
   PASS  targets (1 s)
   pass  hold_buffers: 255 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 4.097 ns at the slow corner (at most 4.200), 13 to 17 levels, 3183 tree cells
   PASS  withdrawn (1 s)
   PASS  floorplan (20 s)
   PASS  pin-swap (23 s)
   PASS  handoff-check (136 s)
   PASS  views-check (207 s)
   PASS  scan-shift (8 s)
   PASS  xcheck (3 s)
   make signoff: 0 failed

The whole target took about 55 minutes on an otherwise idle machine. Every
goal of signoff/egret_cet.toml passed (7 of 7), crossings passed 8 of 8, and
signoff/pending is empty. The excepted endpoints fell from 4,548 to 234
(232 in release 1.0), which points to the consensus term of the first record
run's reset bypass as the cause of that rise. The bench's runs took 29 s in sign-off
(rtl_simulation_s 32.6 s), and sign-off made no note of the bench time.

Clock tree
----------

core_clk reaches its 12,257 registers through 13 to 17 levels (15 to 18 in
release 1.0), with a mean arrival of 4.097 ns at ss. It has 3,183 buffers and
inverters and 297 clock gates and copies, against 3,188 and 150 in release
1.0, so the levels fell but the cells did not. Each gate copy drives up to 64
registers and the builder gives each its own small subtree. The parts of eight
registers of the first record run had 1,027 inverters and 1,614 gates, fewer
cells but 18.1 mW of clock power, and the clock power (12.09 mW) is what the
target is about, so the part size of 64 stands.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First record run 1.1 (5e3bbfd)
     - Second record run 1.1 (0bfa658)
   * - setup slack func ss, tt, ff
     - +0.960, +3.870, +4.613 ns
     - +1.103, +3.901, +4.606 ns
     - +1.383, +3.765, +4.482 ns
   * - hold slack func ss, ff
     - +0.373, +0.092 ns
     - +0.401, +0.080 ns
     - +0.389, +0.088 ns
   * - shift setup ss
     - +8.526 ns
     - +8.265 ns
     - +8.588 ns
   * - port skew, clock slew at tt
     - 0.118 ns, 126.1 ps
     - 0.126 ns, 133.6 ps
     - 0.186 ns, 113.7 ps
   * - core_clk mean arrival ss
     - 4.74 ns
     - 4.075 ns
     - 4.097 ns
   * - power_mw, standard cells, clock
     - 132.0, 51.5, 18.1 mW
     - 81.8, 38.9, 18.1 mW
     - 76.0, 33.0, 12.1 mW
   * - sequential, combinational, macro
     - 24.7, 8.7, 80.6 mW
     - 12.8, 8.0, 43.0 mW
     - 12.8, 8.1, 43.0 mW
   * - static IR drop
     - 0.066%
     - 0.036%
     - 0.036%
   * - synthesized cells, placed cells, registers
     - 70,902, 91,357 routed, 12,958
     - 68,195, 85,736, 12,958
     - 68,762, 89,094, 12,958
   * - cell area
     - 926,322 um²
     - 916,099 um²
     - 918,461 um²
   * - hold buffers
     - 1,187
     - 157
     - 255
   * - coverage, mutants
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
     - 99.6% lines, 99.7% branches; 28 of 30, 18 of 20
   * - DRC, LVS, antennas, router violations
     - clean
     - 0, clean, clean, 0
     - 0, clean, clean, 0

Power and IR drop rest on the macros' typical-only views and the stated macro
power, and paths through the SRAMs on their typical-only timing views, so
those figures are estimates. The four mutant survivors that sign-off noted
(bit 8 of grid bank 2's address, a constant bit in the predictor's
select_next, the interpolator's early_in_band and the estimator's
doppler_used) are of the kinds that runs/mutants.rst discusses. They were not
proved again for this run.
