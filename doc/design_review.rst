Egret-CET design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review later worked further cases
through it. Each finding below is a failing case that was shown step by step,
with the fix that the specification now carries and the bench run, model
figure or flow run that covers it. Bench runs are named as in Egret-CET
verification, and model figures as in Egret-CET reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Half of all data symbols have a frame PN chip of 1, which no input
       carried, so their pilots entered at full weight as −H.
     - ci_flags bit 5 carries the PN chip with symbol start, and the FIFO word
       is 42 bits.
     - bench run test=frames (PN chips of 1)
   * - R2
     - serious
     - In a 4K PP7 frame the P2 and frame closing symbols were treated as data
       symbols, and edge pilots were missed in most symbols.
     - The front end derives the symbol type from frame start, symbol count,
       FFT size and frame length, with P2, closing and edge pilot rules and no
       decisions in P2.
     - bench run test=frames (whole frames)
   * - R3
     - serious
     - After a core reset every prediction, CSI and decision distance is zero,
       so the loop never reached its capture range.
     - Acquisition after every restart: decisions off for Dy + ACQUISITION
       symbols, window validity with clamping, CSI floor.
     - bench run test=restart, model figure of symbols to acquire per pattern
   * - R4
     - serious
     - With 64-QAM on PP7 almost every correlated point was an interpolator
       output, so the estimator kept the class in use.
     - The estimator uses raw samples only, with term counts and MIN_TERMS.
     - bench run test=doppler, model class sweep
   * - R5
     - serious
     - Back-to-back 4K symbols mixed the next symbol's predictions and the last
       symbol's points into the window, and 16 coefficient words could not be
       loaded in one slot.
     - Band-edge clamping, a separate buffer for the next symbol's first
       predictions, no loop correction across a symbol start, double-buffered
       coefficients loaded during the symbol before.
     - bench run test=backtoback
   * - R6
     - minor
     - The loop table had no cycles for forming h or for the observation's
       change.
     - Table corrected, with Ĥ(c + 2) registered at cycle 12 and three cycles
       of margin.
     - the loop assertion in the interpolator, bit-exact comparison at full
       rate, placed timing of the loop stages
   * - R7
     - minor
     - One throughput drain missed the symbol boundary.
     - The workload stalls several times, before symbol ends and around
       configuration words, and prints the worst drain.
     - bench run test=workload, figure cycles_per_cell
   * - R8
     - serious
     - An input reset with carriers 1000 to 1015 in the FIFO left the core's
       carrier position, reference sequence and symbol count wrong.
     - An input reset or an out-of-order cell ends the symbol, sends a loss
       report, and the core drops cells up to the next frame start.
     - bench runs test=input_reset and test=restart
   * - R9
     - serious
     - An input reset falling just before a core edge cleared the core's
       pointer copies asynchronously in the setup window of other flops.
     - Each domain sees the other's reset as a synchronized level, pointers
       reset only while both resets are asserted, and a single-domain reset
       flushes by moving the read pointer.
     - bench runs test=resets and test=random_start, the four-state reset
       check
   * - R10
     - minor
     - A write from 4K to 2K between symbols predicted 2K points from 4K
       points, with 4K classes.
     - Configuration takes effect at the next symbol start, and a change of
       FFT size or pattern restarts acquisition with the default classes.
     - bench run test=config (FFT size change)
   * - R11
     - serious
     - The macro column with its channels did not fit the planned outline.
     - Column budgeted as 8 × 416.54 um, 55 um channels, 10 um back gaps and
       9 um ends (3,600 um), with a fallback that fits.
     - first floorplan and global placement: macro legality and the layout
       picture
   * - R12
     - serious
     - SRAM address pins allow 40 ps of slew, which a register 140 um away
       cannot meet.
     - Each address pin has its own drive-8 inverter at the macro's face, in
       the SRAM wrapper, and wmask0 is tied high.
     - electrical checks at the slow corner after the clock tree and routing
   * - R13
     - serious
     - A tap with its multiplier pair and pipeline is at least 1,300 cells, so
       the block is 43,000 to 54,000 cells at 16 taps.
     - TAPS set at the first synthesis to come nearest 38,000 cells, nothing
       padded or cut.
     - first synthesis cell count by unit, runs table
   * - R14
     - minor
     - Port-1 tie cells in the east margin would sit on rows cut off from the
       rails.
     - Tie cells in the channel rows, placement blockages in the back gaps
       and the east margin.
     - grid check of the first full pass

