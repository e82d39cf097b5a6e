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

The lengths follow from the flip-flop count of the netlist. The chain
description of each release gives them in full.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Release 1.1 (build/flow/final.v)
     - Releases 1.2 to 1.4 (build/eco/flow/final.v, build/spare/flow/final.v)
     - Release 1.5 (build/metal/final.v)
   * - 0, 5, 6
     - scan_in[n], scan_out[n]
     - core_clk
     - 1,751 each
     - 1,751 each
     - 1,751 each
   * - 1
     - scan_in[1], scan_out[1]
     - core_clk
     - 1,751
     - 1,752
     - 1,752
   * - 2
     - scan_in[2], scan_out[2]
     - core_clk
     - 1,751
     - 1,751
     - 1,752
   * - 3
     - scan_in[3], scan_out[3]
     - core_clk
     - 1,751
     - 1,756
     - 1,762
   * - 4
     - scan_in[4], scan_out[4]
     - core_clk
     - 1,751
     - 1,751
     - 1,755
   * - 7
     - scan_in[7], scan_out[7]
     - in_clk
     - 701
     - 701
     - 701
   * - All
     -
     -
     - 12,958
     - 12,964
     - 12,975

Every chain takes the rising edge and has true polarity. Release 1.1 holds
12,958 flip-flops. Release 1.2's ECO puts each of its six new flip-flops after
its nearest register of the same clock, which gives 12,964. The edit stage
writes where each new flip-flop went to build/eco/flow/eco_flops.txt.
Release 1.4 keeps release 1.3's chains, and its 287 spare flip-flops stand in
none. Release 1.5 links each of the 11 spare flip-flops that its metal-only
change uses (one in chain 2, six in chain 3 and four in chain 4) right after
the register that its edit stage names in build/metal/metal_flops.txt. The
first synthesis had 12,027 flip-flops (runs/first_synthesis.rst), 1,618 a
core_clk chain; the counts above are those of the released layouts.
Release 1.6 is laid out afresh and stitches its 13,009 flip-flops anew:
chains 0 to 6 hold 1,752 or 1,753 core_clk flip-flops each and chain 7 holds
739 on in_clk (handoff/release_1_6/egret_cet_scan_chains.txt). Its spare
flip-flops stand in no chain.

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

Chain description
-----------------

``scripts/scan_shift.py describe`` writes the chain description,
egret_cet_scan_chains.txt, from the final netlist and the cells' Liberty file
with the chain trace above. It is plain text with one record a line and single
spaces between fields, and a line that starts with # is a comment. The same
netlist always gives the same bytes, so a description can be committed and
compared. A fault of the trace, or a chain whose flip-flops do not all take
the same clock edge, writes no file and exits 1.

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - ``design egret_cet``
     - top module
   * - ``netlist sha256 DIGEST``
     - SHA-256 of the netlist file that was described
   * - ``chains N``, ``flops N``
     - number of chains and of flip-flops in all chains
   * - ``chain C scan_in[C] scan_out[C] CLOCK EDGE LENGTH POLARITY``
     - one for each chain, in chain order: the clock port (core_clk or in_clk),
       the active edge (rising or falling), the number of flip-flops, and
       whether scan_out is true or inverted against scan_in
   * - ``flop C P POLARITY CELL INSTANCE``
     - one for each flip-flop of chain C, from position P = 0 nearest scan_in:
       whether the bit that the flip-flop holds is true or inverted against
       scan_in, its cell, and its instance name as in the netlist without the
       escape character
   * - ``end``
     - last record

Each chain's flop records follow its chain record. For example, chain 3 of
the ECO layout starts with::

   chain 3 scan_in[3] scan_out[3] core_clk rising 1756 true
   flop 3 0 true sky130_fd_sc_hd__sdfrtp_1 u_output.write_pointer[3]$_DFF_PN0_

After n shift edges of its clock, with n not less than the chain's length, the
flip-flop at position p holds the bit that scan_in carried at edge n − p,
inverted where its polarity says so.

No scan DEF is written. The stitch stage connects the scan inputs itself and
defines no scan chains in the layout database, so the final DEF has no
SCANCHAINS section, and the chain description gives the chains instead.

