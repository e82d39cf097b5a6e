RTL change after freeze
=======================

Two changes entered the RTL after the freeze at c2dd295, each with its reason
in Egret-CET design review: pilots-only operation of the time predictor and
interpolator (S2 and T1 to T10), and the averaged Doppler class of the
estimator (L1). The outline stayed frozen. The cell count below comes from
``make synth-units`` at commit 99fc3de (TAPS = 12, slow corner, hierarchy
kept for counting), beside the first synthesis of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Frozen RTL (cells)
     - After the change (cells)
     - Flip-flops after
   * - cell front end (FIFO and front end)
     - 2,946
     - 3,011
     - 1,235
   * - equalizer and slicer
     - 11,778
     - 11,747
     - 1,187
   * - virtual-pilot former
     - 4,446
     - 4,490
     - 312
   * - time predictor and grid interface
     - 6,737
     - 10,255
     - 1,803
   * - frequency interpolator (12 taps)
     - 31,646
     - 31,820
     - 4,268
   * - Doppler and delay-spread estimator
     - 5,442
     - 6,075
     - 813
   * - configuration, status and output
     - 6,738
     - 6,713
     - 2,710
   * - reset synchronizers and top level
     -
     - 40
     - 4
   * - total
     - 70,532
     - 74,935
     - 12,958

The flat netlist has 70,911 cells (66,206 at freeze), of which 12,958 are
registers, and synthesis estimates the clock met with 0.06 ns to spare. The
time predictor carries most of the growth: the lattice points' held values,
the cubic interpolation of the points between them and its multiplier pair,
and the delayed writes. The estimator adds the 37-bit and 36-bit averages.

On the frozen outline (die 1,906.70 × 3,794.40 um) the same flow gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (second whole run)
     - After the change
   * - utilization at the floorplan (scripts/check_floorplan.py)
     - 45.03%
     - 45.74%
   * - global placement overflow
     - 0.0998
     - 0.0991
   * - standard cells after routing
     - 84,549
     - 90,522
   * - func setup slack, ss (sign-off, --only slack)
     - +0.475 ns
     - +0.532 ns
   * - hold slack, ff (sign-off)
     - +0.080 ns
     - +0.079 ns
   * - shift setup slack, ss (sign-off)
     - +8.295 ns
     - +8.495 ns

The figures after the change are those of sign-off's slack, electrical and
clocks checks (``--only``, all passed) on the layout that the flow built at
commit 99fc3de, which also holds the SRAM address chains and the read
registers at their pins (run record SRAM address pins and read registers).
Some 3,600 um² of the growth in instance area is those address chains, the
rest the RTL. The utilization at the floorplan is now 0.74 points above the
45% that sized the outline, and check_floorplan holds the die to the frozen
one instead. A whole run on this RTL is recorded in runs/runs.csv.
