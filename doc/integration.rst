Egret-CET integration notes
===========================

Egret-CET is a flat hard block for the sky130 chip, drawn on sky130_fd_sc_hd
with nine SRAM macros. Its outline is a 2:1 rectangle with the long edge west,
where all data ports lie. The supplies enter on horizontal met5 straps over the
whole block, and signals use met1 to met4 only, so no chip signal can cross
the block. This document gives what the chip needs to place, supply, route and
time the block. The functions of the ports are given in Egret-CET interface.

Outline
-------

The core is sized from the synthesized netlist: all instances after scan
insertion, the nine macros included and the tap cells left out, fill 45% of
it, and its height is twice its width. The die adds a margin of 10.12 um on
the west and east and 10.88 um on the south and north (22 sites and 4 rows).
The outline therefore follows the netlist until RTL freeze, and is fixed from
then on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value at RTL freeze
   * - die
     - 1,906.70 × 3,794.40 um (7,234,782 um²)
   * - core
     - 1,886.46 × 3,772.64 um, from (10.12, 10.88)
   * - instance area at the floorplan, macros included, no taps
     - 3,204,455 um², of which 2,467,020 um² macros
   * - utilization at the floorplan
     - 45.03%

The values are those of the flow run of the frozen RTL (TAPS = 12) whose
layout the second whole sign-off run judged (layout commit 5b2a8dd), and they
stay fixed while the RTL changes after freeze. In the release run the placed
cells and macros fill 48.75% of the core.

The block obstructs met1 to met4 over its whole outline, so the chip routes
no signal across it and reaches its pins across the west and south die edges.
Over the block met5 may carry only the chip's supply straps, on the block's
strap centres (see Supplies). The block's cells stay in its core, 10 um inside
the outline, and the chip keeps its own shapes the kit's spacing away from the
outline, as from any macro.

Pins
----

Coordinates are in um from the die's lower left corner. The west-edge pins
are met3 rectangles of 2.0 x 0.3 um against the die edge, on met3 tracks, at a
pitch of 6.8 um, in the order of Egret-CET interface, section Pin order, from
south to north (96 pins). The south-edge pins are met2 rectangles of 0.14 x
2.0 um on met2 tracks, at a pitch of 9.2 um, in the order core_clk,
core_rst_n, in_clk, in_rst_n, scan_mode, scan_en, scan_in[0] to scan_in[7],
scan_out[0] to scan_out[7]. The east and north edges have no signal pins.

The pin file below is written from the routed DEF by ``make handoff`` and
committed as handoff/egret_cet_pins.txt. ``make signoff`` fails when the
committed file differs from the one just built, and the floorplan check fails
when the routed DEF leaves the order of Egret-CET interface (it is run once on
the routed DEF with ci_index[3] and ci_index[4] swapped, and must fail there).
Each line gives the position in the order, the port, its edge, its layer and
the centre of its shape.

.. include:: ../handoff/egret_cet_pins.txt
   :literal:

Every port that switches has a buffer of its own inside the block, and the
clocks a tree. The port budgets of the block's constraints count from the mean
clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Driver and load
   * - ci_data, ci_index, ci_flags, ci_valid
     - in_clk
     - input delay 5.5 ns, at least 0
     - sky130_fd_sc_hd__buf_4
   * - ci_ready
     - in_clk
     - output delay 6.2 ns
     - 10 fF
   * - co_data, co_csi, co_index, co_flags, co_valid
     - core_clk
     - output delay 6.2 ns
     - 20 fF
   * - co_ready
     - core_clk
     - input delay 6.2 ns, at least 0
     - sky130_fd_sc_hd__buf_4
   * - scan_in, scan_out (shift)
     - core_clk, in_clk for chain 7
     - input delay 20 ns, output delay 25 ns
     - sky130_fd_sc_hd__buf_4, 10 fF
   * - core_rst_n, in_rst_n
     - asynchronous
     - at most 12.5 ns to every register
     - sky130_fd_sc_hd__buf_4

Supplies
--------