Order testbench
~~~~~~~~~~~~~~~

The testbench ``egret_cet_chain_tb`` (tb/egret_cet_chain_tb.sv) proves a
description on a netlist in the four-state simulator, with the cell models,
clocks, resets and scan drive of the shift simulation. ``scan_shift.py
references`` writes an include from the description that holds one
hierarchical reference to the state output of every flip-flop (Q, found in
the Liberty file), in name order. The testbench reads the description itself
at run time, so positions and polarities come from the file alone.

Each chain receives its own 8,191 bits of the maximal-length sequence of
x^16 + x^14 + x^13 + x^11 + 1 for as many cycles as the longest chain has
flip-flops. With the clocks stopped, every flip-flop is read and compared with
the bit that its position and polarity predict. The read is repeated after
each of the next 16 shift cycles, so every flip-flop is checked against 17
bits in a row. These occur once in the sequence and their complement never
does, so a flip-flop listed at another position, in another chain or with the
other polarity always fails. A single read would pass about half of such
faults, since neighbours often hold equal bits. Shifting then goes on until
every loaded bit has left, and scan_out is compared with the sequence in every
cycle from the one in which the chain is full. The testbench prints one line a
chain and a PASS line, or up to 20 FAULT lines and a FAIL line, and exits 1 on
a mismatch, an unknown value, a record it cannot read or a missing file. It
stops on a chain on the falling edge, which it does not model.

``make scan-chains`` writes SCAN_BUILD/egret_cet_scan_chains.txt from
SCAN_NETLIST, and ``make scan-order`` runs the testbench on SCAN_NETLIST with
the description SCAN_CHAINS. SCAN_CHAINS defaults to the description in
SCAN_BUILD, which is written first if it is missing (for example ``make
scan-order SCAN_NETLIST=build/eco/flow/final.v SCAN_BUILD=build/eco/scan``).
``make scan-order-test`` shows that the testbench fails where it must:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected result
   * - the description with the flip-flops at positions 800 and 801 of chain
       3 swapped (``scan_shift.py swap``)
     - FAIL at exactly these two flip-flops, with scan_out correct
   * - an inverter added ahead of the middle flip-flop of chains 5 and 7
       (``scan_shift.py edit --invert``)
     - the description gives both chains and every flip-flop from the middle
       one on as inverted, and the testbench passes
   * - no description
     - the testbench stops because it cannot read the description

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - ECO layout (build/eco/flow/final.v)
     - 12,964 flip-flops in chains of 1,751 (0, 2, 4, 5, 6), 1,752 (1),
       1,756 (3) and 701 (7), all at their listed positions, and 15,132
       scan_out bits correct. The order is release 1.1's with each new
       flip-flop right after the register that build/eco/flow/eco_flops.txt
       names
     - 6 s to describe, 6 s to simulate, 23 to 25 s for scan-order-test
   * - release 1.1 (build/flow/final.v)
     - 12,958 flip-flops in chains of 1,751 and 701, all at their listed
       positions, and 15,058 scan_out bits correct. The order is that of the
       layout stage's build/flow/scan_chains.txt, flip-flop for flip-flop
     - 5 s to describe, 6 s to simulate, 22 to 28 s for scan-order-test

The swap at positions 800 and 801 is found by the first read on the ECO
layout and only by the sixth on release 1.1, where both flip-flops hold equal
bits for five reads.

Rule check
----------

scripts/check_dft.py reads a final netlist with the Liberty files of the cells
(ss corner) and of the SRAM macros, and checks four rules with scan_mode at 1
and scan_en at either value:

- A flip-flop lies in a chain traced from scan_in as above, or is listed with
  its reason in scripts/non_scan.txt (none is), and a listed name must match a
  flip-flop.
- A clock pin of a flip-flop or SRAM macro is reached from core_clk or in_clk
  through buffers, inverters, integrated clock gates and muxes alone, and a mux
  whose select is fixed in test mode passes only its selected input. Chain 7
  must be on in_clk, the other chains and the SRAM macros on core_clk.