No fault was found in the SRAM read half-cycle, the grid's read-before-write,
the slot rate against the source's highest rate, the port budgets, the scan
chain lengths at 20 MHz or the static drop of the planned grid.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - 4K, PP1, one path delayed by Tu/8: a pilot on an odd carrier set its
       even point to the odd carrier's channel, 45 degrees away.
     - Each carrier adds the innovation against its own estimate,
       O += wt·(h − Ĥ(c)), starting from Ĥ(2g).
     - model figure S1, bench run test=frames
   * - S2
     - serious
     - 4K, PP7, 64-QAM: on pilots alone each pilot corrects one point of 48,
       so the estimate settles in about 24 symbols and loses a moving channel.
     - In pilots-only symbols the lattice points (those holding a carrier k
       with k mod Dx = 0) keep their last grid value until a pilot replaces
       it, and every other point is written as the cubic interpolation of the
       four nearest lattice observations, so a pilot corrects its whole
       lattice interval. The loop is unchanged. The estimate now settles
       within 4 to 5 symbols after a phase step and reaches both decision
       ranges from n = Dy + 1.
     - model figures of acquisition per pattern and of experiment 2, unit tests
       of both grid rules, cases pilots_tracking and sparse_acquisition
       (bit-exact on the RTL)
   * - S3
     - serious
     - An input reset with a symbol start in the FIFO made the core count the
       next symbol with the wrong number until the next frame start.
     - After any reset or out-of-order cell the core drops cells up to the next
       frame start and restarts there.
     - bench run test=input_reset (symbol start in the FIFO), model figure S3
   * - S4
     - serious
     - 4K, PP1, two paths Tu/12 apart: the lag-12 pilot correlation aliased to
       1 and selected the narrowest delay class, and one threshold set served
       three lags.
     - The delay-spread class is measured at lag 2 with decisions and at lag 3
       on P2 pilots, with its own thresholds for each, and holds in data
       symbols without decisions.
     - model figure S4, bench run test=doppler
   * - S5
     - serious
     - The symbol-lag correlation against G(l − 1), a filter output, made the
       class alternate on a steady channel.
     - The raw samples of every twelfth carrier are kept for one symbol in
       bank 3's unused words and correlated with the next symbol's raw
       samples.
     - model figure S5, bench run test=doppler
   * - S6
     - serious
     - 2K, guard 1/32: the P1 gap made the second P2 symbol's prediction 25%
       wrong, and after a restart a2 multiplied stale data.
     - Programmed a1 and a2 for a frame's symbols 0 and 1, b = 1 in symbol 0
       and in the first symbol after a restart, and a1 = 1, a2 = 0 in the
       second.
     - model figure S6, bench runs test=frames and test=restart

Third review
------------

