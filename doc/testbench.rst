Egret-CET testbench
===================

The testbench ``egret_cet_tb`` (tb/egret_cet_tb.sv) drives one instance of
``egret_cet``, named ``dut``, through its ports only. It reads a case written
by the reference model, sends its input words on the cell input at the
functional clock periods, and compares every output word with the case's list,
in order and bit for bit. It was written from Egret-CET interface, Egret-CET
verification and Egret-CET design specification, not from the RTL. It runs in
Verilator (``--binary --timing``) and in the four-state simulator, with no
parameter override, no DPI, no file output and no reference inside ``dut``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Drive
   * - core_clk
     - 12.5 ns, first rising edge at 5 ns
   * - in_clk
     - 13.672 ns, first rising edge at 3.117 ns, so the clocks drift through
       every phase, falling 1 ns after the next rising edge of core_clk
   * - core_rst_n, in_rst_n
     - asserted together at 1 ns for the power-up reset, and as each case's
       segments ask, for 8 cycles of the slower clock (109.376 ns at the
       functional periods), which is the minimum length of Egret-CET interface.
       With ``+stagger`` a reset of both domains is applied as a core reset
       followed by an input reset (see Segments and resets)
   * - scan_en, scan_mode, scan_in
     - 0, except before and during the power-up reset of ``+random_start``

Both periods are exact. core_clk's half periods are whole picoseconds and the
low half takes the remainder. in_clk is high for at most 12.5 ns, less than its
period. Its duty changes nothing that the ports show, because the block has no
delays and only the order of the edges matters in the in_clk domain, so its
falling edge shares a time step that the design takes anyway (see Run time).

The core period is fixed when the bench is built (define
``EGRET_CORE_PERIOD_NS``, 12.5 by default), and a run whose ``+period_ns``
differs from it by more than 0.5 ps fails at once.

Source and sink
---------------

The source drives one input word at a time, at the falling edge of in_clk, and
holds it until a rising edge samples ci_ready high. The next word is driven after
seven more edges, so at most one word is taken in eight in_clk cycles, the
highest rate the interface allows. After the last word of a segment the
inputs return to idle 1 ns after the edge that took it, and the next reset's
phase is counted from there. ``+gaps=P`` adds 1 to 24 idle cycles before
P percent of the words. While ci_valid is low, ci_flags, ci_index and ci_data carry random
values, which the block must ignore.

The sink drives co_ready 1 ns after each core_clk edge. It is always high by
default, high three cycles in four at random with ``+sink=random``, and follows
the stall pattern below with ``+sink=workload``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
   * - every output word equals the next expected word of its segment, in all
       four fields
     - the first mismatches, with the expected and actual fields and the input
       word that caused the output
   * - no output beyond the expected list
     - unexpected output
   * - every expected output arrives, waiting up to 4,000 core cycles after the
       last one
     - the number missing and the first of them
   * - co_flags, co_index, co_csi and co_data are held while co_valid is high and
       co_ready low, and co_valid does not fall then
     - output changed while co_ready was low
   * - ci_ready is low at every in_clk edge while in_rst_n is low, and from the
       fourth in_clk edge after core_rst_n falls until it rises
     - ci_ready during a reset
   * - co_valid is low at every core_clk edge while core_rst_n is low
     - co_valid during the core reset
   * - ci_ready rises within ``+ready_within`` in_clk cycles (64 by default)
       after each reset ends
     - ci_ready still low
   * - ci_ready and co_valid are never unknown after the first reset
     - the signal and its value
   * - each input word is taken within 20,000 in_clk cycles, and the run ends
       within a bound derived from the case's length
     - not accepted, or watchdog
   * - the workload's worst drain is 8 core cycles per cell or less
     - the figure
   * - a decided output cell (co_flags[5]) is no pilot and lies in a data or
       frame closing symbol of QPSK or 16-QAM with n ≥ Dy + ACQUISITION
     - decided cell, with the symbol's n and kind
   * - the first symbol after a restart that allows decisions has at least
       one decided cell, once 32 of its data cells have left
     - no decided cell
   * - every symbol report gives the acquisition flag (n < Dy + ACQUISITION)
       and the symbol type of the bench's own count
     - symbol report, with the expected flag and type
   * - no cell gives an output that the order check drops
     - output cell for a dropped input

