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
   * - withdrawn cells
     - the final netlist holds no withdrawn instance
   * - floorplan
     - utilization, keep-outs, pin sides and order, macro orientation, chains
       and routing layers of the placed design
