Egret-CET cell list
===================

Egret-CET is built from sky130_fd_sc_hd alone, less the cells that are not
yield-qualified for this product. The withdrawn cells stay out of every step
that chooses or adds cells: synthesis, placement repair, clock tree, hold
repair and ECO. The list is not kept by hand. scripts/cell_list.py builds it
from the installed Liberty files each time the flow runs, so that it follows
the library that is actually installed.

Withdrawn families
------------------

.. list-table::
   :header-rows: 1

   * - Family
     - Cells
     - Reason
   * - four-input NAND, NOR, AND and OR
     - nand4, nand4b, nand4bb, nor4, nor4b, nor4bb, and4, and4b, and4bb,
       or4, or4b, or4bb, all drives
     - not yield-qualified for this product
   * - a41 and o41
     - a41o, a41oi, o41a, o41ai, all drives
     - not yield-qualified for this product
   * - a2111 and o2111
     - a2111o, a2111oi, o2111a, o2111ai, all drives
     - not yield-qualified for this product
   * - buffers above drive 8
     - buf_12, buf_16, bufbuf_16, clkbuf_16, lpflow_clkbufkapwr_16
     - not yield-qualified for this product
   * - inverters above drive 8
     - inv_12, inv_16, bufinv_16, clkinv_16, lpflow_clkinvkapwr_16
     - not yield-qualified for this product
   * - latches
     - dlxtp, dlxtn, dlxbp, dlxbn, dlrtp, dlrtn, dlrbp, dlrbn,
       lpflow_inputisolatch, all drives
     - not yield-qualified for this product; the integrated clock gates
       dlclkp and sdlclkp stay in use

Three more groups are withdrawn because the flow cannot use them, whatever
their yield:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Reason
   * - probe cells
     - probe_p_8, probec_p_8
     - they carry shapes on every metal layer, met5 included, which this block
       reserves for its supplies
   * - power-management cells
     - every lpflow cell (isolation, level shifters, keep-alive buffers and
       decaps, bleeder)
     - they serve a second supply or an isolated domain, and the block has one
       supply
   * - spare-cell block
     - macro_sparecell
     - a group of spare gates for metal fixes, which Liberty describes only as
       a tie-low

With the installed library this gives 123 cells. Buffers, inverters and clock
buffers of drive 8 and below stay in use, among them clkinv_8 and inv_8, which
drive the SRAM address pins, and the delay buffers (dlygate, dlymetal,
clkdlybuf4s), which Liberty does not describe as latches.

How the list is built
---------------------

The script reads every sky130_fd_sc_hd Liberty file under
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib and classifies the cells of the
ss_100C_1v60 corner:

* the four-input and wide AND-OR families by their base names;
* buffers and inverters by function: one input, one output, and an output
  function equal to the input or its complement, with the drive taken from
  the name's suffix;
* latches by a latch group in Liberty, with cells marked as integrated clock
  gates kept;
* the unusable groups by their base names.

Every other corner must give the same list, or the script stops. It writes
build/cells/withdrawn.txt (cell, family and reason), build/cells/dont_use.txt
for synthesis and build/cells/dont_use.tcl, a Tcl list that every layout stage
passes to set_dont_use when it reads the constraints (read_constraints in
flow/common.tcl). The clock tree, hold repair and ECO stages read their
constraints the same way, so they see the same bar. Hold repair withholds the
buffers and clock buffers as well while it runs, so that it inserts delay
cells alone, and then sets the list again.

scripts/check_withdrawn.py lists every instance of a withdrawn cell in
Verilog netlists or DEFs, and exits with 1 when it finds one and with 2 when a
netlist or the list cannot be read. ``make check-withdrawn`` runs it on the
synthesized netlist and on the placed DEF, ``make signoff`` on the final
netlist and on both hand-off netlists, and ``make test-checks`` shows it
failing on tests/cases/withdrawn_cells.v.