- An asynchronous set or reset pin is reached, active low, from core_rst_n or
  in_rst_n through buffers, inverters and the bypass muxes of
  egret_reset_sync, whose select must trace to scan_mode.
- No latch stands outside the integrated clock gates.

With --spares PATTERN (DFT_SPARES, which make signoff sets to spare_* for the
base revision) a flip-flop matching the pattern is a spare. It is kept out of
the three rules above and listed as non-scan with its reason, and a fifth rule
requires its CLK, D, SCD and SCE on a tie cell's low output, RESET_B on a
high one and Q open. A spare that a later metal-only change clocks and chains
keeps its name, so that release's call also gives --used-spares with the
change's netlist report (see Release 1.5 below).

The script exits 1 when a rule fails, and 2 when a file is missing, a statement
cannot be read or a cell is in no Liberty file. ``make dft-check`` checks
DFT_NETLIST (build/spare/flow/final.v by default), and ``make dft-check-test``
requires tests/cases/dft_bad.v, which breaks each rule once, to fail all
five.
On the release 1.6 final netlist before the spares it finds 13,009
flip-flops, 313 clock gates and 1,872 reset and set pins (1,867 from
core_rst_n and 5 from in_rst_n). On the release 1.2 ECO layout it found
12,964 flip-flops and 1,946 reset and set pins.

Release 1.5
-----------

A metal-only change clocks and chains some spare flip-flops and leaves the
others tied. Each check takes the change's netlist report with
``--used-spares`` (SCAN_ENABLE_USED_SPARES, a list of names, for the scan_en
check) and reads the used spares from the flops of its metal_only section.
These must stand in a chain and take scan_en, and only the other spares that
match the spare pattern are judged as unused: tied, in no chain and left out
of the scan_en check. A used spare that stands for a register without reset
may keep RESET_B on its tie cell's high output, and the DFT check counts it as
held inactive. metal/scan.mk holds the release's targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make metal-chains-check``
     - describes build/metal/final.v and compares the description with
       handoff/release_1_4/egret_cet_scan_chains.txt
       (scripts/check_metal_chains.py). Without the used spares every chain
       must equal release 1.4's, flip-flop by flip-flop. Each used spare must
       stand exactly once, right after the register that
       build/metal/metal_flops.txt names, and each chain must grow by its
       spares
   * - ``make metal-scan-shift``
     - the shift simulation of build/metal/final.v, then the order testbench
       with the description that metal-chains-check wrote
   * - ``make metal-scan-enable``
     - the scan_en delay on build/metal/final.def with sign-off's
       parasitics of the release 1.5 layout (METAL_PARASITICS)
   * - ``make metal-dft-check``
     - the five DFT rules on build/metal/final.v
   * - ``make metal-floorplan-check``
     - the floorplan check on build/metal/final.def, whose chain rule
       requires every used spare in a chain and every unused one in none

``make metal-scan-test`` unlinks the first used spare in copies of the netlist
(``scan_shift.py edit --unlink``) and of the DEF (scripts/unlink_spare.py):
its SCD goes back to its group's low tie and the flip-flop after it takes the
scan input that the spare had. The DEF for the scan_en check also ties the
spare's SCE back. The description, the trace, the shift simulation against
the intact netlist's chains (the spare's chain returns the pattern one cycle
early), the order testbench, the DFT check, the floorplan check and the
scan_en check must each fail, and so must the comparison of a description
without the spare and of one with the spare a place late.

Limits
------

The simulations cover shifting alone. They do not check capture (a cycle with
scan_en at 0), which is timed by sign-off in the capture modes but not
simulated, at-speed behavior, setup or hold on the shift paths, clock skew,
or the reset and clock-gate paths in functional mode. The cell models run
without delays and without timing checks, and no SDF is read, so the timing of
shift mode rests on sign-off's shift mode alone. A zero-delay race between
clock tree levels would show up as a chain that returns the pattern early,
which fails. None showed up on the routed netlist, whose flip-flops sit 9 to
19 cells deep in the clock tree. The chains are not judged for fault coverage, and no ATPG is run
(Egret-CET design specification, section Test modes).