The block has one supply pair, vccd1 (1.8 V) and vssd1, which also supplies
the SRAMs. The supply pins are horizontal met5 straps 3.2 um wide that run the
full width of the die:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (y, um from the die's lower left corner)
     - Width
     - Pitch
   * - vccd1
     - 24.48 + 54.4·k
     - 3.2 um
     - 54.4 um
   * - vssd1
     - 51.68 + 54.4·k
     - 3.2 um
     - 54.4 um

In the release run this gives 70 vccd1 and 69 vssd1 straps. The chip's met5
straps over the block must lie on the same centres, or the chip must connect
to every strap at both die edges. Inside the block, met1 rails along the
rows join vertical met4 straps (1.6 um wide, 55.2 um pitch, vccd1 at
x = 37.72 + 55.2·k and vssd1 at x = 65.32 + 55.2·k) in the logic region, and
the met4 straps join the met5 straps. Over the macros only met5 runs; it
joins each macro's own vertical met4 stripes of vccd1 and vssd1. The static
drop target is 3% per rail, with 5 mW for each grid macro and 2 mW for the
coefficient macro. Sign-off solves the grid at tt_025C_1v80 and takes the 3%
against that corner's 1.80 V supply (54 mV). In the third release 1.1 record
run it measured a worst static drop of 0.65 mV, 0.036% of 1.80 V, with the
grid fed over every met5 strap of the block as the chip's straps would feed
it. The macros' share rests on their stated power, so the drop is an
estimate.

Power
-----

Sign-off estimates 75.0 mW at tt_025C_1v80 on the testbench's sustained 4K
workload in the third release 1.1 record run, with the switching activity of
that run on every pin (132.0 mW in release 1.0). Of this, 43.0 mW is the nine
SRAMs, 42.0 mW of it their stated power and the rest from the power tables of
their typical-only views, which charge every clock edge, so each SRAM is
clocked only in its access cycles. The standard cells take 32.0 mW, of which
the clock trees take 11.2 mW and leakage 0.15 mW. The SRAMs dominate and
rest on a typical-only view, and the activity is that of one workload, so the
figure is an estimate. The static drop above is computed with the stated 5
and 2 mW for the macros instead.

Floorplan
---------

The macros are those of Egret-CET design specification, section Memories.
The eight grid macros (sky130_sram_2kbyte_1rw1r_32x512_8) form a column
against the east edge of the core, one facing pair for each bank, bank 0 in
the south. In each pair the odd-symbol macro is in R0 with port 0 on its south
edge, and the even-symbol macro is in MX below it with port 0 on its north
edge, so that both face one channel of rows that holds the bank's registers
and tie cells. The column's budget is 8 macros of 416.54 um, four channels of
55 um, three back gaps of 10 um and 9 um at each end, 3,600 um in all. A taller
core widens the channels to at most 80 um and gives the rest to the two ends.
The back gaps and the ends face the unused port 1 of the macros; they hold
placement blockages and no rows, and carry only the wires of port 1. The
coefficient macro (sky130_sram_1kbyte_1rw1r_32x256_8) lies in R0 against the
north edge of the core, centred over the logic region, with port 0 facing
south. Should the core be shorter than the column, bank 3's pair moves west of
the column against the north edge and the coefficient macro lies south of it.

Every port-0 address pin of an SRAM is driven by a clkinv_8 beside the pin,
behind two more clkinv_8 and a buf_4, and meets the macro's own limit of 40 ps
(10% to 90%) at every corner, with 0.5 ps to spare at the slow corner. Port 1
is deselected and its address pins are tied low, so sign-off holds them to
the constraints' limit of 0.75 ns. The read registers of each macro lie in the
rows next to its dout0 pins, in the bank's channel.

Clock trees
-----------

Both clocks enter on the south edge and are buffered inside the block. Each
has its own tree of sky130_fd_sc_hd clock cells of drive 8 or less, built by
the tree builder with at most 32 registers on a leaf. The core_clk tree is of
clock inverters (clkinv_4, clkinv_8) below a clkbuf_8 root, and every clock
gate is copied by place so that no copy drives more than 64 registers. The
core_clk tree runs from its pin up the logic region to the loop cluster and into the four bank channels. The in_clk
tree serves only the FIFO's write side beside the ``ci_`` pins. Both clock pins
of every SRAM come from a clock gate of its own beside clk0, fed from the tree
one level above the leaf of that macro's read registers, so that the macro and
its read registers are clocked together. The gate passes an edge only in the
macro's access cycles.

The figures below come from ``make clock-report`` in the third release 1.1
record run, with sign-off's extracted parasitics of each corner
(runs/record_1_1_third.rst).
An arrival is taken midway between the early and the late rise at the clock
pin, as the port budgets count it. Levels are the clock cells (buffers,
inverters and clock gates) between the pin and a register, and skew is the
latest register arrival less the earliest.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Levels
     - Mean arrival
     - Earliest
     - Latest
     - Skew
   * - core_clk
     - ss_100C_1v60
     - 12 to 19
     - 3.884 ns
     - 3.634 ns
     - 4.129 ns
     - 0.494 ns
   * - core_clk
     - tt_025C_1v80
     - 12 to 19
     - 2.139 ns
     - 1.987 ns
     - 2.255 ns
     - 0.268 ns
   * - core_clk
     - ff_n40C_1v95
     - 12 to 19
     - 1.432 ns
     - 1.332 ns
     - 1.510 ns
     - 0.179 ns
   * - in_clk
     - ss_100C_1v60
     - 11 to 14
     - 3.303 ns
     - 3.226 ns
     - 3.364 ns
     - 0.138 ns
   * - in_clk
     - tt_025C_1v80
     - 11 to 14
     - 1.784 ns
     - 1.761 ns
     - 1.819 ns
     - 0.058 ns
   * - in_clk
     - ff_n40C_1v95
     - 11 to 14
     - 1.179 ns
     - 1.161 ns
     - 1.205 ns
     - 0.044 ns

core_clk reaches 12,257 registers through 1,989 clock buffers and inverters
and 297 clock gates and gate copies, and in_clk 701 registers through 178
clock cells and 16 gates. The 18 SRAM clock pins arrive between 3.558 and
4.197 ns at ss_100C_1v60 (mean 3.870 ns). Paths into the SRAMs rest on their typical-only
view, so the figures at those pins are estimates. The port budgets count from
the mean arrival at the block's registers, so the chip sees each port as if
clocked at that latency, which the Liberty views and the standalone SDC carry.

Resets
------

core_rst_n and in_rst_n are active low and asserted asynchronously. Each is
released through a synchronizer of its own domain, and each domain sees the
other's reset as a synchronized level. Each reset must be held for at least 8
cycles of both clocks, which is 109.4 ns at the functional periods (8 in_clk
cycles) and 400 ns in shift mode. A reset of one domain alone does the
following; Egret-CET interface, section Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect at the ports
   * - core_rst_n alone
     - co_valid is low during the reset, and the configuration returns to
       its defaults. The FIFO is flushed, ci_ready is low until it is empty,
       and the core drops cells up to the next frame start, then acquires.
   * - in_rst_n alone
     - ci_ready is low during the reset and until the FIFO is empty. The
       configuration is kept, the core sends a loss report on the output and
       drops cells up to the next frame start.
   * - both
     - Both of the above, without a loss report.

In the test modes the resets act straight from their ports. The constraints
hold them inactive in shift and atspeed and time them in capture as changed
by the tester (section Test). Every reset path is bounded by 12.5 ns in func
mode.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops in the release run
   * - 0 to 6
     - core_clk
     - 1,751 each
   * - 7
     - in_clk
     - 701

The modes and the chains' clocks are those of Egret-CET design
specification, section Clocks and modes. The chains run from scan_in[n] to
scan_out[n] and are stitched by placement:
each chain takes a strip of the die, up its west half and down its east half,
so that both ends lie near the south edge. No chain changes clock, and none
ends on a synchronizer's first stage. In shift mode scan_mode and scan_en are
1 and both clocks run at 20 MHz; scan inputs are due 20 ns and scan outputs
25 ns after the clock at the registers. The chip must hold scan_mode and
scan_en at 0 in functional operation.

Test
----

The block is tested by full scan from release 1.3 on, in the four modes of
Egret-CET design specification, section Test modes. No ATPG tool runs on this
machine at the block's size, so no patterns, fault list or fault coverage come
with the block. The chip's ATPG must generate them from the netlist, the chain
description and the rules below.

Test setup
~~~~~~~~~~

Test setup sets scan_mode to 1 and keeps it there until the end of the test.
Both resets are held at 1, both clocks are stopped low, and the chains are
then shifted. Both resets stay at 1 whenever scan_en is 1.

Shift
~~~~~

scan_en is 1 and both clocks pulse together at 50 ns. scan_in is driven 20 ns
and scan_out is strobed 25 ns after the clock at the registers, as in shift
mode's constraints. A chain of n flip-flops needs n shift cycles, so a pattern
takes 1,756 shift cycles, those of the longest chain. Each chain's order,
clock, length and polarity are given by the chain description
(egret_cet_scan_chains.txt, Egret-CET scan chains, section Chain description).

Slow capture
~~~~~~~~~~~~

After the last shift pulse, scan_en falls in a tester cycle in which no clock
pulses. The pattern then pulses one clock, core_clk or in_clk, once or more at
50 ns, and scan_en rises in a following cycle without a clock pulse. A
pattern never pulses both clocks.

While scan_en is 0 a slow capture pattern may pulse core_rst_n, in_rst_n or
both. A reset changes only in a tester cycle in which no clock pulses, both
when it falls and when it rises, 20 ns after the cycle's clock edge at the
registers, as scan_in does in shift. Counted from the edge at the pins, the
constraints allow 20 to 25 ns into the cycle, which covers the clock's
insertion delay at every corner. A pulse therefore lasts whole tester cycles,
and the constraints time the reset paths in capture mode from that change to
the next clock pulse, with recovery and removal (Egret-CET design
specification, section Test modes). Each reset resets its own domain's
registers at once and reaches the other domain only through a synchronizer,
which moves only when that domain's clock pulses. A pattern that asserts a
reset before it unloads tests the stuck-inactive faults of the reset and set
pins.

At-speed capture
~~~~~~~~~~~~~~~~

At-speed patterns are launch-on-capture. After the last shift pulse and a
cycle in which scan_en falls, the clock of one domain pulses twice at its func
period (12.5 ns for core_clk, 13.672 ns for in_clk), and scan_en rises after
the second pulse. The launch pulse may follow the last shift pulse by any
number of 50 ns cycles. Both resets stay at 1, since the constraints time
no reset path at the func periods. The pulse pair is the chip's to make, from
its own clock generator or test clock controller.

Domain rule
~~~~~~~~~~~

One clock captures per pattern, which the chip's ATPG must enforce. A pattern
with core_clk captures tests the 12,263 flip-flops of chains 0 to 6 and the
macros' clocks, and one with in_clk the 701 of chain 7. The crossings of the
input FIFO are timed with a bound and no hold check in every mode, so a
pattern that pulsed both clocks could fail on a crossing.

SRAMs and masks
~~~~~~~~~~~~~~~

The nine SRAM macros are not scanned and have no memory test in the block.
The ATPG must model them as black boxes with unknown outputs and take its
unload masks from its own simulation of unknown values, because a read
register captures the macro's output whenever its read_pending flip-flop is 1
and a capture of two pulses carries that value further. Shift may write the
macros, since their clock gates are open in shift. The cell input ports and
co_ready must be driven by the chip in every pattern, from the neighbouring
core's scanned outputs or from constants, or be taken as unknown. Faults on
the logic that only drives macro inputs and on the read data are untestable,
at least 1,420 stuck-at faults (Egret-CET design specification, section Test
modes).

Test power
~~~~~~~~~~

``make test-power`` estimates the power and static drop of shift and of one
at-speed capture cycle on the ECO layout at tt, with every flip-flop output
toggling with a probability of 0.5 a cycle, every clock gate passing every
edge and the SRAMs at their Liberty power plus the stated 5 and 2 mW. In the
at-speed figure both clocks run at their func periods, an upper bound, since a
pattern pulses one clock. The figures are those of the release 1.3 record run
and are estimates, because the SRAMs have typical views only and the activity
is stated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power on the grid
     - Static drop at tt_025C_1v80, vccd1 and vssd1
   * - shift, 20 MHz, scan_en 1
     - 157.2 mW
     - 0.913 and 0.705 mV (0.051% and 0.039% of 1.80 V)
   * - at-speed capture cycle, scan_en 0
     - 501.8 mW
     - 1.750 and 1.580 mV (0.097% and 0.088% of 1.80 V)

The 3% limit is taken against the same 1.80 V supply of tt_025C_1v80, the
corner at which the grid is solved, as in sign-off's drop check (54 mV). Both
lie far inside it. The chip must still budget the at-speed cycle's current,
about seven times the workload's, in its own supply.

Test-mode views
~~~~~~~~~~~~~~~

Release 1.3 adds timing models for capture and atspeed at each corner,
egret_cet_capture_CORNER.lib and egret_cet_atspeed_CORNER.lib, beside those
of func and shift, with standalone SDC files of each mode. They are written
and read back as the other models are (section Timing models).

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the final routed
layout, each timing view in a session of its own with only its corner loaded.
``make handoff-check`` reads each standalone SDC back, and ``make views-check``
reads the abstract into the router and the timing models into the timer and
compares them with the flat timing of the routed block. ``make signoff`` runs
all three. CORNER stands for ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95, and
MODE for func or shift, and from release 1.3 on also capture or atspeed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - egret_cet.gds
     - layout, with the cells' and SRAMs' layouts merged and the pin shapes
       drawn as metal (datatype 20) as well as pins (datatype 16)
   * - egret_cet.lef
     - abstract of the block: outline, signal pins on met2 and met3, the met5
       supply straps as the pins vccd1 and vssd1, and obstructions over the
       whole die on met1 to met4 (li1 and the wells too)
   * - egret_cet.v
     - final netlist, without tap and fill cells
   * - egret_cet_power.v
     - final netlist with the supply pins of every cell and of the block,
       for the chip's LVS; tap and fill cells hold no device and are left out
   * - egret_cet_pins.txt
     - pin file (see Pins)
   * - egret_cet_CORNER.spef
     - parasitics of the corner
   * - egret_cet_MODE_CORNER.sdc
     - standalone constraints of the mode, resolved at the corner
   * - egret_cet_CORNER.lib
     - timing model of the corner in func mode, with the clocks' insertion
       delay and the block's derate in its arcs
   * - egret_cet_shift_CORNER.lib
     - timing model of the corner in shift mode, alike
   * - egret_cet_capture_CORNER.lib, egret_cet_atspeed_CORNER.lib
     - timing models of the corner in the capture modes, alike (release 1.3)
   * - egret_cet_scan_chains.txt
     - scan chain description, written from the final netlist (release 1.3,
       Egret-CET scan chains, section Chain description)
   * - egret_cet_views_MODE_CORNER.sdc
     - the standalone constraints of the mode without set_driving_cell, from
       which the timing model of the mode and corner was written

The abstract, the six timing models and the pin file of release 1.1 are also
committed in handoff/, beside the scripts that write them, and those of the
ECO layout in handoff/release_1_3, with the twelve models of the four modes
and the scan chain description (release 1.2's six models stay in
handoff/release_1_2). Each whole sign-off run compares
the committed abstract and models with those just built from its layout.

Parasitics
~~~~~~~~~~

Each corner's parasitics are extracted from the final DEF with the kit's
extraction rules for the RC extreme that sign-off times that corner with, and
with the via resistances of the kit's nominal technology LEF at every corner.
The files are equal to those of sign-off's slack run on the same layout, but
for the date line.

.. list-table::
   :header-rows: 1

   * - Corner
     - RC rules
     - core_clk port net
     - Mean core_clk arrival
     - Mean in_clk arrival
   * - ss_100C_1v60
     - maximum
     - 8.985 fF
     - 5.0933 ns
     - 2.3947 ns
   * - tt_025C_1v80
     - nominal
     - 8.589 fF
     - 2.7908 ns
     - 1.3037 ns
   * - ff_n40C_1v95
     - minimum
     - 8.000 fF
     - 1.8513 ns
     - 0.8721 ns

Constraints
~~~~~~~~~~~

The block's working SDC takes its mode from the environment and counts the
port budgets from the mean clock arrival through procedures of the sign-off
installation, so no other timer can read it. The standalone SDC of a mode and
corner is that SDC as the timer holds it once it has been read with the
corner's parasitics and the clocks propagated. Every number is resolved, and
it sources no file and reads no variable. Times are in ns and capacitances in
pF, the units of the Liberty files. Each port delay names, as its reference
pin, the clock pin of the register whose arrival lies nearest to the mean of
its clock at that corner. The chip's timer, with the hand-off netlist and the
same corner's parasitics, then counts each budget from the latency that
sign-off counts it from. The register differs between corners, which is why
the constraints are given for each corner. In the release run both modes name
these registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk
     - in_clk
   * - ss_100C_1v60
     - u_core.u_interpolator.gen_waiting[5].frame_point[19]$_DFF_P_/CLK
     - u_fifo.gen_word[15].stored[13]$_DFF_P_/CLK
   * - tt_025C_1v80
     - u_core.u_interpolator.gen_phase[1].gen_word[2].word[18]$_DFF_P_/CLK
     - u_fifo.gen_word[11].stored[19]$_DFF_P_/CLK
   * - ff_n40C_1v95
     - u_core.u_estimator.time_count[7]$_DFF_P_/CLK
     - u_fifo.gen_word[4].stored[28]$_DFF_P_/CLK

``make handoff-check`` reads each standalone SDC in a fresh timer session
with the hand-off netlist, the corner's Liberty files and parasitics, and no
file of the project. The session refuses to source a file or read an
environment variable, and any warning or error fails the check, so an object
that matches nothing or a command that the timer can't read is caught. Three
bad inputs must fail it as well: an SDC that names a missing port, one that
calls a procedure of the sign-off installation, and the working SDC itself.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with only that corner's
library loaded, from the corner's parasitics and the standalone constraints of
one mode without the set_driving_cell lines, so that no view carries a port
driver in its arcs. Every model holds one cell, egret_cet. The chip loads
egret_cet_CORNER.lib for functional analysis and egret_cet_shift_CORNER.lib
for scan shift. Path exceptions with -through or -to are left out of the
models, which can make them tighter than the block. Paths that touch the SRAMs
rest on their typical-only Liberty view at every corner, so the timing figures
of those paths are estimates.

Every data input has a setup and a hold arc against its clock, and every
output a clock-to-output arc with late and early times, all counted from the
clock port, so they carry the clocks' insertion delay. The early times stand
in the groups marked with an sdf_cond, which the chip's timer must read as
the early ones. The scan inputs and outputs have arcs in both modes, since the
scan flip-flops check their data and scan inputs whatever scan_en holds. On
the release layout the shift models therefore differ from the func models
only in the minimum period of in_clk (5.62 ns against 6.48 ns at
ss_100C_1v60). scan_en and scan_mode have no arc in either mode, because each
mode holds them constant (0 in func; scan_mode 1 and scan_en 1 in shift and
0 in capture and atspeed), and scan_en's change between shift and capture is
measured on the layout instead (section Test). The resets have no arc either, because they
assert asynchronously and are released through synchronizers inside the
block, and their bound of 12.5 ns ignores clock latency, which a model can't
express. Inside the block each reset reaches every register within the 12.5 ns
that the block's constraints allow, and the chip needs no timing between a
reset and a clock at the pin. In shift and atspeed both resets are held
inactive, and in capture they change only as section Test allows.

Derates
^^^^^^^

Every arc of the models carries the block's own on-chip variation derate
(0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on the SRAMs' own
delays), so the chip must leave the models out of its own derates. The checks
allow no other rule. A setup or hold arc is one table that holds the
difference between a data delay and a clock delay inside the block, each
derated in its own direction, and the chip's timer can only scale the whole
table. A check derate (-cell_check) scales the difference, and a delay derate
(-cell_delay, or one with no kind given) does not reach a check at all. The
model writer folds the derates into the checks (setup, hold, pulse width and
minimum period) but writes the clock-to-output arcs at nominal delay, so
``make handoff`` scales their late groups by 1.05 and their early groups by
0.95. This is exact, because every cell and wire on those paths has the same
derate and no path to an output runs through an SRAM. The clock tree path
groups of core_clk and in_clk are not timing arcs. They give the chip's clock
tree builder the insertion delay and stay nominal. Each corner's model then
serves both setup and hold at that corner. Arcs of the release layout at
ss_100C_1v60, in ns, at the smallest clock slew and load:

.. list-table::
   :header-rows: 1

   * - Arc
     - Written without derates
     - Written with the block's derates
     - Hand-off model
   * - co_ready hold, rising
     - 3.4651
     - 3.7546
     - 3.7546
   * - co_ready setup, rising
     - −1.4581
     - −1.1091
     - −1.1091
   * - co_data[0] clock to output, late, rising
     - 6.7070
     - 6.7070
     - 7.0424
   * - co_data[0] clock to output, early, rising
     - 6.6974
     - 6.6974
     - 6.3626

With its own derates in place, the chip's timer runs these commands for the
model, whichever mode and corner it loads:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */egret_cet]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */egret_cet]
   set_timing_derate -cell_check -early 1.0 [get_lib_cells */egret_cet]
   set_timing_derate -cell_check -late 1.0 [get_lib_cells */egret_cet]

