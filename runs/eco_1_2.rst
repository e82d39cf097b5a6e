Release 1.2 ECO
===============

Release 1.2 adds FIXED, bit 8 of DEFAULT_CLASS, as a functional ECO on the
release 1.1 layout (Egret-CET interface, section Fixed classes). make rebuilds
the 1.1 database from the unchanged stages, synthesizes the patched RTL with
the released script, and runs three steps on the 1.1 final database: the
netlist script (scripts/eco_netlist.py), the edit stage (13_eco_edit) and the
route stage (14_eco_route). The runs below were made in the project's own
build at commits 66d74c8 to aed1342, with sign-off's checks run one group at a
time. The whole run of both configurations is recorded in
runs/record_1_2.rst.

Netlist
-------

The patched netlist has 68,912 cells against 68,762. The script pairs
registers, ports and macro pins by name and matches the gates into the routed
1.1 netlist by structure, then by simulated signature, each signature match
proved by decision diagrams before it is used. Of the 15,692 endpoints, 92 on
89 registers changed and 9 belong to the 6 new flops.

.. list-table::
   :header-rows: 1

   * - Changed endpoints
     - Count
   * - u_config.time_next (time coefficients, behind the class select)
     - 48
   * - u_config.read_stage (register reads, behind the same select)
     - 16
   * - u_core.u_estimator.report_data (next classes of the symbol report)
     - 8
   * - doppler_class_next, delay_class_next, doppler_reported, delay_reported
     - 16
   * - coefficient macro address addr0[4] to addr0[7]
     - 4

The changed nets are driven anew at 30 places (substitutions), behind which
the unchanged multiplexers keep their cells, and 21 cones are copied for the
new flops, the report's next classes and the macro's four address bits. The
script adds 132 cells (31 nand2_1, 14 a22o_1, 13 inv_1 the most) and sweeps 70
that then drive nothing (17 a221o_1, 9 buf_2, 8 a21oi_1 the most). 116 of 120
signature matches were proved equal and 4 were found different and not used.

The first version of the script copied every gate behind a changed net. It
added 759 cells and removed 1,034, because the time-class select feeds the
class multiplexers of 48 time-coefficient registers and of the register reads
(design review F3). Driving the changed nets anew in place of copying their
fan-out brought this to 132 and 70.

New flops
---------

Each new flop takes the clock leaf, the scan enable and the chain place of its
nearest sibling (the register that shares its clock in the RTL, of its own
module), from build/eco/flow/eco_flops.txt:

.. list-table::
   :header-rows: 1

   * - Flop
     - Sibling and chain predecessor
     - Clock leaf
     - Distance
   * - u_config.written_default_class[8]
     - u_config.written_mode[2]
     - clknet_leaf_1__000648_ (written bank's gate)
     - 4.1 um
   * - u_config.active_default_class[8]
     - u_config.active_default_class[3]
     - clknet_leaf_0__000670_ (active bank's gate)
     - 5.5 um
   * - u_core.u_estimator.selection_fixed
     - u_core.u_estimator.read_index[3]
     - clknet_leaf_342_core_clk (free clock)
     - 5.4 um
   * - u_front.first_stage_entry[113]
     - u_front.first_stage_entry[4]
     - clknet_leaf_0__000646_
     - 8.2 um
   * - u_front.second_stage_entry[113]
     - u_front.second_stage_entry[1]
     - clknet_leaf_0__000644_
     - 5.4 um
   * - u_front.entry[113]
     - u_front.entry[7]
     - clknet_leaf_0__000642_
     - 5.4 um

In a first run selection_fixed, whose siblings on the free clock span the
block, was placed beside the core reset synchronizer. Siblings of the flop's
own module now come first.

Placement and repair
--------------------

The first edit stage placed each new gate once, at the mean of its placed
neighbours, in the order in which they were reached. Gates between regions
then sat halfway along nets of up to 2 mm, setup at the global route was
−22.1 ns before repair, and repair added 239 buffers for slew and load and
169 for setup, over the goal of 200 added cells on its own. With 40 rounds of
the same mean over every net, each net weighted once, the new gates settled
where their wires are shortest:

.. list-table::
   :header-rows: 1

   * - Route stage, slow corner setup
     - Single pass
     - 40 rounds
   * - global route, before repair
     - −22.097 ns
     - +0.185 ns
   * - buffers for slew and load
     - 239 in 211 nets
     - 13 in 13 nets
   * - buffers for setup
     - 169
     - 7
   * - hold buffers
     - 1
     - 1
   * - routed, the flow's extraction
     - +0.399 ns
     - +0.728 ns (1.1: +0.728 ns)

Legalization moved a new cell by at most 9.2 um. Every standing cell stayed
LOCKED through each legalization and antenna repair.

Equivalence
-----------

Sign-off's equiv check first failed on four pins of the coefficient macro:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 200 s
           fail macros: 4 of 529 macro inputs differ from the synthesised netlist:
           u_config.u_coef_ram.u_ram/addr0[4], ... addr0[5], addr0[6], addr0[7]

A copied gate of the address cone, eco_061715_, had its input B1 on a net of
the restart load (restart_busy and not restart_count[4]) in place of the
coefficient load's select. The script had proved its chosen net, but listed
beside it, as nets that the layout stage may take when nearer, every net of
the same signature, and the restart net shares the signature because the
random patterns never reach a coefficient load. The alternatives are now the
nets of the chosen net's own buffer tree only, and the check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 64 s
           note: compared only with scan_en = 0, scan_mode = 0

The flow's own equivalence checker (tools/README.rst) was also run on the
script's edited netlist, outside make. Against the patched synthesized
netlist, with cloned gates allowed, it proved them equivalent in 3,202 s.
Against the patched RTL, in the job that make equivalence runs on the placed
netlist, it stayed undecided, as it does for the release 1.1 routed netlist
against the 1.1 RTL, so that job cannot judge a routed netlist. Sign-off's
equiv and rtl checks of the whole run judge the routed ECO netlist
(runs/record_1_2.rst).

The script's small cases (make eco-netlist-test) now hold that fault: in
tests/cases/eco_netlist/rare_*.v a new gate needs b OR the AND of 20 inputs,
which the routed netlist builds with other gates, so that it matches only by
a proved signature, which b and its buffered copy share. The script before
the fix offered b and its copy as nearer nets, and the test failed on it; it
passes now.

Frozen check
------------

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 190 s
           fail placement: 70 changes: _071246_ (removed), _076636_ (removed), ...
           note: clock_tree: frozen.except allows 6 changes

The 70 removed cells, which make eco-frozen-except lists from the script's
report, were then added to [frozen] except beside the six new flops.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
     - Goal
   * - cells_added (132 from the script, 22 from repair)
     - 154
     - at most 200
   * - cells_removed
     - 70
     - at most 100
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - at most 0
   * - nets_rerouted
     - 424
     - at most 1,000

A plain incremental route, with only the 286 nets whose pins changed taken
out, stayed within the bound, so the changed nets were not routed alone.

Slack and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ss unless named)
     - Release 1.1
     - ECO layout
   * - setup slack, func
     - +0.886 ns
     - +0.886 ns
   * - hold slack, func, ff
     - +0.095 ns
     - +0.095 ns
   * - setup slack, shift
     - +8.558 ns
     - +8.558 ns
   * - clock slew (limit 150 ps)
     - 141.9 ps
     - 141.9 ps
   * - port skew (limit 0.5 ns)
     - 0.225 ns
     - 0.225 ns
   * - core_clk mean arrival
     - 3.884 ns
     - 3.884 ns
   * - hold buffers (delay cells)
     - 221
     - 222
   * - cell area
     - 904,091 um²
     - 904,685 um²

These figures are from the sign-off groups run on the ECO layout before the
equivalence fix, which changed the connections of one copied gate and the
routes of its nets only. slack, clocks, electrical, routing, antenna, grid,
macros and placement passed there. Paths through the SRAMs rest on their
typical-only views and are estimates.

Abstract
--------

The ECO layout's abstract and pin file, written by ``make eco-handoff`` and
committed under handoff/release_1_2, were compared with release 1.1's in
handoff/:

.. code-block:: text

   $ cmp handoff/egret_cet_pins.txt handoff/release_1_2/egret_cet_pins.txt && echo equal
   equal
   $ diff handoff/egret_cet.lef handoff/release_1_2/egret_cet.lef | wc -l
   0

So the outline, every pin shape and layer, the pin order and the
obstructions are those of release 1.1.
