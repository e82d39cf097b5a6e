Release 1.6, the mends and the new layout
=========================================

Release 1.6 mends two faults of the release 1.5 RTL. Release 1.5 itself had
mapped LOSS_COUNT onto the spares of the base revision and still missed the
slew limit on 74 pins and setup by 0.020 ns (runs/metal_1_5.rst), and the
mends touch the input FIFO, the front end, the configuration unit and the
estimator, far more than the spares near them could carry. The patched RTL
was therefore laid out afresh with the release 1.1 flow, and the spare stage
of release 1.4 then ran on the new final database. All runs below are at
THREADS=4 on a development build, unless a record run is named.

The faults before the mends
---------------------------

On the release 1.5 sources the new bench case closing_pp1 fails at carrier 4
of the PP1 closing symbol:

::

   segment 2 output 13652, for input word 13779, I 00 004 027fb0: expected flags 00 index 004 csi 04 data feb009, got flags 00 index 004 csi 04 data ff5014

The FIFO bench (make fifo-reset-test) fails 34 of 112 copy runs on the
released FIFO, with every outcome of the faults: word 100 lost, word 8 after
the reset, seven stale words, word 8 taken twice, ci_ready at edge 41, and,
from forced pointers with one reset alone, stale words ahead of words 100 to
105:

::

   FAIL write_binary 9 and write_gray 00010, read_binary 0 and read_gray 00000: took 203 204 205 206 207 208 100 101 102 103 104 105 (due 100 to 105)
   FIFO RESET FAIL: 34 of 112 copy runs, 0 bench errors

The kept-storage check, run once on the release 1.5 sources synthesized
outside make, fails with 47 lines, among them:

::

   FAIL  u_fifo.gen_word[*].stored[*]*: 672 of 672 reach u_fifo.write_active$_DFFE_PN0P_ (RESET_B from u_in_reset_sync.u_bypass), first u_fifo.gen_word[0].stored[0]$_DFF_P_ through CLK
   FAIL  u_config.holding[*]*: 16 of 16 reach u_front.word_valid$_DFF_PN0_ (RESET_B from u_core_reset_sync.u_bypass), first u_config.holding[0]$_DFF_P_ through CLK
   FAIL  u_config.u_coef_ram.u_ram: 1 of 1 reach u_config.restart_busy$_DFFE_PN0P_ (RESET_B from u_core_reset_sync.u_bypass), first u_config.u_coef_ram.u_ram through csb0

First layout
------------

The first patch sampled the FIFO's decisions in write_taken and read_taken
and reset the core registers in the memory's cones synchronously, but kept
separate binary and Gray pointer registers. Its layout routed with a slow
setup WNS of +0.681 ns and a fast hold WNS of +0.100 ns by the flow's
estimate (86,602 standard cells before the spares). Sign-off's slack, clocks
and electrical checks on its base revision passed (84, 32 and 37 items):
setup +1.091 ns at ss, hold +0.088 ns at ff.

Review and the second layout
----------------------------

A review of the mended RTL (doc/design_review.rst, R1 to R4) showed that a
random start with one reset alone still set the binary and Gray copies apart,
and that an asynchronous clear of the slot count could reload part of a word
in use. Each pointer became one Gray register with its binary count decoded,
and the slot count takes the reset synchronously. The record run that had
started on the first layout was stopped. The second layout:

======================================  ============  ============  ============
Figure (flow's estimate)                first layout  second        with clkinv_8
                                                      layout        as the root
======================================  ============  ============  ============
standard cells before the spares        86,602        87,356        86,369
slow setup WNS                          +0.681 ns     +1.070 ns     +0.587 ns
fast hold WNS                           +0.100 ns     +0.114 ns     +0.104 ns
flip-flops in the chains                13,019        13,009        13,009
spare groups, spares, ties              204, 2,099,   195, 2,054,   199, 2,074,
                                        421           401           405
======================================  ============  ============  ============

The third was built with the clock tree's root buffer as the only changed
setting. It met core_clk's mean arrival target, which the second missed, but
not the cell area goal, so the second layout is the release's
(runs/record_1_6.rst).

After the mends the twelve bench runs pass on the patched sources (33.5 s,
workload 7.617 cycles an output cell), make fifo-reset-test passes 112 of 112
copy runs on the release sources and still fails 34 on the released FIFO, and
make kept-storage-check passes on the placed netlist: 699 kept elements, 127
registers in their cones, none with an asynchronous pin. The final netlist before
the spares has 1,872 asynchronous reset and set pins against release 1.2's 1,946.
