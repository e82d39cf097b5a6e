Egret-CET verification
======================

The block is verified against a bit-exact reference model in Python, which
follows Egret-CET design specification and Egret-CET interface word for word.
The model also drives a channel simulator that writes the test cases, so every
case is a stream of input words with the output words that the block must
return. The self-checking SystemVerilog testbench reads those cases, drives
the ports at the functional clock periods and compares every output word.

Reference model
---------------

The model (model/) works on words, not cycles. It keeps the configuration, the
acquisition state, the grid of the two previous symbols, the window, the
estimator's sums and the raw-sample store, and for every input word it returns
the output words in order. It holds no pipeline timing, because every output
word is a function of the input words before it alone. The only exception is a
reset in mid-traffic, where the words lost depend on timing (see Resets below).

The channel simulator makes DVB-T2 cells: random data in the constellation in
use (with rotation and the cyclic Q delay where enabled), pilots with the
reference sequence, PN chip and boosts, continual pilots flagged on their
carriers, a multipath channel with Doppler, and noise, quantized to 12 bits with
256 as the unit amplitude. model/coefficients.py designs the class tables
(Wiener time and frequency coefficients for each class, and the thresholds),
and the generator writes them into every case as configuration words.

Case files
----------

A case is one text file tests/cases/NAME.vec, written by model/generate.py,
which must not be edited by hand. Numbers are hexadecimal without a prefix.
Lines are:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``# text``
     - comment
   * - ``S EVENT CUT``
     - a new segment. EVENT is ``none``, ``in``, ``core`` or ``both``, the
       reset that comes before this segment. CUT is the number of the previous
       segment's input words after which the reset is asserted, in decimal
       (the rest of that segment is not sent)
   * - ``I FLAGS INDEX DATA``
     - one input word, two, three and six digits
   * - ``O FLAGS INDEX CSI DATA WORD``
     - one expected output word, and the number (decimal, from 0 in the
       segment) of the input word that caused it

Every case begins with ``S none -1``. Within a segment the output words must
come exactly as listed. Before a reset, the outputs of the segment that the
reset cuts must be a prefix of that segment's list. After the reset the next
segment's list applies in full. For an input reset that list begins with the
loss report (kind 2, cause 1, word number −1) unless the core was dropping, and
the generator keeps configuration words and frame starts out of the last 32
words before a cut, so that the words lost in the FIFO never change the
outcome. The model writes the next segment's
list for the state that the reset leaves: the configuration kept for ``in``, and
every register at its reset value for ``core`` and ``both``.

Testbench runs
--------------

The testbench (tb/egret_cet_tb.sv) has twelve runs at most, together under 40
seconds in Verilator, each with a watchdog. Each run is named by its plusargs,
and a run may send a second case after the first. Besides the word comparison,
every run checks the decided cells and the symbol reports against its own count
of symbols since each restart (Egret-CET testbench, section Checks).

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Review findings
   * - test=frames
     - 2K and 4K, PP1 to PP8, QPSK and 16-QAM rotated and not, whole frames
       with P2 and closing symbols and PN chips of 1
     - R1, R2
   * - test=pilots
     - 64-QAM and 256-QAM on pilots alone, with continual pilots
     -
   * - test=backtoback
     - back-to-back 4K symbols at the full input rate, with random output
       back-pressure
     - R5
   * - test=config
     - every register and table written and read back, tap writes around the
       load slots, threshold writes around symbol ends, an FFT size change in
       mid-stream
     - R10
   * - test=restart
     - acquisition after each kind of restart: core reset, input reset,
       out-of-order cell, mode change
     - R3
   * - test=input_reset
     - input reset with the FIFO full, with and without the source restarting,
       and an index jump
     - R8
   * - test=resets
     - each reset alone in mid-traffic and both together, at the minimum
       length, at each cycle of a transfer between the clocks, with a word
       offered in the first cycle after each reset ends
     - R9
   * - test=stagger
     - a core reset followed by an input reset that begins while the write
       side still sees the core reset, with a tight bound on ci_ready's return
     - R9
   * - test=random_start
     - the resets from a random start state
     - R9
   * - test=doppler
     - a speed change that the Doppler and delay-spread classes follow, with
       extended carriers, and a threshold write during the threshold reads
     - R4
   * - test=workload
     - sustained 4K traffic over several Doppler classes at the functional
       periods, with stalls before symbol ends and around configuration words
     - R7
   * - test=pilots_tracking, then=sparse_acquisition
     - pilots-only operation: 4K PP7 64-QAM through a moving channel, where
       held lattice points, interpolated grid writes and the predictions made
       from them are equalized, then 2K acquisition on PP5 up to the first
       decisions, after a reset of both domains
     - S2