The same commands on the block's instance in place of its library cell give
the same figures. The chip's derates of its own cells and of its wires up to
the block's pins stay as they are, so each part of a path across the boundary
is derated exactly once. The differences from the block's flat timing at
ss_100C_1v60 in func mode, in ps, with positive figures where the model is
pessimistic, show what each omission costs. They were measured on the layout
of commit 514102d, whose models were still written with inputs that carry one
signal switching together (see Checks below), which gave the 30.6 ps on the
hold of co_ready:

.. list-table::
   :header-rows: 1

   * - Chip's commands for the model
     - Input setup
     - Input hold
     - Output late
     - Output early
   * - the four above
     - −1.3 to +0.3
     - −0.1 to +30.6
     - +5.3 to +8.9
     - −1.6 to +3.7
   * - none
     - −1.3 to +0.3
     - −0.1 to +30.6
     - +214.8 to +382.7
     - +189.4 to +333.5
   * - none, with a check derate of 0.95 and 1.05 on the chip
     - −141.1 to +24.5
     - −185.4 to −76.1
     - +214.8 to +382.7
     - +189.4 to +333.5

Checks
^^^^^^

``make views-check`` reads the abstract with the technology LEF alone in a
fresh router session and compares its outline, pins and layers with the
routed DEF and the pin file. It then times each model of each mode in a fresh
timer session inside a wrapper that connects every port, under the
constraints that the model was written from, with the block's derate of cells
and wires standing for the chip's own and the four commands above. It times
the routed netlist flat with the same corner's parasitics under the same
constraints and the block's own derates. Port delays count from the clock
ports in both sessions. For every port it compares the latest and earliest
arrival that the setup and hold checks allow at an input, and the late and
early arrival at an output. A model may be optimistic by at most 5 ps in any
of these figures, and pessimistic by at most 10 ps, or by 1% of a hold or
clock-to-output figure where that is more. The bounds are several times the
largest optimism measured and just above the largest pessimism. The layout
tool that writes the models times by default the inputs of one gate that
carry one signal as switching together, which shortens their early delay,
while the timer and sign-off take them one by one. That gave the hold of
co_ready 30.6 ps of pessimism on an earlier layout (the last gate, an
a22o_1) and the hold of ci_valid 39.3 ps on the present one (an a32o_1), so
the models are now written with the inputs taken one by one, as sign-off
takes them (tools/README.rst). The check must fail on the abstract with a pin removed or a layer renamed, on the
models of the clock-tree database of the same block in both modes, with wires
estimated from placement, against the routed block, and on the func model at
ss_100C_1v60 without the four commands. The differences of the models against
flat timing on the layout of commit ce0dfb6 (``make views-check`` in the
third record run) were, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output late
     - Output early
   * - ss_100C_1v60
     - −0.7 to +0.5
     - −0.6 to +0.7
     - +4.2 to +8.8
     - −1.5 to +5.8
   * - tt_025C_1v80
     - −0.4 to +0.9
     - −0.2 to +0.5
     - +0.0 to +5.7
     - −0.9 to +3.1
   * - ff_n40C_1v95
     - −0.2 to +0.5
     - −0.3 to +0.1
     - +0.1 to +1.8
     - −0.1 to +1.9

