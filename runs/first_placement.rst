First placement
===============

The first floorplan and placement of the full netlist (TAPS = 12, scan
swapped and stitched) on the designed floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 1,886 × 3,773 um, 2:1 with the long edge west
   * - utilization at the floorplan
     - 45.03%
   * - utilization after placement and repair
     - 47.3%
   * - global placement overflow
     - 0.0998
   * - setup WNS, TNS (ss_100C_1v60, ideal clocks)
     - +0.090 ns, 0
   * - hold WNS (ss_100C_1v60)
     - +0.378 ns
   * - SRAM address pin slew
     - 0.049 to 0.052 ns at all 80 pins

The macro column fits the core with 175 um to spare, so the channels widen
from 55 to 80 um. The worst setup path ends in the interpolator's tap pair
registers, within the 5% of the period that the plan allows at placement.

The drive-8 inverter at each SRAM address pin gave 80 to 90 ps at first,
because its own input edge was slow. A buffer placed beside each inverter
brought the pins to about 50 ps, still above the macros' 40 ps limit, which
lies at the last point of their Liberty tables. These pins are listed as macro
pins in the sign-off configuration and held to the constraints' limit.

Equivalence checking proved the placed netlist equal to the RTL with scan_en held at 0 and
the scan outputs removed. The early sign-off run passed its constraint, tap
and exception checks once the shift-mode port budgets were listed.

Not run at this stage: clock trees, routing, IR drop, hold at the fast corner.