The last four checks follow Egret-CET design specification, sections Symbol
types and pilots and Acquisition, and Egret-CET interface, sections Cell stream
and Status packets, from the input words alone: the order check, restarts after
each reset, out-of-order cell and change of FFT size, carrier mode or pilot
pattern, the acquisition count n, the frame position with its P2 and closing
symbols, and the working registers MODE, FRAME and ACQUISITION, written at once
and active from the next symbol start. They run in every run. A model and RTL
that both started decisions one symbol late would pass the word comparison, and
a copy of each made so failed the start check on sparse_acquisition, while an
RTL copy that started them one symbol early failed the decided-cell and report
checks. The run prints where decisions started and how many decided cells and
reports it checked.

The three in_clk edges of grace after a core reset asserts are those that
Egret-CET interface allows for the synchronizer that carries the core reset
into the in_clk domain. A run stops after the fifth failure. Every
failure is reported with ``$error``, and the last line is ``BENCH PASS`` or
``BENCH FAIL``. Verilator stops at the first ``$error`` unless its error limit
is raised with ``+verilator+error+limit+N``, which the project's script does.

Segments and resets
-------------------

A case is a list of segments, each started by the reset named in its ``S``
line (Egret-CET verification, section Case files). The source sends the first
CUT words of a segment, then applies the next segment's reset and goes on with
that segment. A reset falls 0.3 ns before the second to the ninth core_clk
edge after the last word is taken, the choice being the run's ``+phase`` plus
the number of resets so far, modulo 8. This places the reset in each cycle of a transfer
between the clocks, from the write in the in_clk domain through the core's
synchronizer and read to the return of the read pointer. After the reset the
next segment's first word is driven at once, so that it is taken in the first
in_clk cycle in which ci_ready is high again.

With ``+stagger`` a segment that asks for both resets gets them one after the
other: core_rst_n is held low for the minimum length, and in_rst_n falls two
in_clk periods after core_rst_n rises and is held low for the minimum length.
The write side then still sees the core reset, through the core's release
stage and its own synchronizer, when the input reset begins, although the two
resets never overlap at the ports. Each
reset alone has its usual outcome, and together they leave the state of a reset
of both domains (registers at their reset values, the core dropping cells, no
loss report), so the case's list for ``both`` applies unchanged. Every reset
prints the in_clk edge after its release at which ci_ready was first found
high.

Outputs are matched to segments as follows:

* Before a reset, the outputs of the segment that it cuts must be a prefix of
  that segment's list, made of outputs for the words that were sent.
* A core reset or a reset of both domains ends the cut segment where it
  asserts, since co_valid is low from then on.
* After an input reset alone the core goes on delivering the words it had
  taken. The cut segment ends at the first output that does not continue its
  prefix, and that output and the rest belong to the next segment.
* Outputs that a case lists with input word -1 at the head of a segment are
  the outputs of the reset itself, such as the loss report of an input reset,
  and are expected before the segment's first word's outputs.
* The bench also infers from the outputs whether the core was taking cells or
  dropping them when the input reset asserted, from the expected outputs of the
  words it had surely taken and of those it may have taken. If a case lists no
  reset outputs at all, the bench expects one loss report (kind 2, cause 1)
  where the core was taking cells and none where it was dropping. If it lists
  them, a loss report that contradicts the inferred state fails the run.
* The outputs of one input word must not be split by an input reset.

Workload figure
---------------

With ``+sink=workload`` the bench stalls the output several times: shortly
before symbol ends and before groups of configuration words, at least 400
words apart, 24 at most. It holds co_ready low from the word ``+stall_lead``
(48) words ahead of the symbol end or group, until an in_clk edge finds
ci_ready low with a word waiting, which means the input FIFO is full. It then
raises co_ready and measures the drain.