The specification's change for pilots-only tracking (Frequency interpolator,
Time predictor, Acquisition) and for the Doppler average (Doppler and
delay-spread estimator) was reviewed from the requirements and the changed
specification alone. T1 assumes class coefficients of a Wiener one-step
predictor for the stated Doppler, since the class tables are programmed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - PP1, PP3, PP5, PP7 on pilots alone at 0.05 cycles per symbol (class a1 =
       1.881, a2 = −0.931, b = 0.85): a lattice point without a pilot predicts
       from grid values that were themselves predictions, so the class's
       one-step predictor runs open loop for Dy − 1 symbols and the error grows
       about 1.84 times each Dy period (0.42, 0.76, 1.33, 2.52 at l = 4, 8, 12,
       16) up to saturation. Dy = 2 is stable.
     - Lattice points of pilots-only symbols are predicted with a1 = 1,
       a2 = 0, and every pilot of a lattice point is written with b = 1. At
       0.05 cycles per symbol (model, 2K, paths 0.01 Tu apart, Doppler class 5)
       the error of PP1 and PP5 now holds near −7 and −8 dB instead of rising
       to saturation, and PP2 near −15 dB.
     - unit tests of both rules, cases pilots_tracking and
       sparse_acquisition
   * - T2
     - moderate
     - PP1 at τ = 1/18 of the useful time: the cubic weights (−43, 171, 171,
       −43) give 0.035 against the stated 0.03. At the band edges, where a
       window end repeats a lattice point, the error is 0.081 (Dx = 6), 0.086
       (Dx = 12 and 24) and 0.146 (PP1 at g = 851 in 2K and 1703 in 4K).
     - The promise is ±1/19 for PP1, and the edge figure (0.09 of the
       amplitude, 0.14 in PP1) is stated. The edge intervals keep the repeated
       lattice point.
     - specification, Pilots-only operation
   * - T3
     - moderate
     - Estimator: the average is kept as S − (S >> K) at each symbol end, and a
       symbol with N_t < MIN_TERMS leaves S as it was. After a frame's first
       symbol (N_t = 0) with S_R = 1000, S_E = 2000 the kept start is 938 and
       1875, so S cannot be restored, and a model and RTL written from the two
       rules disagree.
     - No fault. Every later update and selection uses only the kept
       value S − (S >> K) + R_t, so nothing is lost when a symbol has too few
       terms. The specification now says so.
     - specification, Doppler and delay-spread estimator; model unit
       test of the average; bench run test=doppler
   * - T4
     - moderate
     - Estimator: after a restart the first update gives S from one symbol,
       used from n = 3, and updates 2 to 15 average fewer than 2^K symbols.
     - Kept as designed, with the reason in the specification: the
       default class can be many classes off, while the early average only
       improves.
     - model Doppler step experiment
   * - T5
     - minor
     - Estimator: more carriers than 0 and Kmax carry samples in two symbols
       running without decisions, such as the first data symbol after the P2
       symbols (285 terms in 4K PP1 and PP2, 18 in 2K PP7) and a frame-closing
       symbol after a data symbol in PP1 (143 terms in 2K).
     - The specification lists which symbols without decisions count,
       with the term counts measured in the model.
     - specification, Doppler and delay-spread estimator
   * - T6
     - minor
     - Estimator: the carrier-lag sums have no stated carrier set or width.
       Over every carrier of a 4K symbol E_f reaches 3407·2^23 (35 bits) and
       N_f needs 12 bits.
     - The carrier-lag widths and carrier set are stated.
     - specification, Doppler and delay-spread estimator
   * - T7
     - minor
     - A class selected at the end of a 2K symbol l is due at l + 2, but a
       change to 4K restarts at l + 1 with DEFAULT_CLASS. Whether the pending
       selection applies is not stated.
     - A restart cancels every pending selection, as model and RTL did.
     - specification; bench run test=restart
   * - T8
     - minor
     - The loop table gives weight and h in cycles 6 to 7 and the innovation
       product in 7 to 8. With two-stage multipliers the product runs in 8 to
       9, which moves Ĥ(c + 2) to cycle 13 and leaves two cycles of margin.
     - The table follows the RTL. The weight is a shift in cycle 8, so
       Ĥ(c + 2) is registered at the end of cycle 11 and four cycles remain.
     - the loop assertion in the interpolator, every bench run
   * - T9
     - minor
     - wt = 256, h = 32767, Ĥ(c) = −32768: h − Ĥ(c) and the change d are 17
       bits, against the rule that every multiplier is 16 by 16 bits or
       smaller.
     - The operand widths are stated: 17 by 17 bits or smaller, and 20 by 17
       for C·d.
     - specification, Pipeline and decision loop
   * - T10
     - minor
     - With the reset value ACQUISITION = 2, 16-QAM decisions start at n = 6 in
       PP1, PP3, PP5 and PP7, where the promised 16-QAM range is reached at n =
       8, and at 18 in PP8 against 32.
     - With every lattice pilot taken whole both ranges were promised from
       n = Dy + 1. Measured on the table's channels this holds for PP2 to PP8,
       and for PP1 only within ±1/38 after a restart at an even l mod 4 (rows
       V1 and V2 of the release 1.6 review).
     - model figure of acquisition per pattern (second case)
   * - T11
     - minor
     - A raw sample h (2 × 16 bits) and its missing-sample flag need 33 bits in
       a 32-bit bank 3 word.
     - The specification states that hs (12 + 12 bits) and the flag are
       stored.
     - specification, Doppler and delay-spread estimator

Later findings
--------------

The finding below came from the reference model's class sweep after RTL
freeze, and its fix changes the estimator.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - 2K PP2 QPSK at 30 dB, six paths at a steady 0.12 cycles per symbol:
       the Doppler class, taken from one symbol's lag-1 correlation, ran
       7 8 13 15 13 7 6 11 15 14 10 7 9, so most symbols were given a
       predictor for the wrong Doppler. From 0.08 cycles per symbol up the
       class scattered by up to eight classes.
     - The Doppler class is selected from a first-order average of the
       symbol-lag sums over symbols (K = 4), cleared at a restart, with no
       added cycle at the symbol end. Every Doppler of the sweep then holds
       within one class of its median from symbol 16 after a restart, and a
       step from 0.02 to 0.12 cycles per symbol is followed within 23
       symbols (33 for the step back). The delay-spread class is left as it
       was.
     - model Doppler sweep and step experiment, model unit test of the
       average, bench runs test=doppler, test=frames, test=pilots and
       test=workload

