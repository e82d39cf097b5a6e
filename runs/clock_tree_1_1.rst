Clock tree, release 1.1
=======================

The release 1.1 RTL puts most registers behind clock gates. With the flow of
release 1.0 the hold repair then grew from 1,187 buffers to 1,690 with the
first gates and to 3,639 with every unit gated, and the slow-corner setup
fell from +0.912 to +0.342 ns at the routing stage. This record traces the
hold buffers to the clock branches of their registers, and changes the clock
tree stage and the scan stitch in five steps. The last layout passes sign-off's
slack, clocks and electrical checks with 157 hold buffers and core_clk's mean
arrival at 4.075 ns at ss.

Cause
-----

``make hold-trace`` (scripts/hold_trace.tcl and scripts/hold_groups.py) walks
every chain of hold buffers in the final netlist to the pins it feeds, takes
the worst hold path through each, and gives the clock gate (or free) and leaf
of the launch and capture registers, their arrivals and the net where their
two clock paths part. At ff the derate of the constraints is 5% early on the
launch and 5% late on the capture side of the part that the two paths do not
share. A register-to-register path without logic has about 0.168 ns of hold
slack on one leaf (clock to output 0.179 ns, library hold time -0.039 ns,
uncertainty 0.05 ns), so with the flow's 0.1 ns margin a pair needs a buffer
once its nominal skew and that derate together pass 0.068 ns.

On release 1.0 the two paths of a buffered pair parted on average 1.72 ns of
clock path before their registers (the sum of both sides at ff), out of about
1.7 ns of latency on each, so the derate alone took 0.086 ns while the nominal
skew was only 0.028 ns. On the first gated RTL (9cd137f) the 1,355 chains fell
into these groups:

.. code-block:: text

   1355 chains, 1690 hold buffers, 13146 clock pins
      348  D gated to gated         324  SCD gated to gated
      179  SCD gated to free        153  SCD free to free
      230   235   0.011   1.595  D gated to gated u_core.u_interpolator (word to taps copy)
      211   240   0.019   1.689  SCD gated to gated u_core.u_interpolator

The columns of a group are chains, buffers, the mean capture minus launch
arrival and the mean clock path apart. Scan inputs took about half the chains,
because consecutive flip-flops of a chain sat on different leaves in 69% of
the shift paths. The rest were copies between registers of two gates whose
gates the tree builder had hung on branches that parted high in the tree:
the interpolator's word and tap gates parted at clknet_6_0_0 (0.82 ns at ff),
since the tap gate had five levels below it and the word gates three.

The latency came from the same source. The builder balances a gated branch
against the free ones by delaying the others, so the deepest gate subtree set
every arrival. On the fully gated RTL the interpolator's tap product gate
drove 1,176 registers over 1,000 by 760 um through nine levels (1.95 ns at
ss), and the tree grew to 21 to 25 levels. Bank channel registers sat behind
five to six padding cells in the same place.

Steps
-----

The first four steps were judged on the first gated RTL (9cd137f), the fifth
on the fully gated RTL (9b34ad7 and the later RTL commits up to 8a92c36).

1. Scan stitch by clock gate and place. The flip-flops of each clock are
   ordered along a Hilbert curve over the core, with each gate's flip-flops
   kept together at the place of their centre, and cut into seven equal
   chains. Shift paths on one leaf rose from 31% to 60%, and the hold buffers
   fell from 1,690 to 774.
2. A tree of clock inverters alone. A clkinv_8 stage costs 0.2 to 0.3 ns at
   ss, a clock buffer 0.3 to 0.45 ns. The mean arrival fell to 4.016 ns at
   sign-off and the buffers to 486, but setup fell to +0.364 ns: the
   equalizer's level_scaled registers behind u_entry_gate (209 registers,
   five levels below the gate) launched at 3.945 ns into free midpoint
   registers at 3.402 ns. The SRAM gates of 9cd137f drove clk1 round the far
   corner of each macro, 1.214 ns of slew at ss (16 pins over 0.75 ns).
3. Gate copies by the tree builder, and a clock buffer beside each SRAM gate
   for clk1. Setup rose to +1.097 ns and the buffers fell to 329, but the
   builder sized some copies down to drive 1, and their registers saw 156.8 ps
   of slew at tt (8 pins over 150 ps).
4. Every gate that drives registers at drive 4, and each chain ordered again
   after the tree is built, leaf after leaf along a walk down the tree, with
   its members and both ends kept. Shift paths on one leaf rose to 81%, no
   scan input kept a hold buffer, and all three checks passed with 168 hold
   buffers.
