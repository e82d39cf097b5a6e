Egret-CET scan chains
=====================

Every flip-flop of ``egret_cet`` is a scan flip-flop of sky130_fd_sc_hd
(sdfxtp, sdfrtp or sdfstp), and every clock gate is an sdlclkp whose test
enable is driven in shift mode. The flip-flops are swapped after the floorplan
and stitched into eight chains after the first global placement, by clock
gate and location. The core_clk flip-flops are ordered along a Hilbert curve
over the core, with the flip-flops of each clock gate kept together at the
place of their centre, and cut into seven chains of equal length. After the
clock tree is built each chain is ordered again, leaf after leaf along a walk
down the tree, with its members and both ends kept, so that most shift paths
stay on one leaf and need no hold buffer. Chain 7 holds every in_clk
flip-flop. The cell list has no lockup latch,
so no chain changes clock. Falling-edge flip-flops would lead their chain, and
no chain ends on the first stage of a synchronizer, because that stage would
reach scan_out. The layout stage writes the chains to
build/flow/scan_chains.txt.

Chains
------

The lengths follow from the flip-flop count of the netlist. These are the
chains of the placed netlist (80,999 cells, 12,027 flip-flops, 166 clock gates
and nine SRAM macros):

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
     - Polarity
   * - 0 to 6
     - scan_in[0] to scan_in[6], scan_out[0] to scan_out[6]
     - core_clk
     - 1,618 each
     - true
   * - 7
     - scan_in[7], scan_out[7]
     - in_clk
     - 701
     - true

These counts are those of that placed netlist. Release 1.1 has 1,751
flip-flops in each core_clk chain, and release 1.2's ECO puts each of its six
new flip-flops after its nearest register of the same clock, so chain 1 then
holds 1,752 and chain 3 1,756, as the scan shift simulation of the ECO layout
traces them (scan_shift.py trace on build/eco/flow/final.v). The edit stage
writes where each new flip-flop went to build/eco/flow/eco_flops.txt.

Shift mode
----------

In shift mode scan_mode and scan_en are both 1. scan_en selects the scan input
of every flip-flop and opens every clock gate through its test enable.
scan_mode takes each reset straight from its port, so the reset synchronizers
are bypassed. The bypass is a mux2 cell instance in egret_reset_sync, which
synthesis keeps: written as logic, it was once mapped to an and-or cell with
the consensus term of the raw reset and the synchronized one, through which
the raw port reached every reset pin in func mode too. Both clocks run at 50 ns. A bit driven on scan_in[i] after a rising
edge appears on scan_out[i] after as many rising edges as the chain holds
flip-flops.

Chain trace
-----------

scripts/scan_shift.py reads the netlist and the Liberty file of the cells. From
each scan_in[i] it follows the net through buffers, inverters and assignments
to the one scan input (SCD) that it reaches, then on from that flip-flop's
outputs, until it reaches scan_out[i]. A net that reaches no scan input, more
than one, or another chain's scan_out is a fault. So is a chain whose
flip-flops are not all clocked from its own clock port (through buffers,
inverters and clock gates), and a scan flip-flop that lies in no chain. The
trace counts the inverters on each chain, so buffers and inverters that repair
adds later are allowed, and gives each chain its length, polarity and
latency. The latency is the number of cycles from driving a bit to sampling
it, worked out from the clock edge of each flip-flop, and it equals the length
when every flip-flop takes the rising edge, as in every netlist so far.

Shift simulation
----------------

The testbench ``egret_cet_scan_tb`` (tb/egret_cet_scan_tb.sv) simulates a copy
of the netlist in the four-state simulator, with the kit's functional cell
models (FUNCTIONAL defined, UNIT_DELAY empty) and the SRAM models. Verilator
is not used, because it would hide an unknown scan output in two states, and
its build of the placed netlist with these models had not finished after 25
minutes on four threads.
Every flip-flop starts unknown. Both resets are held high, scan_mode and scan_en at
1, and every functional input at 0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Drive
   * - core_clk
     - 50 ns, first rising edge at 50 ns
   * - in_clk
     - 50 ns, 15 ns after core_clk
   * - scan_in[0] to scan_in[6]
     - 5 ns after each rising edge of core_clk
   * - scan_in[7]
     - 5 ns after each rising edge of in_clk
   * - scan_out[0] to scan_out[6]
     - sampled 45 ns after each rising edge of core_clk
   * - scan_out[7]
     - sampled 45 ns after each rising edge of in_clk

Each chain receives a walking one (a single 1 among 0s) and then its
complement, each the longest chain plus 32 bits long, followed by 0011 until
the last bit has left the longest chain. The single 1 stands at a different
position in each chain, so swapped or crossed chains are seen. In the placed
netlist this takes 4,950 cycles. The script then compares every sample from
the chain's latency on with the bit driven that many cycles before, inverted
where the chain inverts. A chain fails on any sample that differs or is
unknown. The report states whether the pattern came back after another number
of cycles or with the other polarity, or not at all.

Running
-------

``make scan-shift`` simulates build/flow/egret_cet_placed.v, and
``make scan-shift NETLIST=PATH`` simulates another netlist of the block, such
as the routed build/flow/final.v. Only a NETLIST given on the command line is taken, since the
flow's own NETLIST is the synthesized netlist. The run folder is
build/scan/run. The script exits 1 on a fault and 2 when the netlist, the
Liberty file or a model is missing, and a simulation that fails or runs past
10 minutes fails the target.

``make scan-shift-test`` copies the netlist and shows that each kind of fault
is caught:

.. list-table::
   :header-rows: 1

   * - Copy
     - Expected result
   * - chain 3 cut (one scan input tied to 0), chain 1 with one flip-flop
       bypassed, chain 6 with one scan input tied to x
     - the trace fails on the cut. The simulation, checked against the
       chains of the intact netlist, fails exactly chains 1 (pattern after one
       cycle less), 3 (pattern never returns) and 6 (unknown output)
   * - an inverter added in chains 5 and 7
     - the trace finds both chains inverted and the simulation passes
   * - no netlist
     - exit 2

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - placed (build/flow/egret_cet_placed.v)
     - 8 of 8 chains pass
     - 10 to 13 s, of which about 2 s simulation
   * - routed (build/flow/final.v, 86,112 cells, clock tree 9 to 19 cells deep)
     - 8 of 8 chains pass
     - 16 s
   * - scan-shift-test on the placed netlist
     - 4 passed, 0 failed
     - 49 to 53 s

Limits
------

The simulation covers shifting alone. It does not check capture (a cycle with
scan_en at 0), at-speed behavior, setup or hold on the shift paths, clock skew,
or the reset and clock-gate paths in functional mode. The cell models run
without delays and without timing checks, and no SDF is read, so the timing of
shift mode rests on sign-off's shift mode alone. A zero-delay race between
clock tree levels would show up as a chain that returns the pattern early,
which fails. None showed up on the routed netlist, whose flip-flops sit 9 to
19 cells deep in the clock tree. The chains are not judged for fault coverage, and no ATPG is run.