The workload run also gives the activity for power. Several times, shortly
before a symbol end and around configuration words, it holds co_ready low until
the input FIFO is full (ci_ready low) and then releases it while the source
keeps sending at its highest rate. Over each drain, from the release until the
FIFO is first found empty, it counts the core cycles and the input words whose
outputs left in that time, and it prints the worst ratio as
``FIGURE cycles_per_cell N``, which must be 8 or less. A configuration write
counts as a word although it sends no output.

Release 1.2 runs
----------------

Release 1.2 adds FIXED, bit 8 of DEFAULT_CLASS (Egret-CET interface, section
Fixed classes), as an ECO on the signed-off release 1.1. The released RTL and
testbench stay as they are, with their twelve runs unchanged, and the ECO's
bench runs the patched RTL with the patched testbench (build/eco/rtl and
build/eco/tb) in the twelve runs of the ECO's design description, as many as
sign-off allows. These are the release 1.1 runs with three changes.

The release 1.1 configuration run cannot pass unchanged on the patched RTL. It
writes 0xb7b6 to DEFAULT_CLASS, which sets the now defined bit 8, and reads the
register back, so the patched RTL returns 0x01b6 where the case expects 0x00b6
(output 117, for input word 229). Its release 1.2 twin config_1_2 therefore
runs in its place. It has the same input words, and that read is its only
different output. The 1,861 words between the writes of 0xb7b6 and 0x0033 are
all configuration words, so FIXED never reaches an active copy, and no other
release 1.1 case sets bit 8. The other eleven release 1.1 runs pass on the
patched RTL as they are.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Review findings
   * - test=config_1_2
     - the configuration run's input words with release 1.2's read-back of
       DEFAULT_CLASS, in place of test=config
     - F10
   * - test=resets, then=fixed_resets
     - the resets run, then FIXED across a pattern change, a core reset and an
       input reset, with at least 5 reports judged by the fixed-classes check
     - F7
   * - test=doppler, then=fixed_ramp
     - the Doppler run, then FIXED set, changed and cleared in a Doppler ramp
       with decisions, with at least 9 reports judged by the fixed-classes
       check
     - F7

Both new cases are chained with ``+then`` onto a short run, and each run names
with ``+fixed_reports`` the number of its symbol reports that the bench must
judge against the classes that it wrote (Egret-CET testbench, section Release
1.2 bench). The model's headers count where release 1.2 differs from release
1.1 on the same input, in 10 of 14 symbol reports and 17,044 output words of
fixed_ramp, and in 2 reports and 206 output words of fixed_resets.

fixed_ramp is 2K PP4 rotated QPSK over a frame's first 14 symbols, 8 P2 and 6
with decisions, while the Doppler of three paths rises from 0.01 to 0.14
cycles per symbol, with MIN_TERMS 24 and DEFAULT_CLASS 0x031 at first. Its
DEFAULT_CLASS writes are listed below, each with the case of Egret-CET
interface, section Fixed classes, that it takes (classes given as Doppler and
delay spread):

.. list-table::
   :header-rows: 1

   * - Written in
     - Value
     - Case
     - Symbols and reports
   * - symbol 2, cell 10, read back
     - 0x10f
     - FIXED set before cell 16
     - symbol 3 gives 15 and 0 as next, symbol 4 is the first to use them
   * - symbol 4, cell 1000
     - 0x190
     - classes changed while FIXED stays set
     - symbol 5 still uses 15 and 0 and gives 0 and 9 as next, symbol 6 uses
       0 and 9
   * - symbol 5, cell 10, read back
     - 0x090
     - FIXED cleared
     - symbols 6 and 7 use 0 and 9, symbol 8 the selected classes
   * - symbol 8, cell 1200, read back
     - 0x12c
     - FIXED set after cell 31
     - symbol 9 gives 12 and 2 as next, symbol 10 is the first to use them
   * - symbol 10, cell 10
     - 0x02c
     - FIXED cleared
     - symbols 11 and 12 use 12 and 2
   * - the word after the end cell of symbol 11, read back
     - 0x105
     - FIXED set in the word after an end cell
     - symbol 12 gives 5 and 0 as next, symbol 13 uses them

fixed_resets runs 2K P2 symbols from a frame start with DEFAULT_CLASS 0x112
(FIXED, classes 2 and 1) and the lag-3 thresholds 0 to 4 at 0xffff, so that
every symbol end selects delay-spread class 5, which no fixed class is. Its
symbols are counted here as sent:

* A pattern change from PP2 to PP4 restarts symbol 1, and symbols 0 to 2 and
  the first 100 cells of symbol 3 use the fixed classes.