5. On the fully gated RTL the same flow gave 440 hold buffers and 21 to 25
   levels. Each gate is now copied before the tree is built, once for each
   part of its registers, halved by place until a part holds at most eight,
   and each copy stands at the centre of its part and drives it itself. The
   builder's own gate copies are no longer asked for, since with them the
   copies got subtrees of unequal depth again (133 buffers, but +0.069 ns of
   setup in the flow at routing).

Two other tries were dropped at the clock tree stage. Moving a capturing gate
onto the net that fed its source gate (46 gates moved) raised the ends under
the hold margin at ff from 234 to 266, because each gate also copies to and
from others. Splitting gates by a fixed grid of 80 um gave 2,300 gates and a
latency 0.45 ns higher. A skew bound of 0.15 ns on the builder delayed the
whole tree to 5.9 ns, and a longer distance between tree cells changed
nothing.

.. code-block:: text

   flow: 210 clock gates split by place into 1523 more copies
   flow: chain 0 ordered along the tree, 1398 of 1750 shift paths within a leaf
   PASS  electrical   19 of 19 items passed, 388 s
   PASS  slack        42 of 42 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 560 s
   pass  hold_buffers: 157 hold buffers in the final netlist (at most 300)
   pass  clock_arrival: core_clk mean arrival 4.075 ns at the slow corner (at most 4.200), 13 to 18 levels, 1027 tree cells

Figures
-------

Sign-off figures come from ``signoff run signoff/egret_cet.toml --only
slack,clocks,electrical``, levels, cells and gates from the clock report on
its parasitics, hold buffers from the final netlist. Flow figures are the
flow's own extraction after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 9cd137f, 1.0 flow
     - Step 2
     - Step 3
     - Step 4
     - Gated RTL, step 4 flow
     - Gated RTL, step 5
   * - hold buffers (at most 300)
     - 1,187
     - 1,690
     - 486
     - 329
     - 168
     - 440
     - 157
   * - setup slack, func, ss (at least +0.5 ns)
     - +0.960
     - +0.342 (flow)
     - +0.364
     - +1.097
     - +0.740
     - +0.495 (flow)
     - +1.103
   * - hold slack, ff
     - +0.092
     - +0.086 (flow)
     - +0.095
     - +0.088
     - +0.075
     - +0.099 (flow)
     - +0.080
   * - core_clk mean arrival, ss (at most 4.2 ns)
     - 4.739
     - not measured
     - 4.016
     - 4.116
     - 4.121
     - not measured
     - 4.075
   * - core_clk skew, ss
     - 0.706
     - not measured
     - 0.389
     - 0.378
     - 0.348
     - not measured
     - 0.486
   * - port skew (at most 0.5 ns)
     - 0.118
     - not measured
     - 0.215
     - 0.163
     - 0.163
     - not measured
     - 0.126
   * - register clock slew, tt (at most 150 ps)
     - 126.1
     - not measured
     - 117.0
     - 156.8
     - 126.5
     - not measured
     - 133.6
   * - electrical
     - pass
     - not measured
     - fail (clk1)
     - pass
     - pass
     - not measured
     - pass
   * - core_clk tree cells and gates
     - 3,188 and 150
     - 2,868 and 163 (tree stage)
     - 2,895 and 163
     - 2,111 and 664
     - 2,111 and 664
     - 2,195 and 889 (tree stage)
     - 1,027 and 1,614
   * - core_clk levels
     - 15 to 18
     - 13 to 17 (tree stage)
     - 13 to 20
     - 13 to 17
     - 13 to 17
     - 21 to 25 (tree stage)
     - 13 to 18

Step 1 alone was judged in the flow only (774 hold buffers, +0.502 ns). The
hold trace of the last layout, on sign-off's parasitics, leaves 128 chains:
44 between registers of two gates and 40 from gated to free registers, with
their two clock paths 1.3 to 1.9 ns apart, and 33 on input ports, whose
minimum input delay of 0 ns against the mean arrival needs them whatever the
tree.

Open points
-----------

The deepest register of the last layout is 18 levels from the pin, as in
release 1.0, although each level is now an inverter and the mean arrival is
0.66 ns earlier. 58 registers of the front end and core sit on level 18. The
tree holds 1,614 clock gates, and each of them is clocked every cycle.

