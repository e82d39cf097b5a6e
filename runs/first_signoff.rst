First whole sign-off
====================

The first whole sign-off run, by ``make signoff`` on the layout of the SRAM
clock buffers (the row sram_clock_buffers of the runs table). It took 67
minutes on 8 threads, most of it in the DRC deck.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4024 s
           fail rule/npc.2: 14 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (978.04, 2552.98) in egret_cet, (708.02, 2781.30) in egret_cet, (696.06, 1970.79) in egret_cet and 11 more
   FAIL  slack        43 of 45 items passed, 1197 s
           fail setup/shift/ss_100C_1v60: -2.6022 ns (at least 0), core_rst_n to u_fifo.read_binary[4]$_DFFE_PP_/D; 59 of 24546 endpoints miss, by 63.66 ns in all
           fail recovery/shift/ss_100C_1v60: -2.4816 ns (at least 0), core_rst_n to u_config.gen_class[12].u_b.value[0]$_DFF_PP0_/RESET_B; 377 of 1859 endpoints miss, by 294.1 ns in all
   ERROR power        power.workload is plusargs, or one of the bench's runs
   ERROR record       runs/signoff.csv has no row for egret_cet: run once with --record, and commit it
   SIGNOFF FAIL egret_cet (not signed off): 25 passed; failed: power, ir, drc, slack, record

Every other check passed: the bench, coverage, mutants, gate simulation, RTL
and netlist equivalence, structure, crossings, placement, macros, grid,
antennas, routing (no router violation), LVS, electrical, clocks, sdc,
constrained and the func timing at all three corners. The project's own
checks of ``make signoff`` passed: no withdrawn cell in the final netlist,
the floorplan and scan targets on the final DEF, the scan shift simulation and
the four-state check.

The power workload named the bench run by an older name. With the name
corrected, power and IR drop were run alone (``--only power,ir``) and passed:
127.3 mW at tt_025C_1v80, of which 80.6 mW are the SRAMs' stated power, and
0.07% static drop with the supplies fed over every met5 strap.

All 14 npc.2 markers lie on the left edge of an and2_0 that abuts an
o21ai_0, a21boi_0 or a32oi_1, whose n-poly shapes meet it with a notch under
0.27 um. The flow's padding covered conb_1 only; and2_0 now keeps one site
clear on its left at every legalization.

The shift-mode misses come from the constraints and stand in
signoff/pending. In shift mode scan_mode routes both reset ports to every
register. The reset ports' input delay counts from the mean clock arrival
(4.86 ns at ss) under a 12.5 ns bound that ignores the capture clock's
latency, so only about 7 ns are left for the 10 ns from the port to the
farthest register. The flow's layout mode holds scan_mode at 0 and never
times these paths. A repair under the shift constraints was tried in the
clock tree stage: it met the reset paths but, at the 50 ns shift period,
rebuilt func paths for area and left func setup at -5.99 ns, so it was
dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func (ss, tt, ff)
     - +0.824, +3.880, +4.431 ns
   * - hold slack, func (ss, tt, ff)
     - +0.358, +0.178, +0.090 ns
   * - setup slack, shift (ss)
     - -2.602 ns
   * - clock latency, core_clk (ss, tt, ff)
     - 4.63, 2.54, 1.69 ns
   * - clock skew, port skew
     - 0.697 ns, 0.495 ns
   * - utilization
     - 47.8%
   * - router violations, DRC markers
     - 0, 14 (npc.2)
   * - power, IR drop
     - 127.3 mW, 0.07% (run alone)

Paths through the SRAMs rest on their typical-only Liberty view, and the
SRAMs' power on their stated 5 and 2 mW, so those figures are estimates.