The func and shift models gave the same ranges at every corner. The models of
the clock-tree database differ from the routed block's flat timing by −456.8
to +392.9 ps at ss_100C_1v60 in both modes, and the func model without the
four commands by +217.8 to +391.5 ps, and all three fail, as they must.

The abstract obstructs met1 to met4, li1 and the wells over the whole outline,
so the chip's router reaches each signal pin from outside the block, across
the die edge. met5 carries only the supply straps, which are the pins vccd1
and vssd1, and is not obstructed.

Release 1.2
-----------

Release 1.2 adds one configuration bit, FIXED, bit 8 of DEFAULT_CLASS, which
fixes the Doppler and delay-spread classes at those of DEFAULT_CLASS
(Egret-CET interface, section Fixed classes). It is made as an ECO on the
release 1.1 layout, so the chip keeps its floorplan of the block.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against 1.1
   * - outline, pins, pin order, met5 straps and their vias
     - unchanged; the abstract (handoff/release_1_2/egret_cet.lef) and the
       pin file equal release 1.1's byte for byte
   * - netlist and layout
     - 155 cells added (6 of them flip-flops) and 70 removed, no standing
       cell moved, 430 nets routed anew, all on met1 to met4, as sign-off
       counted them in the release 1.2 run at commit 0ea6cb2
   * - timing models
     - new files under handoff/release_1_2, written from the ECO layout as
       1.1's were; the port arcs are those of the same paths
   * - parasitics, standalone SDC, GDS
     - written by ``make eco-handoff`` into build/eco/handoff, named as in
       release 1.1
   * - scan
     - the six new flip-flops are in core_clk chains, each after its nearest
       register of the same clock, so chain 1 holds 1,752 flip-flops and
       chain 3 1,756, against 1,751 in every core_clk chain of release 1.1
   * - software
     - DEFAULT_CLASS bit 8 reads back as written and reads 0 after reset