Sign-off's power check on the last layout (``--only power``) gave 81.85 mW
at tt on the workload, the standard cells 38.87 mW (target 41.2) and the clock
18.09 mW (target 13.5). The same RTL with the tree of release 1.0 had given
76.87 and 13.31 mW (run record Clock gating). The clock power rose by 4.8 mW
because each of the 1,614 gates and copies takes the edge on its clock pin in
every cycle, so the clock power target is missed with this tree, and it stands
in signoff/pending. Fewer and larger parts (sixteen registers or more) would
trade copies against hold buffers and latency; that was not run. The chains are
now ordered at the clock tree stage, so the scan shift simulation must run on
the final netlist: it passed there for all eight chains, and the floorplan
check passed on the final DEF. Not run on these layouts: a whole sign-off
(equivalence with the copied gates among the rest), the hand-off views and the
bench on the routed netlist. The SRAM clock pins arrive 0.12 ns after the
mean register at ss, with 0.738 ns between the earliest and latest of them.

Part size and clock power
-------------------------

The release 1.1 record run (runs/record_1_1.rst) left clock_power_mw at 18.09
mW against the goal of 13.5. Sign-off's power report of that run, summed by
cell, gives where it goes: the 1,742 clock gates and copies took 5.9 mW, the
tree's clkinv_8 and clkinv_4 cells 12.2 mW, most of it the switching of the
nets they drive. Each gate's clock pin costs 27 fJ an edge whatever its drive
or enable (the Liberty's internal power of sdlclkp_1, _2 and _4 at tt differs
by 1%), so 2.2 uW at 80 MHz, and its 4.3 fF of pin and the wire to it load the
tree in every cycle too. The number of copies, set by the part size, is
therefore the lever on clock power, and the hold buffers and latency trade
against it.

Each trial below is a layout of 1d0fd74 (the reset bypass as a mux cell, which
changes the netlist slightly) with only the setting named, judged by
``signoff run signoff/egret_cet.toml --only slack,clocks,electrical,power,crossings``
with its own output folder; hold buffers are counted in the final netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates and copies
     - Clock power (goal 13.5 mW)
     - Hold buffers (at most 300)
     - Mean arrival, ss (at most 4.2 ns)
     - Setup, ss
     - Hold, ff
     - Port skew
     - Clock slew, tt
   * - parts of 8 (record run, 5e3bbfd)
     - 1,742
     - 18.09
     - 157
     - 4.075
     - +1.103
     - +0.080
     - 0.126
     - 133.6
   * - parts of 8
     - 1,742
     - 20.77
     - 327
     - 4.332
     - +1.056
     - +0.095
     - 0.389
     - 144.6
   * - parts of 32
     - 496
     - 13.51
     - 536
     - 4.300
     - +0.718
     - +0.093
     - 0.229
     - 114.0
   * - parts of 64
     - 313
     - 12.07
     - 313
     - 4.072
     - +0.742
     - +0.085
     - 0.230
     - 115.1
   * - regions of 128 registers of all gates
     - 936
     - not measured
     - 705
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Gates and copies count every sdlclkp in the final netlist, the nine SRAM
gates among them. The arrival is sign-off's mean core_clk arrival at ss.
The two runs with parts of eight differ only by the reset bypass cell, which
moved the placement a little, and show how far the hold buffer count and the
tree's figures move between nearly equal netlists: 157 and 327 buffers, 4.075
and 4.332 ns.

Parts of 64 meet the clock power goal (12.07 mW, standard cells 32.7 mW) and
every other target but the hold buffers, 313 against 300, so they are the
flow's setting. The hold trace of that layout (``make hold-trace`` on its
sign-off parasitics) leaves 250 chains; 203 are register copies between two
gates, 91 of them the interpolator's word to tap copy. Of the 218 register
pairs that take a buffer, 196 lie within 50 um of each other, but their two
gates stand at the centres of their parts, half of them over 100 um apart,
and the builder hangs them on branches that part at its third or fourth
level, 1.5 ns of clock path apart at ff, whose 5% derate alone takes a copy
under the hold margin.

The last trial aimed at that cause: the registers of all gates together were
halved by place down to regions of 128 (and of 64), and each gate got one
copy in each region, placed at its registers' centre there, so that the
copies of two gates that copy one another stood together. The builder did
not keep them on one branch: the pairs still parted 1.8 ns of clock path
apart, latency rose, and the hold buffers grew to 705 (and 884 with regions
of 64) in the flow, so it was dropped at that stage and its script not kept.
The hold buffer target stays in signoff/pending with the best figure of the
chosen setting and this cause.