* A core reset there clears FIXED, and DEFAULT_CLASS reads 0. The restarted
  symbol 4 and symbol 5 use classes 0, symbol 5 reports class 5 as next, and
  the first cells of symbol 6 use it.
* FIXED is set again at cell 10 of symbol 5 (0x113, classes 3 and 1), and an
  input reset falls 100 cells into symbol 6. DEFAULT_CLASS then reads back with
  bit 8 set, and the restarted symbol 7, symbol 8 and the first 100 cells of
  symbol 9 use the fixed classes.

DEFAULT_CLASS is also read after each write and in symbol 1.

CI runs the ECO's sources and the lock, design and bench checks of the ECO's
sign-off configuration on every landing, beside those of the release 1.1
configuration.

Release 1.5 runs
----------------

Release 1.5 adds LOSS_COUNT (Egret-CET interface, section Loss count). Its
bench runs the patched RTL and testbench under build/metal in twelve runs,
which is what sign-off allows: nine runs of release 1.2 as they are, and the
three runs below. Each of these sends a case that the model writes for release
1.5 and then, after a reset of both domains, the case of one of the other
three release 1.2 runs (restart, input_reset and stagger) with that run's
options. Every earlier case that the bench runs gives the same outputs under
release 1.5, since none of them reads 0x00F after a loss report.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Review findings
   * - test=loss_count, phase=2, loss_reads=340, then=restart, then_phase=6
     - the reset value, losses by each kind of out-of-order cell, clears by
       0x0000 and 0xffff, a write and a loss next to each other both ways
       round, reads just before and just after a loss, reads and writes of
       0x00e, 0x010, 0x08f, 0x40f and the other single-bit neighbours of
       0x00f, and of 0x00f with ci_index[11] each way, reads around a symbol
       start and a pattern change, 300 losses with a read after each
       (saturation and bits 15:8), eight input resets each cut after a read,
       one at each phase, an input reset while dropping, a core reset and
       both resets together, then the restart case
     - M6
   * - test=loss_count_fifo, fill_at_cut, all_cuts_filled, phase=4,
       loss_reads=4, then=input_reset, then_fill_at_cut, then_phase=3
     - a write and a read of 0x00f sent last before an input reset with the
       FIFO full, both discarded, and a write carried out before an input
       reset, then the input_reset case
     - M2
   * - test=loss_count_resets, offer_at_reset, reset_at_answer, phase=1,
       loss_reads=6, then=stagger, then_stagger, then_phase=5,
       then_ready_within=16
     - a write and a read of 0x00f accepted in the in_clk edges just after
       core_rst_n falls, both discarded, and two input resets while the
       answer to a read of 0x00f waits at the output, one of them after a
       write, then the stagger case
     - M2

Three options place a word exactly against a reset. With ``+offer_at_reset``
the last word before each core reset is offered as core_rst_n falls and must
be accepted in the three in_clk edges that follow. With ``+reset_at_answer``
the last word before each input reset must be a read request, the sink holds
co_ready low once its answer reaches the output, and the reset falls while the
answer waits there. With ``+all_cuts_filled`` a cut that does not find the
FIFO full fails the run. The words that such a run keeps from the core are
queued in the case: they stand last in their segment without outputs, and the
model does not carry them out. Read requests may stand among the last 32 words
before a cut, since a read lost in the FIFO changes no state.

In the release 1.5 bench the options that place resets and cuts belong to a
case: ``+phase``, ``+fill_at_cut``, ``+all_cuts_filled``, ``+offer_at_reset``,
``+reset_at_answer``, ``+stagger`` and ``+ready_within``. The first case takes
them as written, and the case named by ``+then`` takes its own with the prefix
``then_`` (``+then_phase=6``). A reset takes the options of the case that it
cuts, so the join of two cases takes the first case's. The FIFO is not filled
before the join, because the join waits for every output of the first case.
With ``+then_phase`` the chained case counts its reset phases from that value,
as a run of its own would. Without it, its resets go on with the first case's
phases, as in the release 1.2 runs. The three release 1.2 cases therefore see
the same resets at the same phases as in their own runs, and give the same
number of outputs. ``+loss_reads`` and ``+fixed_reports`` count over the whole
run. The run prints for each case how many of its cuts found the FIFO full.
With ``+then_all_cuts_filled`` added, the loss_count_fifo run fails, because
one cut of input_reset finds the FIFO not full, and with
``+then_ready_within=8`` the loss_count_resets run fails at the first staggered
reset.

Besides the word comparison, the bench keeps its own count of the loss reports
that leave on the output, cleared at each core reset and at each write to
0x00F ahead of the output, and checks every answer to a read of 0x00F against
it. A read whose count a cut leaves open, after a write that may or may not
have been carried out, is not judged. ``+loss_reads`` gives the least number
of reads that the run must judge.