Clock gating review
-------------------

Release 1.1 puts the slot-enabled register groups and the SRAM clocks behind
clock gates (Egret-CET design specification, Clock gating and power). A
reviewer who had only the requirements and the changed specification worked
scan shift and capture, the first cycle after a reset, enables from long
paths, the decision loop and the SRAM read and write cycles through it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A register with a reset value or a synchronous clear behind a gate
       whose enable is held low by the reset keeps its old value after a core
       reset (a limit written to 100 still reads 100).
     - A gate replaces only an enable under which every assignment of its
       group stood, so a clear is taken in the group's own slot cycle as
       before, and registers with a reset keep the free clock or, as the
       class tables do, a gate that a reset opens.
     - bench runs test=resets and test=input_reset (each reset alone in
       mid-traffic, then traffic compared bit for bit)
   * - G2
     - minor
     - An enable taken from a flip-flop without a reset is unknown after
       reset, so the whole group behind its gate goes unknown.
     - Every gate's enable must be known from the first cycle after a reset.
     - four-state reset check (make xcheck), which watches the enable of
       every clock gate
   * - G3
     - minor
     - Capture mode (scan_mode 1, scan_en 0) is not a mode of the
       constraints, and the SRAM read registers capture macro outputs that
       automatic test generation would see as unknown. In shift the macros
       are clocked and may be written.
     - Shift is specified with the macros clocked and their contents of no
       value. Capture-mode timing and test generation are not part of this
       release.
     - scan shift simulation through every chain (make scan-shift); capture
       not run
   * - G4
     - none
     - An enable from a long combinational path would miss the gate's own
       earlier clock edge.
     - Holds: every enable comes straight from flip-flops.
     - sign-off slack check, func, ss_100C_1v60 (clock gating checks)
   * - G5
     - none
     - A gated loop register could move a value to another cycle.
     - Holds: a gate enabled by cell_slot[k] passes the edge that ends
       cycle k, as the load enable did.
     - bench run test=workload (full rate, bit for bit, loop assertion)
   * - G6
     - none
     - A read in the cycle after a write to the same macro, with the macro
       clocked through its gate and the read data registered after the
       falling edge.
     - Holds: the gate passes both edges of the access cycle, and the
       macro's gate is fed from above the leaf of its read registers.
     - sign-off slack check at ss and ff on the macro pins; every bench run
       that reads a grid point after its write-back
   * - G7
     - minor
     - After a read the coefficient macro is left with its select latched
       and its clock held low for the rest of the symbol, a state that the
       typical-only view does not describe.
     - None in the design. The macro's model latches its inputs at the
       rising edge, and a held-low clock is its idle phase.
     - not covered: no transistor-level run of the macro
   * - G8
     - minor
     - clk1 shares the gate of clk0 and is routed around the macro, and its
       edges still cost port-1 energy.
     - Kept: a tied clk1 would leave the port-1 pins unclocked. Its slew is
       judged like every clock pin.
     - sign-off electrical and clocks checks (clock slew at every corner)
   * - G9
     - minor
     - The specification gave 4.3 mW per macro without its source, and
       counted only the bank being processed.
     - The figure is marked as the typical view's estimate, and bank 3's
       raw samples and the coefficient writes are named. IR drop keeps the
       stated 5 and 2 mW.
     - sign-off power and ir checks on the workload
   * - G10
     - minor
     - "Its own gate" conflicted with sharing one gate per enable, and the
       rule had no check on the netlist.
     - One gate per distinct enable in a module. The enables' rule is held
       by the four-state reset check and by sign-off's slack check on every
       gate, not by a netlist script.
     - make xcheck; sign-off slack check

Fixed-classes ECO review
------------------------

