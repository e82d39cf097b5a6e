First clock tree and route
==========================

The first pass through the clock tree, routing and the finish, on the placed
design of the first placement, with both clocks propagated and the flow timed
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

The tree builder made a deep tree of clock buffers. With buffers alone and at
most 16 registers on a leaf it had 18 levels and 5.5 to 6.0 ns of latency at
the slow corner, and the tree builder reported 474 ps of skew. Clock inverters
of drive 8 and 32 registers on a leaf (the fanout limit of the data nets is set
only after the tree) gave 15 to 19 levels, 4.55 to 4.83 ns and 284 ps. Skew at
the clock gates, which the tree feeds early on purpose, is not counted there.

The worst path after the tree was scan_en into the in_clk flip-flops of the
FIFO at -1.16 ns. scan_en is held constant in both signed-off modes and stands
free in the flow's layout mode only so that shift paths get hold repair, but
its input delay on core_clk made it a core_clk to in_clk crossing under the
12.5 ns bound. The flow now gives its paths no setup repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ss)
     - Hold WNS (ff)
     - Notes
   * - clock tree, placement parasitics
     - +0.242 ns
     - +0.100 ns
     - 2,639 + 280 clock cells, 351 hold buffers
   * - global route, after repair
     - +0.760 ns
     - +0.100 ns
     - 264 tracks over the adjusted capacity at the mouths, none over the
       real one; tightest 109% at the bank 1 channel mouth
   * - detailed route, extracted
     - +0.658 ns
     - +0.086 ns
     - 0 router violations, 0 antenna violations, 118 + 49 diodes

Global routing took 4 s and detailed routing under a minute on 8 threads, so
no layer adjustment was tuned further. The channel mouths are the tightest
places but stay within what the router can fill, and no soft blockage was
needed there.

The first sign-off slack run (slack, electrical, clocks, crossings) on this
layout found:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 33 pins over; worst u_core.u_predictor.u_grid_bank0_odd.u_ram/clk0 1.196 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 13 pins over; worst u_core.u_predictor.u_grid_bank1_even.u_ram/addr1[1] 0.1455 ns (at most 0.04)
   fail setup/shift/ss_100C_1v60: -2.7125 ns, core_rst_n to u_config.gen_class[15].u_a1.u_gate.u_gate/GATE
   fail recovery/shift/ss_100C_1v60: -2.4043 ns, core_rst_n to u_config.gen_class[3].u_b.value[13]$_DFF_PP1_/SET_B

The SRAM clock pins had been hung on the leaf net of their read registers,
and placement had taken bank 0's read registers 800 um north of their macros,
so the leaf drove a long wire to the pin. Clock nets get no repair of their
own. Each SRAM clock pin now has its own clkbuf_8 beside the pin, fed from the
net one level above that leaf, which took every clock pin under the limit.
The port-1 address pins are tied low by the port's own tie cell and never
switch; they are listed as macro pins and held to the constraints' limit.

The shift-mode misses are the reset ports, which scan_mode routes to every
register in shift mode. The flow's layout mode holds scan_mode at 0 and never
timed these paths. The constraints also count the reset ports' input delay
from the mean clock arrival (4.86 ns at the slow corner) under a bound that
ignores the capture clock's latency, so the 12.5 ns bound leaves about 7 ns
from the port to the farthest register.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Before
     - After the clock buffers and the listed pins
   * - electrical, slew at ss
     - 33 pins over, worst 1.196 ns
     - pass
   * - crossings
     - 690 unlisted
     - pass (9 of 9)
   * - setup, shift, ss
     - -2.713 ns
     - -2.602 ns
   * - recovery, shift, ss
     - -2.404 ns
     - -2.482 ns

Not run here: IR drop, power, DRC, LVS, equivalence of the routed netlist.