Release 1.1 ignores bit 8 of DEFAULT_CLASS, which reads 0 whatever was
written, so software written for release 1.1 may set it. Release 1.1's own
configuration case writes 0xb7b6, for example. On release 1.2 such a write
sets FIXED and fixes the classes of every later symbol. Software for both
releases must write bit 8 as 0 unless it means to fix the classes.

The ECO is reapplied from the committed files alone. ``make eco-gds``
rebuilds the release 1.1 database from the unchanged stages, applies
eco/rtl.patch and eco/tb.patch to copies of rtl/ and tb/ under build/eco,
synthesizes the patched RTL with the released synthesis script, copies the
changed logic into the 1.1 final database (scripts/eco_netlist.py, then
flow/13_eco_edit.tcl) and repairs and routes the changed nets
(flow/14_eco_route.tcl). ``make eco-handoff`` writes its views and
``make signoff-1-2`` judges it under signoff/egret_cet_eco.toml, whose
[frozen] table holds it to the 1.1 layout, and ``make signoff-1-1`` judges
release 1.1 under signoff/egret_cet.toml.

Release 1.4
-----------

Release 1.4 is release 1.2's layout with spare cells and decap added in its
free rows, a base for later fixes made in metal and vias alone (Egret-CET
design specification, section Release 1.4 base revision). Its function,
ports and timing arcs are release 1.2's.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against 1.2
   * - outline, pins, pin order, met5 straps and their vias
     - unchanged; the abstract (handoff/release_1_4/egret_cet.lef) and the
       pin file equal release 1.3's byte for byte
   * - layout
     - 2,083 spare cells in 206 groups, 410 tie cells and 296,053 decap
       cells (3.47 mm2) added in place of fill; no standing cell moved or
       removed, no standing net with other pins or wiring
   * - netlist
     - the standing netlist with the spares and their ties, whose outputs are
       open; decap, fill and taps are left out as in earlier releases
   * - timing models
     - new files under handoff/release_1_4 for the four modes, written from
       the base revision's layout as 1.3's were
   * - scan
     - the chain description equals release 1.3's flip-flop by flip-flop;
       the 287 spare flip-flops stand in no chain, with CLK, D, SCD and SCE
       tied low and RESET_B high, and count as non-scan until a change uses
       them
   * - cell area and power
     - the spares and ties add 21,127 um2, within release 1.1's cell area;
       decap cells are fill to sign-off and not in its cell area, and add
       about 12.2 nF between the rails and 959 nW of leakage at tt (the
       library's figures, estimates)

A later change is mapped onto the spares by ``make metal-layout
METAL_EDITS=...`` with the edits of scripts/eco_netlist.py --metal-only. It
adds, removes and moves no cell, so only the metal and via masks change. A
function that the nearest group lacks is built from a proved composition of
spares, and the script names the gate when nothing within 120 um fits.
At commit 4f18750, ``make signoff`` rebuilds release 1.1, the release 1.2 ECO
layout, which must equal the digest in spare/release_1_2_final_def.sha256,
and the base revision, and judges the last under signoff/egret_cet_spare.toml.

Release 1.6
-----------

Release 1.6 is a new layout of the release 1.5 function, LOSS_COUNT included,
with two mends (Egret-CET design specification, section Release 1.6 layout):
the points of a PP1 frame closing symbol whose pilot lies on the odd carrier
are no longer held, and a reset that falls at the clock edge that moves a
FIFO pointer, writes a FIFO word or writes a tap can no longer leave those
bits part old and part new. The spare stage of release 1.4 runs on the new
layout, so release 1.6 is the base revision for later changes in metal.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6 against 1.4
   * - outline, pins, pin order, met5 straps and their vias
     - unchanged; the pin file (handoff/release_1_6/egret_cet_pins.txt)
       equals release 1.4's byte for byte, and the abstract differs only in
       its antenna figures
   * - layout
     - placed and routed afresh; 2,054 spare cells in 195 groups and 401 tie
       cells in the free rows
   * - timing models
     - new files under handoff/release_1_6 for the four modes and three
       corners
   * - scan
     - 13,019 flip-flops in eight chains (handoff/release_1_6/
       egret_cet_scan_chains.txt); the spares stand in no chain
   * - ports
     - ci_ready keeps its cycle timing in traffic and may rise one core
       cycle later after a reset; a word reaches the core one in_clk cycle
       later than in release 1.5, within the bounds of Egret-CET interface,
       section Cell stream

``make signoff`` builds release 1.6 from the patched sources, adds the spares,
writes the hand-off views and judges the result under signoff/egret_cet.toml.
Release 1.6 passes sign-off but is not signed off, because core_clk's mean
arrival at ss is 4.491 ns against the project's target of 4.2 ns.

What was not run
----------------

From release 1.3 on the block is timed in func, shift, capture and atspeed
mode. No ATPG was run, because none that runs at the block's size is
installed, so there are no patterns and no fault coverage. The chains' shift
and their order are simulated on the final netlist, and the capture modes are
timed but not simulated. The SRAMs are timed
and powered from their typical-only views at every corner, so every path into
or out of a macro, the static drop and the power are estimates at the slow and
fast corners. The block was not timed in the chip, and the chip's own on-chip
variation and crosstalk are not part of these figures. The derate commands
for the models were tried in one timer only, the one that the views check
runs, with the block's derate standing for the chip's. The LVS netlist with
supplies was written but not run through an LVS of the chip.