Release 1.2 adds FIXED, bit 8 of DEFAULT_CLASS, as a functional ECO on the
signed-off release 1.1 layout (Egret-CET interface, section Fixed classes). A
reviewer who had only the requirements, the specification change and the ECO
plan worked the netlist comparison, the edits, the new flops' clocks, resets
and scan chains, the repair and route stages and the release 1.1 cases
through it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - classes_fixed added as the last field of the packed entry record takes
       bit 0 and moves every other field up by one. Every entry register bit
       (113 in each of the front end's three stages, and the core's copies)
       then changes its name, and the ECO, which pairs registers by name,
       would rewire every reader of an entry field, far past 200 added cells.
     - classes_fixed is the record's first field, so every older field keeps
       its bit positions.
     - ECO netlist report (changed registers), in the ECO's run record
   * - F2
     - serious
     - Each SRAM address pin is driven by a chain that the layout added (a
       prestage buffer and drive-8 inverters at the macro's face), where the
       synthesized netlist has the wrapper's single inverter. An ECO that
       compares the pin's driver directly sees every address pin as changed
       and would sweep the drivers that hold the 40 ps pin slew.
     - The netlist comparison takes buffers, delay cells and pairs of
       inverters as transparent and attaches a changed cone at the start of
       the chain, so the drivers stay.
     - ECO netlist report, sign-off electrical check on the ECO layout
   * - F3
     - serious
     - The time-class select feeds the class multiplexers of the 48
       time-coefficient registers and the register reads. Copying every gate
       behind a changed net would copy those multiplexers, about 240 cells.
     - The change is made where the function changes, at the select itself.
       The unchanged gates behind it keep their places, with their select
       pins on the new net.
     - cells added in the ECO's frozen check (goal at most 200)
   * - F4
     - serious
     - Repair and antenna diodes in the route stage need legalization, which
       would move standing cells unless they are locked.
     - Every standing cell stays LOCKED through every legalization of the
       ECO's stages.
     - frozen placement check, cells_moved (goal 0)
   * - F5
     - minor
     - The router may move neighboring wires and clock trunks, so
       nets_rerouted and the clock slew margin (141.9 ps of 150 in release
       1.1) are known only after routing.
     - Both are measured and compared before and after. If more than 1,000
       nets are rerouted, a route of the changed nets alone is the next step.
     - nets_rerouted in the frozen check, sign-off clocks and electrical
       checks
   * - F6
     - minor
     - Only the clock connection of the new flops was stated, not their reset
       and scan enable.
     - Each new flop takes the scan enable net of its nearest sibling
       register and the nearest net of its reset's buffer tree, so the
       scan_mode bypass of the reset stays in its path.
     - scan shift simulation, recovery and removal slack
   * - F7
     - minor
     - selection_fixed has an asynchronous reset and is a one-bit group, so
       under the release 1.1 gating rules it stays on the free-running clock.
       On a gated leaf it would not load at end cells.
     - Its clock is the leaf net of its nearest sibling on the free-running
       core clock.
     - the ECO's bench runs at gate level (sign-off gatesim on the final
       netlist)
   * - F8
     - minor
     - A new flop stitched after an in_clk flop would mix clocks in a chain,
       and the cell list has no lockup latch.
     - Each new flop follows its nearest sibling, which shares its clock, in
       that sibling's chain.
     - scan shift simulation through every chain, sign-off crossings check
   * - F9
     - minor
     - The plan counted the core's entry copies among the new flops, but
       synthesis drops their classes_fixed bits because nothing in the core
       reads them, and a frozen exception that matches nothing fails
       sign-off.
     - The exception list names the new flops that the ECO netlist report
       gives.
     - the frozen check's listed item
   * - F10
     - minor
     - The specification first said that symbol s + 1 still uses the selected
       classes also when FIXED was already set and only the class fields
       change, where it uses the former fixed classes. The release 1.1
       configuration case, which writes 0xb7b6 to DEFAULT_CLASS, would read
       back 0x01b6.
     - The table of Egret-CET interface, section Fixed classes, states the
       case of the former fixed classes. The model takes a release choice, and
       the release 1.2 configuration case replaces the release 1.1 one in the
       ECO's bench.
     - make cases-check, the ECO's bench run test=config_1_2

No fault was found in FIXED set before, during and after the load slots of
cells 16 to 31 or in the word after an end cell, in a class change while it is
set, in its clearing, in any kind of restart, in the report fields or in the
precedence of the time-class select. Nor was one found in the read-back of bits
15:9 as 0, in the four-state enables after reset, in the written and active
bit 8 within their banks' clock gates, which the test enable opens, or in the
new logic, all of which runs on core_clk. No cell comes between the 0xb7b6 and
0x0033 writes of the configuration case, and no other release 1.1 case sets
bit 8. Local density and the routing tracks near the configuration logic were
not measured by the reviewer.

