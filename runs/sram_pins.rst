SRAM address pins and read registers
====================================

The address pins of port 0 carried about 50 ps of slew at the slow corner
against the macros' limit of 40 ps, and were listed as macro pins in the
sign-off configuration. Placement had also taken the read registers of banks 0
and 3 far from their macros. Both are mended in the layout, without an RTL
change.

Address pins
------------

The wrappers drive each pin from an inv_8, and the flow had put a buf_4 in
front of it. At placement the drivers stood 4 to 14 um from their pins, with
0.7 to 1.5 fF of wire on top of the pin's 6.9 fF, and detailed placement and
repair left both cells as placed. The slew came from two causes. The macros'
Liberty measures slew from 10% to 90%, while the cells' Liberty measures it
from 20% to 80%, so the timer reports a driver's edge at these pins 4/3 times
as long as the cell's table gives it, and the limit is 30 ps of cell slew. The
inv_8 rises slowly, and its input edge from the buf_4 was 105 to 110 ps, so it
gave about 38 ps, or 50 ps at the pin.

A clkinv_8 reaches 29 ps into 7.4 fF at the slow corner only from an input
edge near 50 ps, and that edge comes only from another clkinv_8. The layout
therefore makes the wrapper's inverter a clkinv_8 and puts two clkinv_8 and a
buf_4 in front of it, and places the four cells from the pin shapes of the
macro in the database before global placement, fixed and kept from resizing.

.. code-block:: text

   flow: 80 address drivers made sky130_fd_sc_hd__clkinv_8, each behind two sky130_fd_sc_hd__clkinv_8 and a sky130_fd_sc_hd__buf_4
   flow: 80 address drivers with their stages and 288 read registers fixed at their macros, at most 8.74 um from their targets
   flow: address pin slew worst 0.0403 ns at u_core.u_predictor.u_grid_bank3_even.u_ram/addr0[1], 6 pins over 0.040 ns

The placement figure is the flow's estimate. On the routed layout the slew at
all 80 pins was read in one timing session for each corner, with sign-off's
extracted parasitics of that corner and the kit's Liberty of that corner (the
macros' typical view in all three). The worst pins are addr0[0] and addr0[1]
on the channel faces, whose met4 pins add a via stack to the wire. Sign-off's
electrical check then passed at every corner with the address rows removed
from the macro pin list:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 688 s
           note: 80 listed macro pins are held to the SDC's limits in place of their own

The 80 pins still listed are the port-1 pins (addr1). The wrappers tie csb1
high and addr1 low, and in the routed netlist every addr1 pin and every csb1
pin hangs on a conb_1 output, while clk1 stays on core_clk. Port 1 is
deselected and these pins never switch. The timer gives their tie nets up to
0.19 ns of slew, which is why their row stays.

Read registers
--------------

Global placement had pulled the registers that take read data toward the
logic that reads them, up to 1,333 um from bank 0's even macro. Read data
leaves a macro after the falling clock edge, so those wires ran on half a
cycle, with repair buffers, on a macro view that is typical only. Each read
register is now fixed in one of the two rows next to the dout0 pin that it
takes, before global placement, so that the placer builds the enable
multiplexers and the rest of the logic around it. The cost moves to the
register's output, which has a whole cycle.

Before and after
----------------

Before is the layout of the base commit, which the flow rebuilt to the same
final DEF that the last whole sign-off run had judged. After is this branch,
judged by ``signoff run ... --only slack,electrical,clocks``. The address slew
and the read path figures come from the timing sessions described above, which
read the flow's layout mode of the constraints without sign-off's derates, so
their slacks serve only to compare the two layouts. All paths through the
macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - address pin slew, ss_100C_1v60
     - 47.9 to 52.3 ps, 80 pins over 40 ps
     - 37.8 to 39.5 ps, none over
   * - address pin slew, tt_025C_1v80
     - 30.7 to 33.2 ps
     - 23.4 to 24.3 ps
   * - address pin slew, ff_n40C_1v95
     - 23.3 to 25.6 ps
     - 17.6 to 18.2 ps
   * - address pin slew at placement (flow, ss)
     - 0.053 ns worst, 80 pins over
     - 0.0403 ns worst, 6 pins over
   * - farthest read register from its dout0 pin
     - 1,333 um (bank 0 even)
     - 12.8 um
   * - longest read data wire, pin to register input
     - 2,131 um (bank 0 even, with buffers)
     - 26.9 um (bank 1 even)
   * - read data setup slack, ss (dout0 to register)
     - +2.912 ns
     - +4.222 ns
   * - read register output setup slack, ss
     - +6.743 ns
     - +3.037 ns (to scan_out[6])
   * - sign-off setup slack, func, ss
     - +0.475 ns
     - +0.775 ns
   * - sign-off hold slack, func, ff
     - +0.080 ns
     - +0.088 ns
   * - flow after routing, setup ss and hold ff
     - +0.355 ns, +0.076 ns
     - +0.629 ns, +0.095 ns
   * - standard cells and their area after routing
     - 84,549, 849,970 um²
     - 85,217, 872,272 um²
   * - hold buffers in the final netlist
     - 724
     - 1,724

Sign-off's clocks check passed with 122.8 ps of clock-pin slew at tt and a
skew of 0.762 ns. The router left no violation and check_antennas found none.
Equivalence proved the placed netlist equal to the RTL, with scan_en held at 0
and the scan outputs left out, so the swapped and added address stages keep
the function. The floorplan check found no fault, with the die and core
unchanged and 45.07% utilization at the floorplan (45.03% before, as the
address stages are counted there), and the final netlist holds no withdrawn
cell.

Open and unchecked
------------------

The worst address pin is 0.5 ps inside its limit at the slow corner, and no
cell of the list gives more, so any added wire or via at the pins of
addr0[0] and addr0[1] can put them over. The address chains add about
3,600 um² of cells. The rest of the 22,300 um² comes from repair, which
upsized more cells and inserted 1,000 more hold buffers, about half of them
on scan inputs; the cause of the extra hold repair was not traced. Sign-off
ran only its slack, electrical and clocks checks. DRC, LVS, antennas, IR drop
and power were not run on this layout.