A further trial kept the parts of 64 but formed them apart for registers that
copy one gate's registers through wires and buffers alone, so that such a
group's copy would stand beside its source gate. The flow left 389 hold
buffers, more than the plain halving, and it was dropped.

Hold repair with delay cells
----------------------------

In the layout of parts of 64 the 313 hold buffers formed 250 chains of one to
five clkbuf_1 and buf_2 cells, since repair_timing takes the smallest buffer
and adds another while the end still misses. The ends need 0.05 to 0.2 ns at
ff, where a single delay cell is enough. The hold repair of the clock tree, routing and ECO stages now
withholds the buffers and clock buffers (``repair_hold`` in flow/common.tcl)
and restores the cell list after it, so that the withdrawn cells stay barred.
The hold margin stays at 0.1 ns.

With delay cells alone the flow left 248 hold buffers, but sign-off's setup
slack fell to +0.349 ns at ss on a path from cell_slot[27] to class_sum_i[33]
in the estimator, which no hold buffer touches. The flow's setup margin of
0.05 ns had left the 0.5 ns goal to the placement's chance, so setup repair
now aims at 0.5 ns in every stage. Figures from sign-off's slack, clocks,
electrical, power and crossings checks on each layout (own --out):

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Clock power (mW)
     - Standard cells (mW)
     - Mean arrival, ss (ns)
     - Port skew (ns)
     - Clock slew, tt (ps)
   * - parts of 64, buffers
     - 313
     - +0.742
     - +0.085
     - 12.07
     - 32.7
     - 4.072
     - 0.230
     - 115.1
   * - delay cells, setup margin 0.05 ns
     - 248
     - +0.349
     - +0.086
     - not read
     - 32.5
     - not read
     - not read
     - not read
   * - delay cells, setup margin 0.5 ns
     - 255
     - +1.383
     - +0.088
     - 12.09
     - 33.0
     - 4.097
     - 0.186
     - 113.7

The last layout holds 247 dlygate4sd1_1, 4 dlygate4sd2_1, 3 dlygate4sd3_1 and
one clkbuf_1 in hold positions, 87,132 standard cells and 892,945 um² by the
flow's count, and passes all five checks. Its settings are the flow's, so the
hold buffer target is no longer listed in signoff/pending. The figures of the
whole run stand in the record of release 1.1.

Leaf clusters
-------------

The second record run (runs/record_1_1_second.rst) met every target, but its
core_clk tree had 3,183 buffers and inverters beside 297 gates and copies,
against 3,188 and 150 in release 1.0. Of the 3,406 clock cells of the final
netlist, 2,692 lay below the clock gates and 2,457 were leaves, about five
registers each. A gate copy's 64 registers spread over 100 to 200 um, and the
builder's leaf clusters were held to 60 um across, so each part took several
leaves and a subtree above them. Two layouts with wider clusters, sign-off's
slack, clocks, electrical and power checks on each (own --out):

.. list-table::
   :header-rows: 1

   * - Cluster diameter
     - Clock cells in final.v
     - Hold buffers
     - Clock power (mW)
     - Standard cells (mW)
     - Mean arrival, ss (ns)
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Port skew (ns)
     - Clock slew, tt (ps)
   * - 60 um (record run)
     - 3,406
     - 255
     - 12.09
     - 33.0
     - 4.097
     - +1.383
     - +0.088
     - 0.186
     - 113.7
   * - 100 um
     - 2,326
     - 292
     - 11.16
     - 32.1
     - 4.144
     - +1.267
     - +0.098
     - 0.267
     - 168.5 (fail)
   * - 150 um
     - 2,158
     - 221
     - 11.18
     - 32.0
     - 3.884
     - +0.886
     - +0.095
     - 0.225
     - 141.9

At 100 um the clocks check failed on 62 register clock pins at tt, up to
168.5 ps against 150 ps (u_core.u_interpolator.loop_estimate[8]), where a
clkinv_4 leaf drove a cluster that the wider bound had let grow. At 150 um
the builder chose more clkinv_8 and clkbuf_8 stages (255 and 171 against 242
and 12), and every check passed, with 8 ps of the slew limit left. Its
clusters are the flow's setting. The third record run of that setting
(runs/record_1_1_third.rst) passed sign-off with every goal met, 1,989
buffers and inverters and 297 gates on core_clk, 221 hold buffers and
11.18 mW of clock power. Its levels spread from 12 to 19, against 13 to 17
with clusters of 60 um, since the builder added stages to drive the larger
leaves.