Release 1.3 test modes
----------------------

Release 1.3 times the release 1.2 layout in the capture modes and hands over
what the chip's ATPG needs (Egret-CET design specification, section Test
modes). A reviewer who had only the requirements, the test-mode text, the
chain plan and the test-mode constraints worked the crossings, resets,
scan_en, clock gates, unknown values and chain order through it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - Chain 2 runs scan_in, B, A, C in the netlist while a chain list names
       A, B, C. The shift simulation takes its expected latency from its own
       trace of the netlist, so the walking bit returns after three cycles and
       passes, and an ATPG that reads the list loads A's bit into B.
     - A chain description is written from the final netlist, and a bench
       reads every flip-flop at its listed position by instance name after a
       load. A copy with two flip-flops swapped must fail.
     - make scan-order, make scan-order-test
   * - T2
     - minor
     - An at-speed pattern with read_pending loaded as 1: the 288 read
       registers take unknown values at the launch pulse, and the registers
       behind them take them at the capture pulse, which a mask rule naming
       only the read registers leaves unmasked. read_pending loaded as 0 can
       also become 1 at the first pulse.
     - The masks come from the ATPG's own simulation of unknown values, with
       each macro a black box with unknown outputs.
     - none: no ATPG runs on this machine
   * - T3
     - minor
     - ci_data, ci_index, ci_flags, ci_valid and co_ready come from the
       neighbouring core, so in the chip's test they are unknown unless that
       core drives them, and most of the in_clk patterns' coverage of the
       FIFO's write side is lost.
     - The integration notes state that the chip must drive these inputs in
       every pattern, from scanned outputs or constants, or take them as
       unknown.
     - none: the chip's test
   * - T4
     - minor
     - Every timed mode holds scan_en constant, so the settling of its buffer
       tree over 13,277 scan and test enables before the first capture pulse
       is checked nowhere.
     - Its latest arrival at every SCE pin is measured on the final layout
       at the slow corner against 25 ns, half the tester cycle.
     - make scan-enable, make scan-enable-test
   * - T5
     - minor
     - The untestable faults at the macros were put at about 800, while the
       422 port-0 input pins alone give 844, and the 288 read data pins add
       576.
     - Recounted as at least 1,420, about 0.2% of the block's stuck-at
       faults, with the total stated.
     - the count in the specification
   * - T6
     - minor
     - The chain table of the chain plan gives 1,618 flip-flops a core_clk
       chain, the count of an early placed netlist, against 1,751 in release
       1.1, and the plan cited a document by file name.
     - The chain table gives the counts of each release and names its
       netlist, and the citation names the document.
     - make scan-chains, the chain description
   * - T7
     - serious
     - A slow capture that pulses core_rst_n, as the first test-mode text
       allowed: with scan_mode at 1 the port also reaches the input FIFO's
       pointer-clear logic straight, and the first timing of capture mode
       missed the 12.5 ns bound of an asynchronous input on 10 endpoints, by
       up to 0.35 ns at the slow corner (u_fifo.read_gray[4]). This was found
       by that run, not by the reviewer.
     - The bound was the wrong requirement. In slow capture the tester
       changes a reset in a 50 ns cycle without a clock pulse, so the
       constraints now time the resets in capture from a virtual clock of
       that cycle for each domain, 20 to 25 ns after its edge, against the
       50 ns clocks with recovery and removal, and keep the 12.5 ns bound for
       func. At ss on the ECO layout the worst slacks are +21.25 ns
       recovery, +15.83 ns removal and +19.43 ns setup at
       u_fifo.read_gray[4]. Slow capture patterns may
       pulse a reset, so the stuck-inactive faults of the reset and set pins
       are testable. Shift and at-speed patterns still hold both resets
       inactive.
     - sign-off's slack and crossing checks in capture mode, both
       configurations, runs/test_modes.rst, runs/capture_resets.rst

No fault was found in the crossings with one clock a pattern, where the other
domain has been still since the last shift edge, in scan_en and the clock
gates under launch-on-capture, whose latches are open while the clock is low,
in the scan port budgets against the shift simulation's drive and strobe
times, or in the chain counts of the ECO. The reviewer noted that one clock a
pattern cannot test the crossings, the reset paths, the port paths or the
paths into and out of the macros at speed, which the specification does not
claim.

Release 1.5 review
------------------

