Base revision, first layouts
============================

The spare stage was brought up on the release 1.2 final layout of the release
1.3 release build (commit 151b80d), whose final DEF make rebuilt byte for byte
(sha256 eaed849a...). Each attempt ran the stage, the tie-net routing session
and the finish on 8 threads, about three minutes together.

Legalizer placement
-------------------

The first stage set each group's cells on its lattice point and legalized them
with every standing cell locked. The router then stopped before routing:

::

   [ERROR DRT-0073] No access point for spare_g017_sdfrtp_0/D (sky130_fd_sc_hd__sdfrtp_1).
   678 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The legalizer had put spares on fill sites under the standing nets' met1
wires, which the routing session holds fixed. The plan now gives every spare
the nearest free site where no standing met1 wire, via landing or patch runs
over it, read from the DEF. The same run had also counted 161 padding faults
of decap abutting and2_0, and the guards beside padded cells now cover and2_0
as well as conb_1.

Tie nets
--------

With the free sites, wide groups (up to 162 um across in the dense logic)
got long tie nets. The router's antenna repair inserted three diodes on them,
and the first splice refused the result:

::

   splice_routes: 3 faults, first: spare_g187_hi_0 has other pins in build/spare/flow/16_spare_scratch.def

A spare now takes the nearest tie cell of its group within 40 um, or a new one
placed at it. No antenna violation was then found, and no cell was added.

Coverage and area
-----------------

The lattice at 110 um alone left one cell 131.5 um from a group centre, where
points by the SRAM column moved onto cells in the channels. Small groups added
at the cells left farthest (14 to 20 of them) brought the worst to 115.1 um.
The first mix, with three nand2_1, an a22oi_1 and a mux2_1 in small groups,
came to about 21,850 um2 with its ties, over the 21,655 um2 that release 1.1's
cell area goal leaves above release 1.2's 904,668 um2, so the mix was cut to
the one in doc/plan.rst, section Release 1.4 base revision.

=======================  ==============  ===============  ==================
Figure                   legalized       free sites       free sites, local
                                                          ties (kept)
=======================  ==============  ===============  ==================
groups                   186             200              206
spare cells              2,250           2,053            2,083
tie cells added          267             281              410
worst distance, um       not measured    115.0            115.1
pins without access      678             0                0
diodes added by router   (not routed)    3                0
=======================  ==============  ===============  ==================

A sign-off run of the kept layout with --only logic,layout,timing
(build/signoff/spare_try, 21 checks) passed every check it ran. It gave a
cell area of 925,794 um2, setup slack +0.886 ns at ss and hold slack +0.095 ns
at ff, 2,493 cells added, none moved or removed, and nets_rerouted 662, which
are the new tie nets; make standing-nets found no standing net with other
pins or wiring. Decks, function, goals and the record were not run there.