Only ports are seen, so the FIFO is taken as found empty at the first output
after which the words in flight (words taken at ci minus the case number of
the newest output's input word, minus one) are no more than the most seen in
free-flowing traffic before. Over each drain the bench counts the core cycles
from the release to that output, and the input words whose outputs left, from
the case's word numbers, so that a configuration write counts as a word. It
prints each drain and the worst as ``FIGURE cycles_per_cell N``, and fails
above 8 or when no drain was measured. A drain of fewer than 16 words (the
FIFO's depth) is reported but not counted, since the FIFO then never held a
backlog.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - What it adds to the case
   * - ``+test=frames +gaps=10``
     - random source gaps
     - whole 2K frame with P2 and closing symbols, PN chips of 1
   * - ``+test=pilots +sink=random +seed=3``
     - random back-pressure
     - higher orders on pilots alone
   * - ``+test=backtoback +sink=random +seed=5``
     - full input rate, random back-pressure
     - back-to-back 4K symbols
   * - ``+test=config +gaps=30 +sink=random +seed=7``
     - random gaps and back-pressure
     - every register and table, writes around load slots and symbol ends
   * - ``+test=restart +phase=6``
     - resets at phases 6 and 7
     - acquisition after each kind of restart
   * - ``+test=input_reset +fill_at_cut +phase=3``
     - FIFO filled before each reset, phases 3 to 5
     - input resets with the FIFO full, while dropping, and an index jump
   * - ``+test=resets``
     - phases 0 to 2
     - core reset, input reset and both, each followed at once by a read
   * - ``+test=stagger +stagger +phase=5 +ready_within=16``
     - phases 5 and 6, both resets staggered, ci_ready back within 16 in_clk
       cycles
     - two core resets, each followed by an input reset that falls while the
       write side still sees the core reset
   * - ``+test=random_start +random_start +seed=11 +verilator+rand+reset+2``
     - random registers, random inputs before and during the power-up reset
     - reset from a random state, then both resets in mid-symbol
   * - ``+test=doppler``
     -
     - classes that follow a Doppler and delay-spread change, with extended
       carriers (Kmax 1728), and a threshold write compared as the last
       threshold of a symbol end is read
   * - ``+test=workload +sink=workload``
     - stalls and drains
     - sustained 4K traffic, the throughput figure and the power activity
   * - ``+test=pilots_tracking +then=sparse_acquisition``
     - the second case after a reset of both domains
     - 4K PP7 64-QAM on pilots alone through a moving channel, with no decided
       cell, then 2K acquisition on PP5 after a pattern change, with decisions
       from n = Dy + ACQUISITION = 5

Sign-off allows twelve runs, so the two pilots-only cases share the twelfth.
With ``+then=NAME`` the bench sends the first case, waits until every output
of its last segment has arrived (4,000 idle core cycles at most, after which
the missing outputs fail), and applies a reset of both domains at the minimum
length before the second case. Its phase is counted as for every other reset
of the run, so it is phase 0 in the pilots-only run, whose first reset it is.
The second case then begins as after the power-up reset, except that the
interpolator taps and
the grid and coefficient memories keep what the first left. Every case writes
the taps it uses, and Egret-CET design specification, section Acquisition,
keeps stale grid contents out of every estimate, so the second case's outputs
are those of a run on its own.

With ``+fill_at_cut`` the sink holds co_ready low from 48 words before each cut
and lets one output through whenever the source has waited 16 in_clk cycles,
so that the FIFO is full when the last word of the segment is taken. The run
prints how many cuts found it full.

The staggered run bounds the return of ci_ready more tightly than the others.
Its sink is always ready and its source is slower than the core's slot rate,
so the input FIFO holds at most two words when a reset asserts. After the
release ci_ready then waits only for the synchronizers in each direction, the
release stage of each domain and the flush of those words, which 16 in_clk
cycles cover. The block was seen to return it after 9 to 12, at every phase.
Egret-CET interface gives no bound of its own, so the 16 cycles are the
testbench's.

With ``+random_start`` the resets stay high for the first 24 in_clk cycles
while every input other than the clocks takes random values, and those values
go on during the power-up reset until three in_clk cycles before it ends.
Outputs are not judged before that reset asserts. In Verilator the run also
takes ``+verilator+rand+reset+2``, so that every register and memory starts
random; in four states the same run starts from unknown values.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - required
     - case tests/cases/NAME.vec, relative to the project root
   * - ``+then=NAME``
     - none
     - a second case, after a reset of both domains
   * - ``+cases=DIR``
     - tests/cases
     - folder of the case files
   * - ``+period_ns=R``
     - 12.5
     - core_clk period, which must equal the period the bench was built for
   * - ``+seed=N``
     - 1
     - seed of the source and sink random numbers
   * - ``+sink=MODE``
     - ready
     - ready, random or workload
   * - ``+gaps=P``
     - 0
     - percentage of words with an idle gap
   * - ``+phase=N``
     - 0
     - phase of the first reset
   * - ``+fill_at_cut``
     - off
     - fill the input FIFO before each reset
   * - ``+stagger``
     - off
     - apply a reset of both domains as a core reset, then an input reset
   * - ``+ready_within=N``
     - 64
     - in_clk cycles after a reset's release by which ci_ready must be high
   * - ``+random_start``
     - off
     - random inputs before and during the power-up reset
   * - ``+stall_lead=N``, ``+stalls=N``
     - 48, 24
     - workload stall placement and count
   * - ``+timeout_us=N``
     - from the case
     - watchdog, in whole microseconds

Running
-------

``scripts/run_bench.sh`` builds the bench in Verilator under build/bench/
(or the folder that ``BENCH_BUILD`` names) with
the design's files (design.json, else rtl/ with egret_pkg.sv first), the
sky130_fd_sc_hd models of the kit (with ``FUNCTIONAL`` and an empty
``UNIT_DELAY``) and the SRAM macros' models of the kit. It runs every entry of
design.json's bench plusargs, or its own list above, with ``+period_ns`` added
last, and prints each run's time and result. ``make bench`` runs it.
``BENCH_DESIGN`` and ``BENCH_TESTBENCH`` replace the design description and the
testbench, which ``make eco-bench`` sets to the ECO's (see Release 1.2 bench).
The make include in tools/ runs the same runs in the four-state simulator and
holds the four-state reset check below.

Run time
--------

Sign-off runs every entry of design.json's bench plusargs and holds their
simulator CPU time together under 40 seconds, and its gate-level and mutant checks
repeat the runs many times. Nearly all of that time is spent evaluating the
block. Every register group has its own clock gate, so each time step in which
any signal changes evaluates about 170 latches and gated-clock triggers, whatever
the change reaches. The cost of a run is therefore set by its number of time
steps, and the case fixes the simulated time, since the source already sends at
the highest rate that the interface allows. The bench keeps the steps few and
cheap:

* Every delay in the bench is a constant. A single delay whose value is known
  only at run time makes Verilator schedule for zero delays, which moves the
  pre-update of every clocked register into the active region and evaluates it
  on every pass of every time step. Gaps and holds therefore count clock edges,
  the watchdog counts microseconds, and the core period is fixed at build time.
* in_clk falls 1 ns after core_clk rises, in the time step of the sink's drive
  and of the SRAM models' output hold, and the source drives at that falling
  edge. The resets run then takes 4.0 time steps a core cycle in place of 5.1.
  core_clk keeps its half period: with core_clk high for 1 ns as well, which
  saved another step, sign-off's mutant check failed with no mutant on, since
  its netlist of the block gave wrong data from the first data cell while the
  RTL passed.

Reading a case file takes under 1% of a run, and the bench's own processes
under 5%. The run record Bench time in runs/ gives each run's time before and
after these changes.

Four-state reset check
----------------------

``egret_cet_xcheck_tb`` (tb/egret_cet_xcheck_tb.sv) is a short four-state
simulation, run by ``make xcheck`` and not by sign-off. Probes are bound into
every sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 and
sky130_fd_sc_hd__sdlclkp_4 instance. From four in_clk cycles into the power-up
reset on, every macro's csb0, web0 and csb1 at each rising edge of its clocks,
every clock gate's GATE at each rising edge of its CLK, ci_ready at each in_clk
edge and co_valid at each core_clk edge must be 0 or 1. The sequence is the
power-up reset of both domains, traffic from the first input words of a case
(``+test``, resets by default, and ``+words``, 400 by default), an input reset
alone, the same traffic again, a core reset alone, the traffic again, both
resets together and the traffic once more, each reset at the minimum length. ci_data, ci_index and ci_flags are unknown whenever
ci_valid is low, and scan_in always. The check also fails unless it finds 8
grid macros, 1 coefficient macro and at least one clock gate. A second run
with ``+xcheck_inject`` forces one grid macro's csb0 unknown after the power-up
reset, and ``make xcheck`` fails unless that run fails.

The macros start with unknown contents, as the kit's models leave them, so
unknown read data reaches the datapath as it would from a real power-up.

FIFO reset bench
----------------

``egret_cell_fifo_reset_tb`` (tb/egret_cell_fifo_reset_tb.sv, added by
eco/release_1_6_tb.patch) drives sixteen copies of ``egret_cell_fifo`` with
their reset synchronizers, and a reader that takes a word as the front end
does, at most one in 8 core cycles and never while input_reset is high, and
drops its request at once with the core reset. Unlike egret_cet_tb it reaches
inside the FIFO: it reads the Gray pointers, the binary counts and the stored
words of every copy, and forces them, to stand in for a reset that a layout
delivers to those bits at different times, or for a start state. Egret-CET
verification, section Release 1.6 runs, gives its scenarios. ``make
fifo-reset-test`` builds it in Verilator twice, on the released FIFO, which
must fail, and on the release sources, which must pass. It was also run by
hand in the four-state simulator with the same results, which make does not
repeat.

Mutants
-------

Sign-off's mutant check inverts or sticks one bit of the RTL at a time and
runs the bench on each mutant. Its default draw left eight survivors. Two
of them change the ports under some input, and a run was added or changed
for each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it breaks
     - Run that fails
   * - u_fifo.u_in_reset_level.data_out stuck at 0 (egret_sync.sv)
     - the write pointer clears on the raw in_rst_n while the write side
       still sees a core reset, so after a core reset followed closely by an
       input reset the read pointer walks round the whole Gray code and
       ci_ready returns after 20 to 35 in_clk cycles
     - ``+test=stagger +stagger +phase=5 +ready_within=16``
   * - ``reading && !patch`` stuck at 1 for the next value of ``reading``
       (egret_estimator.sv)
     - a threshold write compared while the last threshold is read ends
       the reads without that threshold, whose class bit keeps the previous
       symbol end's result
     - ``+test=doppler``, where symbol 6's report shows delay class 15 in
       place of 14

The second depends on timing: the write must leave the core in the cycle in
which the last threshold is read. Symbol 5 of the doppler case starts a frame,
so that its end reads the lag-3 thresholds alone, and a read request and a
threshold write come just before its end cell. The doppler run's source sends
at a steady rate, which brings that write to the right cycle. A change of the
words before that point can lose it, which the mutant check would show.

The other survivors of this draw, and those of a second draw (``--seed 2``),
change no output under any input that the ports allow, except the last one
below. Each was taken to a proof on the unit that holds it, which
``make mutants-prove`` runs (scripts/prove_mutants.py, with the entries of
tests/cases/mutant_proofs.toml).

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

A proof reads the unit's RTL from a commit twice, once as written and once
with the survivor's edit, and compares the two copies at the unit's ports.
Both copies get the same inputs and start with every register at zero, the
unit's reset is asserted in the first cycle, and every output is compared in
every cycle. The mutation lies inside the unit and reaches the ports of
egret_cet only through the unit's outputs, so equal unit outputs mean an
unchanged block. Where the table names a qualifier, the output is compared
only under it, and that step rests on the consumer's RTL as quoted there.

The kit's parts are modeled as follows:

* sky130_fd_sc_hd__inv_8 inverts;
* every flip-flop behind a sky130_fd_sc_hd__sdlclkp_4 takes an enable of
  GATE or SCE on the ungated clock, which is what the latch gives at the
  rising edge;
* a macro is cut at its pins or replaced by a model under the kit's name
  (tests/cases/formal_macros.sv). Cut, its read data is an input common to
  both copies, and the proof requires csb0 and csb1 to be equal in both copies,
  as well as web0 and addr0 while port 0 is selected, din0 and wmask0 while it
  writes and addr1 while port 1 reads, so that both copies would hold and read
  the same words. For a survivor that only adds reads, only the writes and
  the addresses of reads made by both copies at once are held equal, and the
  shared read data is then free where one copy alone reads. The model reads
  in one cycle, keeps its last word where the
  kit's model turns unknown (no wrapper captures it then), and starts with
  zero contents.

A unit inside egret_core gets the inputs that egret_core gives it: one entry
in 8 cycles at most (the front end's slot counter), cell_slot and the copies
entry_prepared, entry_early and entry_late loaded as egret_core loads them,
raw grid reads and writes only in cycles 7 and 8 of a cell (egret_estimator),
and scan enable low. These facts are read from the RTL of egret_core,
egret_front_end and egret_estimator and are not proved. The input FIFO gets
both clocks, where in_clk rises again only after core_clk has risen, and reset
ports held low for 7 rising edges of in_clk and 8 of core_clk at least, each
through a two-stage synchronizer as in egret_cet. Every other input is free.

The miter goes to ABC's sequential equivalence (register correspondence,
induction, interpolation, property-directed reachability), so no SMT solver
decides a proof. A proof that ends undecided or out of time is open, and the
target fails while any survivor is open. The entry bad_decision_bit12, bit 12
of the negated Q level in decision_q inverted (a mutant that the bench
catches), must come out different, and does, in frame 5.

.. list-table::
   :header-rows: 1

   * - Survivor (draw)
     - Unit and qualifier
     - Result
   * - bit 5 of u_step's low partial product stuck at 0 (seed 2)
     - egret_equalizer
     - proved, 13 s: the stuck bit has no load, since only bits 12 and up of
       the sum are taken
   * - address bit 8 of u_grid_bank2_odd inverted (default)
     - egret_grid_ram, macro as model
     - proved from zero contents, 444 s
   * - capture_valid never reset (seed 2)
     - egret_front_end
     - proved, 8 s, with fifo_valid free
   * - blend_one updated in every cycle but cycle 7 (seed 2)
     - egret_time_predictor, macros at their pins
     - proved, 63 s
   * - waiting_index updated in every cycle but cycle 20 (seed 2)
     - egret_time_predictor, macros at their pins, waiting_index compared
       while waiting_valid is high (the interpolator reads it only in the
       enables waiting_valid && waiting_index == j)
     - proved, 19 s
   * - capture stage of u_read_enabled_to_in never reset (seed 2)
     - egret_cell_fifo with both clocks and resets
     - proved, 1,166 s
   * - extra read of bank 1's odd macro (default)
     - egret_time_predictor, macros at their pins with only writes held equal
     - undecided: no difference in 29 cycles, no answer from the proof in
       1,374 s
   * - ``sliced_q < 1`` in place of ``sliced_q < 0`` (default)
     - egret_equalizer, every output but decision_q, and a weight of 0 in
       cycle 7 of every cell whose decision of cycle 4 differs
     - undecided: reachability stopped at frame 11 after 1,200 s, and no difference in 17 cycles
   * - doppler_used and delay_used updated in every cycle but a symbol's
       first cell (default)
     - egret_estimator
     - undecided: reachability stopped at frame 42 after 1,200 s, and no difference in 45 cycles
   * - early_in_band stuck at 1 (default)
     - egret_interpolator
     - undecided: out of time at 2,400 s
   * - bit 32 of time_energy stuck at 0 (default)
     - none
     - argued below
   * - bit 15 of the scaled level stuck at 0 in the slicer's Q distance
       (seed 2)
     - none
     - changes outputs, see below

The figures are those of the proof runs in the record Proofs of the mutant
survivors, on the RTL of c2dd295.

These steps stay argued, and so does each survivor that its proof left undecided:

* Grid address bit. The proof starts both macros empty. With other power-up
  contents the mutant reads word a XOR 256 where the RTL reads word a, which
  differs only for a word that no write has set since power-up. No such word
  reaches an estimate: after every restart the symbol with n = 0 uses no
  prediction and writes every point of the band, and the symbol with n = 1
  uses G1 alone, with G2 forced to zero.
* Time energy bit 32. A symbol-lag term adds ``(|hs_l|² + |hs_l−1|²) >> 1`` with
  each axis of hs between −2048 and 2047, so a term is at most 2^23. A term
  comes from every twelfth cell of a symbol, at most 3456 / 12 + 1 = 289 of
  them, and the first cell of every symbol clears the sum. The largest sum,
  289 · 2^23 = 2,424,307,712, is below 2^32, so bit 32 is never set. A proof
  would need the number of cells in a symbol, which the estimator's ports do
  not bound, and about 49,000 cycles to set the bit with free entries.
* Extra grid read. Every regular prediction read also selects the odd macro
  of bank 1, as a read. A read leaves the macro's contents unchanged, and no
  write falls in that cycle: a cell reads the grid in cycle 10 of its slot and
  writes it in cycle 14, so a read and a write of two cells would meet only if
  their slots were 4 cycles apart, and slots are at least 8 cycles apart. The
  data lands in that macro's read register, which is used only in cycle 13 of
  a cell whose own read selected the macro in cycle 10. A read of another cell
  lands at least 8 cycles away, never between a read and its use.
* Sign of zs = 0. Only a Q axis with zs_Q = 0 is decided differently, as −m in
  place of +m. With zs_Q = 0 the level index is 0 unless L_0 + L_1 = 0, and
  the axis's distance is L of that index. For every constellation m_0 equals
  the weight step q, so the distance is Q, or 0 with Q = 0 when
  L_0 + L_1 = 0. In both cases D < Q fails, the weight is 0 and the pilot
  former marks the sample invalid. The interpolator and the estimator use a
  sample only with its valid bit, the estimator storing that bit with the raw
  sample in bank 3.
* Band edge of the window. The top ahead entry then takes the pending
  prediction on every shift, where the shifts past the band keep its value.
  The last prediction of a symbol is read for cell Kmax − TAPS − 4 (point
  G_last) and reaches the pending register before cell Kmax − TAPS − 2 makes
  the last shift in the band, which copies it into the top entry. No further
  prediction is read in the symbol, and the pending register is next written
  at the next symbol's start, so on every later shift it holds the top entry's
  own value. The argument rests on the order of the indices in a symbol, which the
  proof's free entries do not follow.
* Doppler class used. The used classes then copy the reported classes in
  every cycle except that of a symbol's first cell, in place of that cycle
  only. The reported classes change only at a symbol end cell and at a
  restart, which sets both copies, and the used classes are read only by the
  symbol report, taken at the end cell. A symbol end is always followed by a
  start cell or a restart before the next end, at least 8 cycles later, so at
  every end cell the used classes equal the reported classes of the previous
  end in both versions. The argument rests on the order of start and end cells,
  which the proof's free entries do not follow.

Bit 15 of the scaled level stuck at 0 in the slicer's Q distance changes
outputs under legal inputs. Boost-4/3 pilots received as ±(2044 + 2044j) give
an estimate of 24528 on each axis, so es = 36720 and, in rotated 16-QAM,
L_7 = 43416, with bit 15 set. The cell y = −1867 + 1758j is then decided on
levels 0 and 7 at D = 259 against Q = 1048, so at weight 128, and at weight 0
without bit 15. ``make slicer-test`` (tb/egret_slicer_tb.sv) drives this cell
into egret_equalizer and fails on a copy without the bit. Being outside the
bench, it does not count for the mutant check, which keeps the survivor until
a case drives such a cell at the ports.

The default draw on the RTL with held lattice points (12be311) caught 25 of 30
in its first group, below the bar. Besides the survivors above it left
``read_third != 2'd2`` stuck at 0 in the time predictor's lattice read, which
marks no point of a PP1 pilots-only symbol as a lattice point and so changes
outputs only in PP1 symbols on pilots alone with n ≥ 1. No case had such a
symbol then. With a PP1 data symbol on pilots alone added to the pilots case
(c188412) the draw at d6361f3 caught it in ``+test=pilots``, and caught 28 of
30 in its first group and 18 of 20 in the control group. Its four survivors
are among those above, and the staggered-reset and threshold-read mutants of
the first draw were caught.

Release 1.2 bench
-----------------

Release 1.2 adds FIXED, bit 8 of DEFAULT_CLASS (Egret-CET interface, section
Fixed classes), as an ECO on release 1.1. rtl/ and tb/ stay as released, and so
do design.json and its twelve runs (Runs above), which pass unchanged on the
released RTL. The changes to the RTL and the bench are the patches in eco/,
which ``make eco-sources`` applies to copies under build/eco/rtl and
build/eco/tb. A hunk that does not apply exactly fails that step. The ECO's
design description (eco/design.json) names the patched copies, and ``make
eco-bench`` runs its twelve runs on them under build/eco/bench.

Fixed-classes check
~~~~~~~~~~~~~~~~~~~

The patched bench follows DEFAULT_CLASS in the configuration words that the
source sends, as it follows MODE, FRAME and ACQUISITION. Its written copy
changes at once, returns to 0 at a core reset or a reset of both domains and
is kept through an input reset, and each symbol takes it as its active copy at
its first cell. Every symbol report is then checked against the rules of
Egret-CET interface, section Fixed classes:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
   * - in the report of a symbol whose active copy has FIXED set, the next
       classes (bits 15:8) equal that copy's bits 7:0
     - expected next classes, which are fixed
   * - in the report of a symbol that follows one with FIXED set, and is not
       a restarted symbol, the used classes (bits 7:0) equal bits 7:0 of the
       previous symbol's active copy
     - expected used classes, fixed in the symbol before
   * - the reports judged by either rule are at least ``+fixed_reports=N``
       (0 by default)
     - the count and the number asked for

The run prints how many reports it judged. A restarted symbol reports the
defaults of its own active copy as used, which the word comparison checks.
These rules come from the input words alone, not from the model, so a
latency error common to the model and the RTL would still fail. On the
released RTL, which matches the model's release 1.1, copies of fixed_ramp and
fixed_resets with release 1.1's expected words failed this check alone.
fixed_resets failed at the two reports that differ between the releases. The
first five failures of fixed_ramp, after which a run stops, were all of this
check, from the report of its first symbol with FIXED set on. With
``+fixed_reports=6`` the run of resets and fixed_resets on the patched RTL fails
on the count, which is 5.

Runs
~~~~

eco/design.json holds the release 1.1 runs with three changes, twelve runs in
all, which is what sign-off allows. The other nine runs are as in Runs above.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - What it adds
   * - ``+test=config_1_2 +gaps=30 +sink=random +seed=7``
     - as the configuration run
     - in place of config, the same input words with the read-back of
       DEFAULT_CLASS that release 1.2 gives (Egret-CET verification, section
       Release 1.2 runs)
   * - ``+test=resets +then=fixed_resets +fixed_reports=5``
     - resets at phases 0 to 2, the join at 3, the core and input resets of
       fixed_resets at 4 and 5
     - FIXED across a pattern change, a core reset and an input reset
   * - ``+test=doppler +then=fixed_ramp +fixed_reports=9``
     - the join at phase 0
     - FIXED set, changed and cleared in a Doppler ramp with decisions, at
       cell 10, after cell 31 and in the word after an end cell

The two new cases are chained onto the two short runs. The doppler and resets
cases never set FIXED, so every judged report comes from the chained case.
A reset of both domains clears the bench's copy of DEFAULT_CLASS at the join,
as it clears the block's.

In the sign-off run of signoff/egret_cet_eco.toml with the lock, design and
bench checks, the bench check passed 16 of 16 items in 23 s with ``-j 4``, and
the twelve runs took 32.0 s together (rtl_simulation_s), against the 40 s that
sign-off allows. These are the figures of that run, and the time follows the
machine's load.

Limits
------

* The bench sees only ports. It cannot see when the input FIFO is empty, so the
  FIFO flush after a reset is checked only through ci_ready rising within 64
  cycles (16 in the staggered run), and the end of a workload drain is inferred from the words in flight.
  The drain count includes the outputs that were waiting in the output buffer
  at the release, which lowers the figure a little.
* The words lost at a reset depend on timing, so a cut segment is checked only
  as a prefix. An output missing just before a reset is not caught.
* Reset phases are spread over the runs (resets 0 to 2, input_reset 3 to 5,
  the staggered resets 5 and 6, restart 6 and 7, the join of the pilots-only
  cases 0). Each kind of reset meets
  every phase only if its case has at least eight cuts of that kind.
* The symbol checks decide where decisions may be used, not which cells are
  decided. That depends on CSI_FLOOR and the slicer's distances and is checked
  by the word comparison alone.
* ci_ready may stay high for three in_clk edges after a core reset asserts, as
  Egret-CET interface allows, and the bench offers no word then, so a word
  taken in those edges and not discarded would go unseen.
* The fixed-classes check judges the classes in the symbol reports. The
  coefficients that a symbol uses are checked by the word comparison alone.
* Scan shift is not exercised, and scan_en and scan_mode are held at 0 outside
  the random start.
* The four-state check watches the control signals listed above, not every
  register, and only at clock edges. It covers the RTL with the kit's cell and
  macro models, not a netlist.