Release 1.5 adds LOSS_COUNT (Egret-CET interface, section Loss count) to the
release 1.4 base revision as a change in metal alone. A reviewer who had the
requirements, the plan and the release 1.4 documents worked limits, errors and
mode changes through it. The rows below are its findings, each with the test
or run that covers it. M3 is not closed, because the change does not yet meet
the slew limit and setup on the spares (runs/metal_1_5.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The leaf slew was budgeted at ss against 150 ps. The limit of 150 ps is
       at typical, where the worst leaf already reads 141.9 ps, and at ss it
       reads about 215 ps. A leaf picked by distance alone may take 120 um of
       wire, about 1 ps per fF at typical.
     - The new flip-flops' leaves are chosen for slew headroom at typical, with
       the SDC's 0.75 ns at ss. Each leaf's slew, insertion delay and skew are
       given before and after.
     - sign-off's clocks check on the release 1.5 layout; runs/leaf_report_1_5.rst
       with each leaf's slew, insertion delay and offset before and after. A
       new flip-flop takes a spare within 90 um of a leaf driver of its
       siblings and the leaf with the lowest slew in the base revision's table
   * - M2
     - serious
     - A write to 0x00F waits in the FIFO when in_rst_n discards it, and the
       cause-1 loss report follows. The hardware then reads 2, while a rule
       that counts from the last write in the input stream gives 1, so a bench
       written from that rule fails correct RTL. A write accepted just after
       core_rst_n falls is discarded in the same way.
     - The count runs from the last write that the core carried out, and a
       discarded write clears nothing. A read counts every loss report ahead
       of its answer, also one still in the pipeline when the read is
       answered.
     - bench runs test=loss_count_fifo and test=loss_count_resets, reads just
       after a loss in test=loss_count
   * - M6
     - minor
     - A partial decode of 0x00F that aliases 0x00E, 0x010, 0x08F, 0x40F or
       ignores the read bit passes every other listed case.
     - Bench cases read and write each of these addresses, every other
       single-bit neighbour of 0x00F, and 0x00F with ci_index[11] each way,
       with the count at 6.
     - bench run test=loss_count, mutants partial_decode and read_clears of
       make metal-mutants
   * - M3
     - serious
     - The coverage estimate ignores net spans. The clear and count-enable nets
       reach every count bit, whose nearest groups lie up to about 430 um
       apart, while one bridging buffer covers at most 240 um. An 11-bit
       compare needs about ten gates, not six, and the write and read decodes
       are separate.
     - A dry run of the mapping on a first counter before the patch is final.
       Links between spares of the change may run longer than 120 um where
       sign-off judges their slew and timing, and take a spare buffer at the
       driver. One decode serves the write and the read. Refusals are recorded.
     - open: runs/metal_1_5.rst holds the dry runs and refusals; the last
       mapping misses setup by 0.020 ns and the slew limit on 74 pins
   * - M4
     - minor
     - No digest of the release 1.4 final DEF is committed, so "equal to its
       signed-off digest" cannot be checked.
     - spare/release_1_4_final_def.sha256, from the release run of c694639,
       which built the DEF from an empty build folder.
     - make metal-base-check, seen to fail on a wrong digest
   * - M5
     - minor
     - spare-chains-check and the floorplan check's spare rule would fail on,
       or pass unchecked, a used spare flip-flop.
     - Release 1.5's chain, shift, scan_en, DFT and floorplan checks read the
       used spares from the change's report.
     - make metal-scan-test, in which each check fails on a used spare
       flip-flop unlinked from its chain

Release 1.6 review
------------------

Release 1.6 mends two faults of the release 1.5 RTL and is laid out afresh.
D1 to D3 are the faults, each shown by a case on the RTL as released. A
reviewer who had the requirements and the specification then worked resets at
every instant, at minimum length, released in either order and from a random
start through the mended RTL, and found R1 to R4. V1 corrects the acquisition
table, which had been derived rather than measured at its limits, and V2
corrects how it is measured, after other channels and delays between those
measured gave later figures.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - MODE 0x0040, FRAME 0x1009: in the PP1 frame closing symbol every point
       g = 3i + 1 was held, though its pilot lies on carrier 6i + 3, so from
       carrier 4 the cells, CSI and the next frame's predictions were off by a
       few LSBs.
     - next_pilot follows the closing symbol's rule, k mod Dx = 0, as well as
       the data symbol's pattern.
     - bench case closing_pp1, chained after random_start
   * - D2
     - serious
     - in_rst_n falls at the in_clk edge that accepts word 8: write_gray and
       write_binary take old and new values apart, so word 100 is lost, or
       word 8 and seven stale words come out after the reset. core_rst_n at
       the take of word 8: word 8 is taken twice, or ci_ready rises at edge 41.
     - The FIFO's accept and take decisions are sampled once, in write_taken
       and read_taken, and the pointers and word gates move a cycle later from
       them alone. The pointer clears use the synchronized levels only.
     - make fifo-reset-test, which fails on the released FIFO and passes on the
       release sources
   * - D3
     - serious
     - core_rst_n falls at the edge of a tap write or a coefficient load: the
       even-tap holding register's gate and the coefficient memory's select,
       write enable and address came from word_valid, the drop state, the
       restart load and the active copy, which the reset clears without a
       clock.
     - Those registers, the estimator's next classes and the slot count are
       reset synchronously.
     - make kept-storage-check on the final netlist, which fails on the
       release 1.5 netlist
   * - R1
     - serious
     - From a random start state, core_rst_n alone: write_binary and
       write_gray start apart and no pointer clears, so after the flush the
       core reads six stale entries and write_gray jumps four bits.
     - Each pointer is one Gray register, and its binary count is decoded
       from it.
     - make fifo-reset-test (random start, each reset alone)
   * - R2
     - minor
     - The resets overlap so briefly that only the in_clk side sees both: only
       the write pointer clears, the flush walks 31 Gray codes, and ci_ready
       rises 38.8 in_clk cycles after the later release (39.7 at the worst
       alignment), against the interface's "about 34".
     - The interface gives up to 40 cycles for a brief overlap and says that
       only one pointer may clear. The bound of 40 holds.
     - reviewer's simulation of the overlap, swept over phase and length
   * - R3
     - minor
     - The word stage's registers load under take_word on a gate opened by
       slot_count = 0. An asynchronous clear of slot_count at the edge after a
       tap write was taken could reload part of the word while word_valid still
       takes its 1, and the memory would write a mixed address or word.
     - slot_count is reset synchronously, so the gate and take_word stay shut
       while the word is in use.
     - reasoning; the kept-storage check stops at registers and does not cover
       it
   * - R4
     - minor
     - Test modes said that core_rst_n reaches the FIFO's pointer-clear logic,
       and gave the count of asynchronous reset pins before the change.
     - Text corrected; the count is taken from the release 1.6 netlist.
     - specification, Test modes
   * - V1
     - serious
     - PP1 restarted at an odd l mod 4 reaches QPSK at n = 6 to 7 and 16-QAM at
       8 to 9, and at the table's own delay limits PP1 and PP8 reach 16-QAM
       well after n = Dy + 1, so "every ACQUISITION of 1 or more" did not
       start decisions in range.
     - The table gives figures measured at its limits, every restart phase
       and both sides, and the ACQUISITION that each pattern needs. Row V2
       restates how they are measured.
     - model figure Acquisition over Doppler-shifted paths
   * - V2
     - serious
     - The table's first n were the latest over four fading channels, and
       other channels gave later ones (PP1 at ±1/38, even restart: 16-QAM at
       14 against 5). Two paths at fixed shifts of +ν and −ν, as the table
       stated them, ended below 99% in about half the runs of PP1 at ±1/19,
       PP2 and PP8. The share also fell below 99% after the first n (2K PP7:
       100% at n = 5, 95.4% at n = 11), and a symbol with fewer than 50
       strong cells counted as reached, so a larger ACQUISITION did not start
       decisions in range. A figure taken where the share first held 99% on
       a grid of delays was exceeded between them (PP8, QPSK range, d =
       0.025 Tu: 98.96% at n = 16 against a figure of 16).
     - The table states the channel as measured: fixed shifts of ±ν with
       ν·Dy = 0.005, the weaker path the farther one, and a class whose
       half-width is at least 10/9 of its delay. Each figure is the first n
       from which every run holds the range to its end, Dy + 24 symbols
       after the restart, over a grid of delays, sides, phase differences
       and restart phases and over the points between the grid's delays
       with another noise sequence, with no run left out. It is taken one symbol
       later while that symbol's lowest share is still rising and below
       99.5%. PP8 becomes 17, 17, PP6 3, 3, and PP1 after an odd restart
       7, 8 within ±1/38 and 7, 9 within ±1/24. A symbol without
       strong cells counts as out of range. PP1 holds the 16-QAM range in
       every run only within ±1/24.
     - model figure Acquisition over Doppler-shifted paths