``make metal-mutants`` makes eight mutants of the new logic, each by one sed on
a copy of the patched RTL, and passes only when every mutant builds and fails
at least one of the three runs and the unmutated copy passes all three. The
chained release 1.2 cases run with them. The mutants remove the saturation,
ignore the clear, hold count bit 7 at 0, hold bit 2 of the answer at 1, count
only loss reports of cause 2, count configuration words in place of loss
reports, decode only ci_index[6:0], and clear the count on a read.

Release 1.6 runs
----------------

Release 1.6 runs the patched RTL and testbench under build/release in the
same twelve runs as release 1.5, with the case closing_pp1 chained after
random_start, whose options act only at power-up. closing_pp1 sends MODE
0x0040 and FRAME 0x1009: eight P2 symbols, the frame closing symbol at n = 8
without decisions, the next frame's symbol 0 and 400 cells of its symbol 1,
so that the points of the closing symbol whose pilot lies on the odd carrier
and the predictions taken from them are both compared. On the release 1.5
RTL the run fails at carrier 4 of the closing symbol. A 4K PP1 closing symbol
and the closing symbols of the other patterns are not in the case, since
each needs a frame of its own and the bench runs near sign-off's time limit.

A reset at the edge that moves a FIFO pointer is a matter of timing between
bits, which a simulation of the RTL cannot show by itself. The FIFO bench
(tb/egret_cell_fifo_reset_tb.sv, make fifo-reset-test) runs sixteen copies of
the FIFO on the same traffic. Copy A takes the reset just before the chosen
edge and copy B just after it, and the others follow B with each kept bit
(the Gray pointers and the words) forced right after the edge to A's or B's
value by a mask: the three partial updates of the written RTL, their mirror
images, entry against pointer, and random masks. Every copy's words after the
reset are checked, no word may be taken twice, and ci_ready must rise within
40 in_clk cycles. Each reset is placed at the edge that accepts or takes word 8
and the two edges after it. A first scenario starts each copy from forced
pointer and word states with one reset alone at minimum length. The released
FIFO fails 34 of 112 copy runs and the release sources pass all of them. The
ready check of the Gray-code walk depends on the reset's length: held one
nanosecond shorter, that mixture rises at edge 40 and passes.

Loop assertion
--------------

The 16-cycle decision loop is shown in two ways: by the bit-exact comparison at
full rate, which fails if a sample reaches Ĥ(c + 2) late, and by an assertion in
the interpolator that counts the cycles from a cell's entry into the equalizer
to its change of the estimate for carrier c + 2, and fails above 16.

Other own checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Method
   * - control outputs known after each reset
     - a short four-state simulation in which ci_ready, co_valid, the SRAM
       selects and write enables and the clock-gate enables are never unknown
       once each reset has acted
   * - scan shift
     - a shift simulation through every chain of the placed netlist in shift
       mode
   * - scan order
     - the chain description read by a bench that checks every flip-flop of
       the final netlist at its listed position after a load, which fails on
       a description with two flip-flops swapped
   * - DFT rules
     - every flip-flop in a chain, test-mode clock and reset paths from the
       ports, and no latch outside the clock gates, on the final netlist; on
       the base revision each spare flip-flop tied low with RESET_B high and
       Q open
   * - scan_en delay
     - scan_en reaches every scan and test enable within 25 ns at ss on the
       final layout
   * - withdrawn cells
     - the final netlist holds no withdrawn instance
   * - kept storage
     - no register with a live asynchronous reset or set lies in the cone of
       the data, clock gate enable or macro pins of the FIFO's pointers and
       words, the even-tap holding register and the coefficient memory, on
       the placed and the final netlist; fails on three small bad netlists
       and on the release 1.5 netlist
   * - floorplan
     - utilization, keep-outs, pin sides and order, macro orientation, chains
       and routing layers of the placed design
   * - standing nets of the base revision
     - every net of the final DEF before the spares keeps its pins and wiring
       in the base revision's DEF, which fails on a net with one wire moved
   * - spare coverage
     - every standard cell within 120 um of a spare group's centre, with the
       spares by region and function and those within reach of LOSS_COUNT's
       logic; fails at a limit of 50 um naming the farthest cell
   * - chains of the base revision
     - its chain description equals that of the final netlist before the
       spares, flip-flop by flip-flop
   * - metal-only mapping (at commit 4f18750)
     - a change that maps onto spares with no cell added or removed, and two
       that are refused, one for want of a spare of its function within 120 um
       and one for want of a free flip-flop
   * - metal-only edit stage (at commit 4f18750)
     - a change between two spares carried with exactly its two nets routed,
       and an added cell and a spare in use refused
