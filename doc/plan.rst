Egret-CET design specification
==============================

Egret-CET is the decision-directed channel tracker of a DVB-T2 Lite mobile
demodulator. It equalizes each cell of a 2K or 4K symbol with its own channel
estimate, decides QPSK and 16-QAM cells, and weights every decision back into
the estimate of the carrier two positions on. Higher orders are equalized on
scattered pilots alone. It replaces the chip's pilot-only estimator when the
Doppler shift is too high for scattered-pilot interpolation.

The block is one flat sky130 level (sky130_fd_sc_hd) with a core clock of
80 MHz, nine SRAM macros and about 70,000 standard cells (section Size), built
only from the yield-approved cell list (Egret-CET cell list). The ports, registers and
status packets are given in Egret-CET interface. The level and top module are
``egret_cet``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Contents
   * - core_clk
     - core_clk
     - 12.5 ns (80 MHz)
     - 50 ns
     - every unit, every macro, the FIFO's read side and the output
   * - in_clk
     - in_clk
     - 13.672 ns (73.14 MHz)
     - 50 ns
     - the FIFO's write side and ci_ready

The two clocks are asynchronous. Setup uncertainty is 0.4 ns and hold
uncertainty 50 ps on both, in every mode. Only the input FIFO crosses between
them, with Gray pointers through two-stage synchronizers, and every bound on a
crossing is 12.5 ns. In ``func`` scan_mode and scan_en are 0. In ``shift`` both
are 1, both clocks run at 20 MHz, every clock gate is open through its test
enable, and the resets come straight from their ports. Eight scan chains are
stitched by placement: chains 0 to 6 hold the core_clk flip-flops and chain 7
the in_clk flip-flops, because the cell list has no lockup latch and a chain
never changes clock. The capture modes ``capture`` and ``atspeed`` run the
clocks at the periods of ``shift`` and ``func`` (section Test modes).

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-stage reset
synchronizer on its own clock, and each domain sees the other's reset as a
level through a two-stage synchronizer (Egret-CET interface, section Resets).
Some storage keeps its contents through a reset of its own domain: the input
FIFO's pointers and words through either reset, and the coefficient memory
(the interpolator taps) and the even-tap holding register through a core
reset. Such storage takes no enable, select, address or data from a register
that its domain's reset changes without a clock, because a reset that falls
near a clock edge would otherwise reach its bits at different times and leave
some old and some new.

The rule is held as follows. The FIFO samples its accept and take decisions in
write_taken and read_taken, which have no reset, and moves its pointers and
word gates a cycle later from them alone, counting the pending step ahead in
its full, empty and read-data logic. ci_ready and read_valid still fall at once
with their own domain's reset. Each pointer is a single Gray register whose
binary count is decoded from it, so that no start state or partial update can
set two copies apart, and the pointers clear only from the two synchronized
reset levels. The registers that feed the holding register's gate and the
coefficient memory's select, write enable and address (the front end's slot
count, word stage valid bits and drop state, the restart load counter, the
active copy of the working registers and the estimator's next classes) are
reset synchronously, so they too change only at a clock edge, and the slot
count keeps the word stage's registers from loading again while their word
is in use. A tap write whose word is in the word stage when core_rst_n falls
is therefore completed. make
kept-storage-check traces the enables of every such bit in the final netlist
and fails on any register with an asynchronous reset, and make
fifo-reset-test lets a reset reach the FIFO's bits at different times and
starts the FIFO from forced pointers with one reset alone. The
check stops at every register, so that a register without reset in such a
cone holds a whole word when it is used rests on the slot count argument
above, not on the check.

Data flow
---------

The core works in slots of eight core_clk cycles, one input word a slot, which
gives 10 Mcell/s against the 7.7 Mcell/s of a 4K symbol in an 8 MHz channel and
the 9.14 Mcell/s that the source can send at most. A slot starts only when the
output buffer has room for every word in flight, so back-pressure on the output
never stalls the decision loop.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Cell front end
     - egret_cell_fifo, egret_front_end
     - asynchronous FIFO, order check, symbol type, pilot positions, pilot
       reference
   * - Equalizer and slicer
     - egret_equalizer
     - z = y·conj(Ĥ), CSI, per-axis decisions and their distance
   * - Virtual-pilot former
     - egret_pilot_former
     - channel sample h and its weight from a decision or a pilot
   * - Time predictor
     - egret_time_predictor
     - prediction P and write-back of the channel grid, grid macros
   * - Frequency interpolator
     - egret_interpolator
     - TAPS-tap window, fused observations O, Ĥ for every carrier
   * - Doppler and delay-spread estimator
     - egret_estimator
     - correlations, class selection, raw-sample store
   * - Configuration and output
     - egret_config, egret_output
     - registers, class tables, coefficient macro, status packets, output
       buffer

Symbol types and pilots
-----------------------

The front end counts symbols in a frame from the cell with frame start (symbol
0). The symbol after symbol L_F − 1 is symbol 0 of the next frame even without
frame start. L_F is the length that becomes active at that symbol start. A
length at or below the current count lets the count run on to 4095 and wrap,
unless a frame start comes first, and with L_F = 0 the 12-bit count wraps at
4096. With N_P2 = 8 in 2K and 4 in 4K, symbol l of a frame is a P2 symbol for
l < N_P2, the frame closing symbol for l = L_F − 1 when FRAME enables it, and a
data symbol otherwise. A symbol that meets both the P2 rule and the closing rule
is a P2 symbol. With L_F = 0 no symbol is a frame closing symbol. The pilot
pattern sets Dx and Dy:

.. list-table::
   :header-rows: 1

   * - Pattern
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - Dx
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - Dy
     - 4
     - 2
     - 4
     - 2
     - 4
     - 2
     - 4
     - 16
   * - Boost A_SP
     - 4/3
     - 4/3
     - 7/4
     - 7/4
     - 7/3
     - 7/3
     - 7/3
     - 7/3

Carrier k of symbol l is a reference pilot when:

* in a data symbol, k mod (Dx·Dy) = Dx·(l mod Dy), or k is 0 or Kmax;
* in a P2 symbol, k mod 3 = 0;
* in the frame closing symbol, k mod Dx = 0.

Its amplitude is A_P2 = √31/5 in P2 symbols and A_SP otherwise. A cell that is
no reference pilot and has the continual pilot flag is a continual pilot.
Every other cell is a data cell.

The sign of a reference pilot is s = 1 − 2·(w_k ⊕ pn), where pn is the PN chip
of the symbol and w_k the standard's reference sequence for carrier k, given by
x_k = x_{k−9} ⊕ x_{k−11} with x_0 to x_10 equal to 1 (the PRBS X^11 + X^2 + 1,
one step per carrier from carrier 0).

Acquisition
-----------

A restart follows a core reset, an input reset, an out-of-order cell, and a
change of FFT size, carrier mode or pilot pattern. After a core reset, an input
reset or an out-of-order cell the core drops cells up to the next frame start,
and the restart takes place there. A mode change restarts at the symbol start
where it takes effect. At a restart the acquisition count n (complete symbols
since the restart, saturating at 255) returns to 0, the Doppler and
delay-spread classes return to DEFAULT_CLASS, and the estimator's sums clear.

Decisions are used only in data and frame closing symbols with n ≥ Dy +
ACQUISITION, for QPSK and 16-QAM. Until then, and in every symbol of a higher
order, the pilots alone update the grid. The window's validity rule below
bridges the points between pilots in the first symbol, and the time
predictor's restart rules keep stale grid contents out of every estimate.

Pilots-only operation
~~~~~~~~~~~~~~~~~~~~~

A data or frame closing symbol without decisions is a pilots-only symbol. Over
Dy symbols the scattered pilots visit every carrier k with k mod Dx = 0, and a
grid point that holds such a carrier is a lattice point. Point 0 and G_last are
always lattice points, because Kmax is a multiple of 24. In a pilots-only
symbol a lattice point is predicted as its last grid value and keeps it until
its pilot returns, and every other point is written to the grid as the cubic
interpolation of the four nearest lattice points (sections Frequency
interpolator and Time predictor). A pilot therefore corrects its whole lattice
interval instead of its own point, and no point is filtered by the
interpolator from one symbol to the next. The class predictor is not used for
lattice points, because between two pilots it would run open loop for Dy − 1
symbols, and with Dy = 4 its error grows at high Doppler. Each pilot of a
lattice point replaces the held value.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Lattice spacing M (points)
     - Lattice points
     - Path delays within (Tu)
     - Doppler shifts ±ν (cycles per symbol)
     - Held from n, QPSK and 16-QAM ranges
   * - PP1
     - 1 or 2
     - g mod 3 ≠ 2
     - ±1/38, ±1/24 or ±1/19
     - 0.00125
     - 3, 5 after a restart at an even l mod 4 and 7, 8 at an odd one
       within ±1/38; 7, 9 after either within ±1/24; QPSK 7 and 9 within
       ±1/19, where the 16-QAM range is not held
   * - PP2
     - 3
     - g mod 3 = 0
     - ±1/36
     - 0.0025
     - 2, 3
   * - PP3
     - 3
     - g mod 3 = 0
     - ±1/36
     - 0.00125
     - 5, 5
   * - PP4
     - 6
     - g mod 6 = 0
     - ±1/72
     - 0.0025
     - 2, 3
   * - PP5
     - 6
     - g mod 6 = 0
     - ±1/72
     - 0.00125
     - 5, 5
   * - PP6
     - 12
     - g mod 12 = 0
     - ±1/144
     - 0.0025
     - 3, 3
   * - PP7
     - 12
     - g mod 12 = 0
     - ±1/144
     - 0.00125
     - 5, 5
   * - PP8
     - 3
     - g mod 3 = 0
     - ±1/36
     - 0.0003125
     - 17, 17

A range is held from symbol n on when in that symbol and in every later one
99% of the data cells whose channel power is 1/8 or more lie within it. Cells
below 1/8 give no sample at the reset CSI_FLOOR. The table holds for TAPS = 12
and for the following channel, at 30 dB. A path of power 0.5 lies at delay d
from the centre of the FFT window and is shifted by −ν, and a path of power 1
lies at d − s and is shifted by +ν, with s = min(0.03, 1/(4·Dx)) Tu. The
weaker path is the farther one, so d runs from s/2 to the delay limit, on
either side of the centre. The delay-spread class in use is the narrowest
whose half-width, (f + 1)/128 Tu, is at least 10/9 of d, and the Doppler class
is 1.

The figures are measured in the reference model (Egret-CET reference model,
section Figures, Acquisition over Doppler-shifted paths) and are not proved.
Each holds in every run of its row, out of 53,760 runs that cover 2K and 4K,
every l mod Dy of the symbol at which the restart takes effect and both sides
of the centre. On a grid of d at every eighth of its span and at each class
boundary of that rule, the paths start at 16 evenly spaced phase differences.
At the quarter points and midpoints of every eighth, with another noise
sequence, they start at a random phase difference within each of 8 equal steps.
Every run lasts Dy + 24 symbols after the restart and none is left out. A
figure is the first n from which every run holds the range, taken one symbol
later while the lowest share at n lies below 99.5% and more than 0.1 point
below the lowest share of every later symbol. Such a symbol is still rising to
the steady share, and its share moves most with d and the noise. In PP8 the
lowest QPSK share at n = 16 is 99.04% on the grid and 98.91% between the grid's
delays, while the rule gives the same figures from either set of runs alone.
From each figure on the lowest share in any run is 99.78% or more in the QPSK
range and 99.19% to 99.56% in the 16-QAM range, so at 30 dB the 16-QAM range
holds with a few tenths of a percent to spare. Other channels, fading paths
among them, are not covered. Within ±1/19, 26 of the 3,328 runs of PP1 after an
even restart end below 99% in the 16-QAM range, so no figure is given there.

After a restart every lattice point has had its first pilot when n reaches Dy,
so the predictions of symbol Dy rest on one pilot per lattice point, and the
ranges follow from n = Dy or Dy + 1 while the channel stays well inside the
interpolation's reach, as in PP2 to PP8. A pilot on a point's even carrier is
taken whole (b = 1). In PP1 a pilot on the odd carrier enters its point as O =
Ĥ(2g) + h − Ĥ(2g + 1), and at n = 0 only the entries behind the carrier carry
that difference along the band, so a restart that takes effect at an odd l mod
4, whose pilots all lie on odd carriers, reaches the ranges several symbols
later. The cubic interpolation reproduces a path at delay τ within 0.03 of its
amplitude while \|τ\|·Dx ≤ 1/6, a third of the Nyquist limit of the pilot
lattice (\|τ\| ≤ 1/19 in PP1), with τ counted from the centre of the FFT
window. In the first and the last lattice interval, where the missing outer
lattice point is replaced by its neighbour, the error reaches 0.09 of the
amplitude (0.14 in PP1). In PP1 beyond ±1/24 the 16-QAM share of 142 of the
2,176 runs falls below 99% after n = 12, where it lies between 97.7% and 100%.
Between its pilots a lattice point keeps its value over up to Dy − 1 symbols,
which adds an error of about (2πν)²·(Dy − 1)(2Dy − 1)/12 of the channel power
at a Doppler shift of ν cycles per symbol. With two paths shifted in opposite
directions the held errors are largest relative to H where the paths nearly
cancel. At ν·Dy = 0.01 (below −32 dB on average) runs of every pattern then end
below 99% in the 16-QAM range, and ν·Dy = 0.005 (below −38 dB) is the limit
that the table states. The delays must also lie within 9/10 of the half-width
of the delay-spread class in use, whose taps form Ĥ, because the class's filter
passes a path at its edge with a larger error. In the narrowest class that
holds d, runs of PP1, PP2, PP3 and PP8 end below 99% in the 16-QAM range where
d lies at 0.96 to 1.0 of the class's half-width.

Decisions start at n = Dy + ACQUISITION. For the channels and runs of the
table they therefore start within the QPSK range for ACQUISITION ≥ max(0, nQ − Dy) and
within both ranges for ACQUISITION ≥ max(0, n16 − Dy), with nQ and n16 the
table's figures. The reset value 2 does so for PP2 to PP8, and for PP1
within ±1/38 when the restart takes effect at an even l mod 4. PP1 needs 4
within ±1/38 and 5 within ±1/24. Beyond ±1/24 it needs 5 for the QPSK range,
and no value holds the 16-QAM range in every run.

A path beyond Tu/(6·Dx) or a faster channel is still tracked, and stably, with
the error that the interpolation and the held lattice leave. In P2 symbols, with pilots on
every third carrier, and in symbols with decisions, where every data cell gives
a sample, the grid is written from the observations alone.

Arithmetic
----------

Every value is a two's complement integer. round(v, n) is (v + 2^(n−1)) >> n
with an arithmetic shift, and sat_w(v) limits v to the signed range of w bits.
Complex values are computed on I and Q alike, and each real product below is
exact.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Unit (value of 1.0)
   * - cell y
     - 12 + 12
     - 256
   * - estimate Ĥ, sample h, observation O, prediction P, grid G
     - 16 + 16
     - 4096
   * - constellation level m
     - 13, unsigned
     - 4096
   * - coefficients w, a1, a2, b
     - 16, signed
     - 16384
   * - weight wt
     - 9, unsigned
     - 256
   * - thresholds
     - 16, unsigned
     - 32768

Equalizer
~~~~~~~~~

For carrier c with cell y and estimate Ĥ = Ĥ(c):

* z_I = y_I·Ĥ_I + y_Q·Ĥ_Q and z_Q = y_Q·Ĥ_I − y_I·Ĥ_Q;
* co_data = {sat12(round(z_Q, 12)), sat12(round(z_I, 12))};
* e = Ĥ_I² + Ĥ_Q², and co_csi = min(255, round(e, 18)).

Slicer
~~~~~~

The slicer works on zs = z >> 11 (arithmetic, each axis) and
es = min(65535, e >> 15), which have the same unit, so that every product below
is 16 by 16 bits or smaller. For
the constellation in use, m_0 < m_1 < ... < m_{M−1} are the magnitudes of the
points' projections on one axis. With the Q delay of rotated constellations
every axis carries one projection, so the same levels serve I and Q.

.. list-table::
   :header-rows: 1

   * - Constellation
     - M
     - Levels m_k
     - Weight step q
   * - QPSK
     - 1
     - 2896
     - 2896
   * - QPSK rotated (29.0 degrees)
     - 2
     - 1129, 3937
     - 1129
   * - 16-QAM
     - 2
     - 1295, 3886
     - 1295
   * - 16-QAM rotated (16.8 degrees)
     - 8
     - 117, 866, 1614, 2363, 2597, 3346, 4094, 4843
     - 117

The levels are round(4096·\|a·cos θ − b·sin θ\|) over the constellation's
coordinates a and b, and q is half the least distance between two levels of
the axis (the pair ±m_0 included). For each axis:

* L_k = (m_k·es) >> 12;
* the level index k̂ is the number of j in 0 to M − 2 with 2·\|zs\| ≥ L_j + L_{j+1};
* the decided value is x̂ = m_k̂ with the sign of zs (zs = 0 counts as
  positive);
* the distance is d = \| \|zs\| − L_k̂ \|.

With D = d_I + d_Q and Q = (q·es) >> 12 the decision weight is 128 if 4·D < Q,
64 if 2·D < Q, 32 if D < Q, and 0 otherwise.

Virtual-pilot former
~~~~~~~~~~~~~~~~~~~~

A reference pilot gives h = sat16(round(s·y·g, 8)) on each axis at weight
256, with g = 3072 for a boost of 4/3, 2341 for 7/4, 1755 for 7/3 and 3678 for
A_P2 (round(4096/A)).

A data cell gives a sample when decisions are in use, co_csi ≥ CSI_FLOOR,
s_x = m_I² + m_Q² ≥ 2^21 (\|x̂\|² at least 1/8, where m_I and m_Q are the decided
magnitudes), and its weight is above 0. Its sample is

* u = y·conj(x̂) with x̂ = (±m_I, ±m_Q), then u16 = sat16(round(u, 9)) on each axis;
* r = min(65535, round(2^37 / s_x)), from a table;
* h = sat16(round(u16·r, 12)) on each axis.

A continual pilot, a data cell without a sample, and every cell of a P2 symbol
that is no reference pilot give no sample, which counts as weight 0. The output
flag decided is set when a data cell gives a sample.

Frequency interpolator
~~~~~~~~~~~~~~~~~~~~~~

The grid has one point g for carriers 2g and 2g + 1, and G_last = Kmax/2 is the
last point. The window for carrier c holds the TAPS points
g_i = ⌊c/2⌋ − TAPS/2 + 1 + i, for i from 0 to TAPS − 1. Point g_i is behind the
carrier when g_i < ⌊c/2⌋ and ahead of it otherwise. A behind entry holds the
point's observation O after every sample of the carriers up to c − 2, and an
ahead entry holds the point's prediction P for the symbol.

An entry is valid when 0 ≤ g_i ≤ G_last and it is behind the carrier or n ≥ 1.
The valid entries are always contiguous. An invalid entry below them takes the
value of the lowest valid entry, and one above them that of the highest. With
V_i the resulting values and w the taps of phase c mod 2 of the delay-spread
class in use,

* Ĥ(c) = sat16(round(Σ w_i·V_i, 14)), or 0 when no entry is valid.

The observation of point g starts, at carrier 2g, from Ĥ(2g). Each carrier c
of the point then adds its sample's innovation:

* O = sat16(base + round(wt·(h − Ĥ(c)), 8)), where base is Ĥ(2g) for c = 2g
  and the point's O for c = 2g + 1.

A carrier without a sample leaves base unchanged. Because the innovation is
taken against each carrier's own estimate, a sample from an odd carrier does not
pull its point towards the odd carrier's channel.

A held point starts from its prediction instead, with base P(g) for c = 2g. A
held point is a lattice point of a pilots-only symbol with n ≥ 1 on neither of
whose carriers lies a reference pilot, so its O is P(g), which is its last grid
value (section Time predictor), and its grid value stays the same. Only in PP1
can the odd carrier of a lattice point (g mod 3 = 1) carry the pilot, and then
the point is not held. The held value enters the window like any other
observation.

Time predictor
~~~~~~~~~~~~~~

Each point has the grid values G1 = G(l − 1, g) and G2 = G(l − 2, g) of the two
symbols before. The prediction is

* P = sat16(round(a1·G1 + a2·G2, 14)).

When the point's last carrier has been processed, the grid value of the symbol
is written:

* G = sat16(P + round(b·(O − P), 14)), or G = O where b is 1.

In a pilots-only symbol every point that is no lattice point is an
interpolated point, and its grid value is instead

* G = sat16(round(c_0·O(L_0) + c_1·O(L_1) + c_2·O(L_2) + c_3·O(L_3), 8)) on
  each axis,

where L_1 < g < L_2 are the nearest lattice points below and above g, L_0 the
lattice point below L_1 and L_3 the one above L_2, and O(L) the lattice point's
observation after its last carrier. L_0 is L_1 when L_1 is point 0, and L_3 is
L_2 when L_2 is G_last. No interpolated point has a sample of its own, because
every pilot of a pilots-only symbol lies on a lattice carrier and continual
pilots give no sample. The weights are round(256·ℓ_i) of the cubic Lagrange
polynomials ℓ_i through the four lattice points at the position of g, and
every set sums to 256:

.. list-table::
   :header-rows: 1

   * - Position of g
     - c_0
     - c_1
     - c_2
     - c_3
   * - PP1 (g − 2, g − 1, g + 1, g + 2)
     - −43
     - 171
     - 171
     - −43
   * - t = 1/12
     - −6
     - 244
     - 22
     - −4
   * - t = 2/12
     - −11
     - 228
     - 46
     - −7
   * - t = 3/12
     - −14
     - 210
     - 70
     - −10
   * - t = 4/12
     - −16
     - 190
     - 95
     - −13
   * - t = 5/12
     - −16
     - 167
     - 120
     - −15
   * - t = 6/12
     - −16
     - 144
     - 144
     - −16
   * - t = 7/12
     - −15
     - 120
     - 167
     - −16
   * - t = 8/12
     - −13
     - 95
     - 190
     - −16
   * - t = 9/12
     - −10
     - 70
     - 210
     - −14
   * - t = 10/12
     - −7
     - 46
     - 228
     - −11
   * - t = 11/12
     - −4
     - 22
     - 244
     - −6

With Dx even the lattice points are equally spaced, M = Dx/2 points apart, and
t = (g − L_1)/M takes the multiples of 2/Dx. The interpolated value is written
whatever b is, because its lattice points have already been blended with their
predictions.

An interpolated value is known only when L_3 has been processed, so the grid
writes of the interval between L_1 and L_2 follow the write of L_3 in
increasing order, at least one point every second slot. The M − 1 points are
then written before the next lattice point closes, 2M cells later. G_last
completes two intervals, the one below G_last − M and the last one, which are
written in that order and finish within the first 4M − 4 cells of the next
symbol, before its first interval closes at cell 4M + 1. The point's own write
when its last carrier is processed still takes place and is overwritten. Every
later write reaches the grid before any read of that point, because the next
symbol reads point g only from carrier 2(g − TAPS/2 − 2) on, and a restart
discards nothing that is still read: no prediction of the restarted symbol
reads the grid, and the next one reads only the restarted symbol's own values.

The coefficients come from the Doppler class in use, except:

.. list-table::
   :header-rows: 1

   * - Symbol
     - a1, a2
     - b
   * - n = 0 after a restart
     - P unused (every ahead entry is invalid)
     - 1
   * - n = 1
     - 1, 0
     - class
   * - symbol 0 of a frame
     - FRAME_A1_0, FRAME_A2_0
     - 1
   * - symbol 1 of a frame
     - FRAME_A1_1, FRAME_A2_1
     - class

The rows apply in the order given, the first that matches. With them no grid
value written before a restart ever reaches an estimate, and the P1 symbol
before a frame's first P2 symbol is modelled by its own coefficients. Two
rules of pilots-only symbols follow the table. A lattice point is predicted
with a1 = 1 and a2 = 0 whatever the row, so P = G1. A lattice point that has a
reference pilot on one of its carriers is written with b = 1, G = O, because
its value has only been held since its last pilot. The
next symbol's first points are kept in a third version for this, their G1
itself, and a pilots-only symbol starts its lattice points from that version.

Doppler and delay-spread estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator takes the raw samples h only, scaled to hs = h >> 4 (arithmetic,
12 bits), never an interpolator or predictor output, so that it cannot measure
its own classes. Over each symbol it keeps three sums for each of two
correlations:

* the symbol-lag correlation, over carriers k with k mod 12 = 0: when carrier k
  has a sample in symbol l and had one in symbol l − 1, with n ≥ 1 and l not
  the first symbol of a frame, R_t += Re(hs_l(k)·conj(hs_{l−1}(k))),
  E_t += (\|hs_l(k)\|² + \|hs_{l−1}(k)\|²) >> 1 and N_t += 1;
* the carrier-lag correlation at lag L, 2 in symbols that use decisions and 3
  in P2 symbols, and none in other symbols: when carriers k and k − L both have
  a sample, R_f += Re(hs(k)·conj(hs(k − L))), E_f and N_f as above.

The scaled samples hs (12 + 12 bits) of carriers k mod 12 = 0 are kept for one
symbol in the otherwise unused words of the bank 3 grid macros, each with a flag
for a missing sample (25 of the 32 bits).

One symbol's symbol-lag correlation is not enough to select the Doppler class.
Every carrier sees the same few Doppler components of each path, so the beat
between them moves the correlation of one symbol by several classes at 0.08 to
0.14 cycles per symbol, and no sum over the carriers can remove it. The
symbol-lag sums are therefore averaged over symbols before the class is
selected. The average is the pair S_R (signed, 37 bits) and S_E (unsigned, 36
bits). At the end of a symbol whose count N_t has reached MIN_TERMS, both are
updated with K = 4 and arithmetic shifts (a negative S_R rounds towards minus
infinity):

* S_R ← S_R − (S_R >> K) + R_t;
* S_E ← S_E − (S_E >> K) + E_t.

A symbol with N_t below MIN_TERMS leaves S_R, S_E and the Doppler class as they
were. This is always the case for the first symbol of a frame, which has no
symbol-lag terms, and for a data symbol without decisions that follows a data
symbol, where only carriers 0 and Kmax carry a sample in both (Dy is at least 2
in every pattern). Other symbols without decisions can reach MIN_TERMS with
their pilots alone, and are then counted like any other symbol: the first data
symbol after the P2 symbols, whose pilots on carriers k mod 12 = 0 meet the P2
pilots (143 terms in 2K PP1 and PP2, about 20 in 2K PP7 and PP8, and 37 to 285
in 4K), and a frame closing symbol after a data symbol whose pilots lie on
carriers k mod 12 = 0 (up to 143 terms in 2K PP1).

A restart and a core reset clear S_R and S_E, while a frame start keeps them. A
restart also cancels every selection still pending: the restarted symbol and
the one after it use DEFAULT_CLASS, and the first selection after the restart
is made at the end of the restarted symbol at the earliest.

At each symbol end a class is selected from a correlation pair (R, E), which is
(S_R, S_E) after the update for the Doppler class and the symbol's own (R_f,
E_f) for the delay-spread class. The pair is normalized with the least shift s
for which E >> s < 2^15, as R' = R >> s and E' = E >> s, and the class is the
number of thresholds j (0 to 14) with R'·2^15 < T_j·E'. The Doppler class uses
DOPPLER_THRESHOLD and is selected only when N_t has reached MIN_TERMS. The
delay-spread class uses LAG2_THRESHOLD at lag 2 and LAG3_THRESHOLD at lag 3
and is selected only when N_f has reached MIN_TERMS. A symbol without a lag
leaves the delay-spread class as it was, whatever MIN_TERMS.

The widths follow from the terms. Each axis of hs lies between −2048 and 2047,
so a term of E is at most 2^23 and a term of R is no larger in magnitude than
the E term beside it. A symbol has at most 3456 / 12 + 1 = 289 symbol-lag terms,
so R_t and E_t stay below 289·2^23 < 2^31.2, and the average stays below 2^K
times that, 2^35.2. For the same reason \|S_R\| ≤ S_E holds after every update,
so R' always fits in 17 bits. The carrier-lag sums run over every carrier of
the symbol, at most 3456 − 2 + 1 = 3455 terms, so N_f is 12 bits and E_f stays
below 3455·2^23 < 2^34.8. They are kept in 37 bits (R_f, signed) and 36 bits
(E_f), as wide as the average.

The estimator keeps f(S) = S − (S >> K) in place of S, as the value from which
the next symbol's symbol-lag sums start, so the sums end each symbol on
f(S) + R_t, the updated average. S itself is never needed again, because every
later update and selection uses only f(S). A symbol below MIN_TERMS leaves the
kept f(S) as it was, which keeps S. The normalization therefore takes no extra
cycle, and the threshold reads keep their slots.

The classes selected at the end of symbol l are used from symbol l + 2, so the
next symbol never waits for the estimator or for the coefficient load. Release
1.2 adds the FIXED bit of DEFAULT_CLASS, which replaces the selected classes by
DEFAULT_CLASS while the sums and the average keep running (Egret-CET interface,
section Fixed classes).

The delay-spread class is not averaged. The carrier-lag correlation of one
symbol sums about 570 (2K P2 symbol) to 3,400 (4K with decisions) products
across the band, and the products of two paths rotate with their delay
difference from carrier to carrier, so one symbol already averages the cross
terms that the symbol lag cannot. The lag also changes between P2 symbols and
symbols with decisions, which an average over symbols would mix.

Settling and following
~~~~~~~~~~~~~~~~~~~~~~

A symbol counts towards the average when its N_t reaches MIN_TERMS: a P2 symbol
other than a frame's first, a data or frame closing symbol with decisions, and
the symbols without decisions listed above. With pilots alone and the reset
MIN_TERMS of 32 that is 7 to 9 symbols of a 2K frame and 4 or 5 of a 4K frame.

The average starts from zero after a restart. The ratio S_R / S_E therefore has
no start-up bias, and the first counted symbol selects from its own
correlation, as the class did before averaging. Each symbol's weight in the
average then falls by 15/16 for every later counted symbol, so in the first 16
updates after a restart the average covers every counted symbol since the
restart, the oldest with at least (15/16)^15 = 38% of the newest one's weight.
The class is not held at DEFAULT_CLASS until the average is full, because the
default can be many classes from the channel, while the average of the symbols
so far scatters less with each update. The model's sweep takes the class as
settled from symbol 16 after a restart (15 counted symbols in a 2K frame), and
from there a steady channel holds its class within one class of its median at
every Doppler of the sweep, 0 to 0.14 cycles per symbol.

After a step of the Doppler the averaged correlation moves a share
1 − (15/16)^m of the way to its new value in m counted symbols, as long as the
channel power stays the same. The class comes within one class of its new value
when the correlation passes the threshold one class short of it. With the
thresholds of Egret-CET reference model (Jakes correlation J0(2π·ν), classes
0.01 cycles per symbol apart) this takes:

.. list-table::
   :header-rows: 1

   * - Step (cycles per symbol)
     - Correlation
     - Threshold passed
     - Counted symbols
   * - 0.02 to 0.12
     - 0.996 to 0.863
     - 0.893 (class 11)
     - 23
   * - 0.12 to 0.02
     - 0.863 to 0.996
     - 0.987 (class 3)
     - 41
   * - 0.04 to 0.08
     - 0.984 to 0.938
     - 0.958 (class 7)
     - 13
   * - 0.08 to 0.04
     - 0.938 to 0.984
     - 0.969 (class 5)
     - 17

A step down takes longer because the classes of low Doppler lie closer in
correlation (0.006 apart near class 3, against 0.022 near class 12). With
pilots alone the slowest step above takes up to 6 frames in 2K and 11 in 4K.

Pipeline and decision loop
--------------------------

Cell c's sample must enter the estimate that equalizes carrier c + 2 within 16
core cycles of c entering the equalizer, because c + 2 enters 16 cycles after c
at full rate. The interpolator therefore keeps the sum of every tap ahead of
time, with the newest entry at its old value, and only the newest entry's
change d = O_new − V_old passes through the loop, multiplied by C, the sum of
the newest entry's tap and the taps of the entries that copy it.

.. list-table::
   :header-rows: 1

   * - Cycle after c enters
     - Step
   * - 0
     - cell and Ĥ(c) registered at the equalizer
   * - 1 to 2
     - z and e (two-stage multipliers)
   * - 3 to 4
     - level products L_k and Q
   * - 5
     - per-axis decision and distance
   * - 6 to 7
     - weight, u and r, h
   * - 8
     - innovation h − Ĥ(c) scaled by the weight (a shift, since wt is 256,
       128, 64 or 32) and the base
   * - 9
     - new observation, saturated, its change d, window entry ⌊c/2⌋ updated
   * - 10 to 11
     - C·d added to the precomputed sum, Ĥ(c + 2) rounded and registered
   * - 12 to 15
     - margin

Pilots-only operation leaves the loop as it is. A held point's base P(g) is
selected in cycle 8 in place of Ĥ(c), and its change d = P(g) − Ĥ(c) then
passes the loop like any other. The interpolated grid values are formed
outside the loop, from a copy of the lattice observations taken when L_3 is
processed, with one pair of 9 by 16 bit multipliers that takes the four terms
in turn, and each is written in cycle 12 of a slot, which no other grid access
uses.

Cycle 5 is the stage to split first if it misses, since for rotated 16-QAM it
holds seven compares an axis, the select and the distance. Every multiplier is
split into two pipeline stages, because a full adder or a mux4 takes 1.2 ns at
the slow corner and the withdrawn four-input cells deepen the trees. The
operands are 17 by 17 bits or smaller, except C·d in the loop, which is 20 by
17 bits, because d and h − Ĥ(c) take 17 bits and C, a sum of up to TAPS taps,
takes 20.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - channel grid
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
     - G of two symbols, {Q, I} in a word, and the estimator's raw samples
   * - interpolator coefficients
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - 16 classes of 2 × 16 taps, two taps a word

The grid has four banks of 512 points (bank = g div 512), each with one macro
for even and one for odd symbols. The prediction reads both macros of a bank at
one address, and the write-back goes to the older symbol's macro after its
read. Bank 3 holds 193 points at most, and its words 193 to 481 hold the raw
samples of carriers 12·j. Only port 0 is used, wmask0 is tied high because
every write is a whole word, and port 1 is held deselected. Read data is
registered in the cycle it appears. Each macro, clock gate and synchronizer
stands behind a wrapper module.

Size
----

TAPS is the sizing parameter, between 12 and 16, and throughput does not depend
on it. The plan estimated 43,000 to 54,000 cells at 16 taps and expected TAPS
near 12 to come nearest 38,000. The first synthesis of the full RTL (TAPS = 12,
slow corner, registers kept, hierarchy kept for counting) gave 70,532 cells, so
TAPS is 12, the least allowed, and the planned size is corrected to about
70,000 cells. Nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - First synthesis (cells)
     - Flip-flops
   * - cell front end (FIFO and front end)
     - 2,500
     - 2,946
     - 1,216
   * - equalizer and slicer
     - 7,000
     - 11,778
     - 1,187
   * - virtual-pilot former
     - 3,000
     - 4,446
     - 312
   * - time predictor and grid interface
     - 4,000
     - 6,737
     - 1,218
   * - frequency interpolator (12 taps)
     - 15,600 to 24,000
     - 31,646
     - 4,041
   * - Doppler and delay-spread estimator
     - 2,500
     - 5,442
     - 734
   * - configuration, status and output
     - 3,000
     - 6,738
     - 2,710
   * - total
     - 38,000
     - 70,532
     - 12,027

The interpolator carries more than its taps: the window of observations and
predictions, the next symbol's first predictions in both versions, the double
coefficient buffer and the loop's C·d path. The equalizer holds all level
products of rotated 16-QAM at once. The class tables and thresholds are 1,552
flip-flops behind clock gates. The standard cells take about 0.7 mm² before
scan and 0.74 mm² after it, against the macros' 2.47 mm² (eight of 683.1 ×
416.54 um and one of 479.78 × 397.5 um).

Floorplan
---------

Utilization is counted as the flow counts it at the floorplan: the area of all
instances, macros included, over the core area, with the scan-inserted netlist
and no taps. At 45% and the first synthesis's 3.21 mm² of instances the core is
7.12 mm², or 1,888 um wide and 3,775 um tall with the long edge west. The exact
outline is fixed at RTL freeze (Egret-CET integration notes, section Outline).

Two rules follow from the kit. Macros stay in R0 or MX, so that their vertical
met4 supply stripes meet the horizontal met5 straps, and signals route on met1
to met4 only. The macros block met1 to met4, so no signal crosses a macro.

The grid macros form four facing pairs in a column along the east edge, one
pair per bank, bank 0 in the south. In each pair the odd-symbol macro is R0
with port 0 on its south edge and the even-symbol macro MX below it with port
0 on its north edge, so that both face one channel, which holds the bank's
read registers, the drivers of two address pins of each macro and the port-1
tie cells, and opens west toward the logic. The column needs 8 × 416.54 um,
four channels of 55 um, three back gaps of 10 um and 9 um at each end, or
3,600 um. The core is 175 um taller, which widens each channel to 80 um and
leaves about 46 um at each end. The back gaps and ends face the macros' unused
port 1 and hold placement blockages. The coefficient macro lies against the
north edge over the logic region with its port facing south, toward the
interpolator.

Each port-0 address pin has a chain of four cells beside it: the wrapper's
inverter, which the layout makes a clkinv_8, two clkinv_8 in front of it and a
buf_4 that takes the edge of the long wire from the logic. The flow places the
chains from the pin shapes before global placement and fixes them. The pins
addr0[0] and addr0[1] lie on the channel face, where the chain stands one cell
to a row, and addr0[2] to addr0[8] lie on the macro's west face between 140
and 185 um from the channel, where each chain runs west along one row. The
drive follows from the pin's limit. The macro's Liberty measures slew from 10%
to 90% and the cells' Liberty from 20% to 80%, so the 40 ps allowed at the pin
is 30 ps of cell slew. At the slow corner a clkinv_8 gives 29 ps into the
pin's 6.9 fF and about 0.5 fF of wire only from an input edge near 50 ps,
which is what a clkinv_8 gives into the 20 fF of the next one. No cell of the
list does better, and the worst pin of the routed layout meets the limit with
0.5 ps to spare (SRAM address pins and read registers, section Before and
after).

Each read register is fixed in one of the two rows next to the dout0 pin that
it takes, even bits in the first row and odd bits in the second, which leaves
sites beside each register for its enable multiplexer. Read data leaves the
macro after the falling clock edge and has half a cycle, on a macro view that
is typical only, so these wires are kept under 30 um. The coefficient
macro's read registers lie along its south face in the same way. The SRAM
clock buffer of each macro stands beside its clk0 pin on the west face, 41 um
outside the channel, where the pin is.

The logic lies west of the column along the pin edge. The input FIFO sits at
the ``ci_`` pins and the output buffer at the ``co_`` pins, both near the middle of the
west edge, and the decision loop forms one cluster at their height. The time
predictor lies between that cluster and the middle of the column.

The supplies enter on horizontal met5 straps over the whole block, which are
its supply pins. The logic region has met1 rails and vertical met4 straps, and
over the macros only met5 runs and joins each macro's met4 stripes. Pitches and
offsets are given in the integration notes.

RTL freeze
----------

The RTL is frozen at commit c2dd295, after the first whole sign-off run asked
for no RTL change. From then on an RTL change needs a reason from a report, a
review or a failing test. The outline that 45% utilization gives for the
frozen netlist joins the limits. The figures are those of the flow run of the
frozen RTL whose layout the second whole sign-off run judged (layout commit
5b2a8dd):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1,906.70 × 3,794.40 um (7,234,782 um²)
   * - core
     - 1,886.46 × 3,772.64 um (7,116,934 um²), from (10.12, 10.88)
   * - instances at the floorplan, macros included, no taps
     - 3,204,455 um²
   * - utilization at the floorplan (scripts/check_floorplan.py)
     - 45.03%

Two changes followed the freeze. Review S2 and the reference model's
acquisition figure showed that on pilots alone the estimate drifted away from
the channel on every pattern but PP2, so the pilots-only rules of section
Acquisition replaced the old recursion (RTL commits a60510d to 676785f).
Review L1 showed the Doppler class scattering on a steady channel, so the
class is now selected from an average over symbols (commit 7ffb291). Together
they raise the unit count from 70,532 to 74,935 cells and the flat synthesis
from 66,206 to 70,911 cells, mostly for the time predictor's lattice
interpolation, the interpolator's third version of the next symbol's first
points and the estimator's averages. The outline stays as frozen, and the
utilization at the floorplan rises to 45.74% (run record RTL change after
freeze).

Release 1.2 changes the RTL once more, as an ECO on the signed-off release 1.1
layout (section Release 1.2 ECO).

Clock distribution
------------------

core_clk enters on the south edge and is distributed by a tree with branches
to the logic cluster and to each bank channel, where each SRAM clock pin is
balanced with its own read registers. in_clk has a small tree at the FIFO's
write side. The core_clk tree is built of clock inverters of drive 8 or less,
because larger ones are withdrawn and an inverter stage is faster than a
buffer. Before the tree is built every clock gate is copied once for each part
of its registers, halved by place until a part holds at most 64, and each
copy stands at the centre of its part, so that no gate has a deep subtree of
its own that sets the latency of the whole tree. Each gate and copy takes
the edge in every cycle, which sets the part size: parts of eight registers
gave the fewest hold buffers but 1,742 gates and copies, which took 5.9 of the
18.1 mW of clock power in the first release 1.1 record run. Parts of 64 give
297 gates and copies on core_clk and 11.2 mW of clock power. A part's
registers spread over 100 to 200 um, so the tree builder's leaf clusters may
reach 150 um across, which took the tree from 3,183 to 1,989 buffers and
inverters. The scan
chains keep each gate's registers together and are ordered again along the
built tree, leaf after leaf. The hold misses that remain, mostly copies
between registers of two gates whose branches part high in the tree, are
repaired with delay cells alone (dlygate4sd1 to dlygate4sd3), because each
needs 0.05 to 0.2 ns at ff and buffers took chains of up to five cells for it.
Hold repair keeps a margin of 0.1 ns at ff, and setup repair aims at 0.5 ns at
ss in every stage. Registers behind clock gates
(egret_clock_gate, an sdlclkp cell) hold the window, the coefficient buffers,
the grid and estimator state, the class tables, and every group that loads in
one cycle of the slot (section Clock gating and power). Each SRAM's clock pins
come from a gate of their own. In shift mode every gate is open through its
test enable.

Clock gating and power
----------------------

A register group that loads in one cycle of the eight-cycle slot is clocked
through a clock gate, so it sees one edge a slot in place of eight. A module
has one gate for each distinct enable, and every group of the module with that
enable shares it. The enable is a slot bit (cell_slot), an OR of slot bits or
a slot bit AND a registered flag, and outside the slot pipeline (the front
end's issue stage, the output ring) a registered flag alone. It is taken
straight from flip-flops, because the gate's clock pin sees the edge earlier
than the registers behind it. The
enable must be known from the first cycle after a reset, since an unknown
enable would clock a whole group. A gate
replaces only an enable under which every assignment of its group stood, so
each register changes in exactly the cycles it did with a free clock, and a
clear or reset value that such a group takes is taken in its own slot cycle.
Conditions inside a group stay as enables of its own registers. Groups
narrower than 8 bits, registers with an asynchronous reset and groups loaded
in more than one way (if and else-if chains) stay on the free clock.

A multiplier's first stage (egret_multiplier) is gated by one of two rules.
Where every register that its inputs come from loads only in cycle k of the
slot, the stage is clocked in cycle k + 1 and holds exactly what a free stage
would. Where every register that reads its product loads only in cycle k, the
stage is clocked in cycle k − 1, and the values it holds in other cycles are
never taken. A stage that neither rule covers, and the other pipeline stages
of the equalizer and slicer, stay on the free clock. The gate of each stage
names its rule in a comment.

Each SRAM's clk0 and clk1 come from a gate of its own in the macro's wrapper,
enabled by the registered select of port 0. The macros' typical Liberty view
charges the same energy on every edge of either clock pin, selected or not, so
a free-running clock would cost each macro about 4.3 mW at 80 MHz in that view
(an estimate, since no other corner exists). With the gate a macro sees only
its access cycles: in the bank being processed, a read of both macros and one
write every 16 cycles, in bank 3 also the raw samples of every twelfth
carrier, and in the coefficient macro 16 reads a symbol and the configuration
writes. Port 1 is deselected and shares the gate of port 0, so that its clock
pin stays timed. The read registers remain on the free clock, with
read_pending as their enable, so that their clock keeps the edge that the
macro's gate is balanced with (section Clock distribution). The static IR
drop is still computed with the stated 5 mW for each grid macro and 2 mW for
the coefficient macro.

In shift mode every gate, the macros' gates included, is open through its test
enable (scan_en). The chains then see every edge, and the macros are clocked
with whatever the chains hold on their inputs, which may write them. No test
relies on SRAM contents.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - u_fifo
     - egret_cell_fifo
     - 16 words of 42 bits in flip-flops, Gray pointers, the reset levels of
       both domains (egret_sync, egret_reset_sync)
   * - u_front
     - egret_front_end
     - slot issue, order check, dropping, frame and acquisition counts,
       symbol type, pilot positions and reference
   * - u_config
     - egret_config
     - working registers, class tables, coefficient macro (u_coef_ram,
       egret_coef_ram) and its load, thresholds
   * - u_core
     - egret_core
     - u_equalizer, u_former, u_interpolator, u_predictor (with the grid
       macros u_grid_bank0_even to u_grid_bank3_odd, egret_grid_ram) and
       u_estimator
   * - u_output
     - egret_output
     - output buffer and status packets

Every input word becomes one entry (entry_t in egret_pkg): a cell, a
configuration word, or a loss event that the front end makes when a symbol is
lost. The front end issues at most one entry every eight core cycles, and only
when the output buffer has room for every entry in flight and one symbol
report. Entries pass through the core in order and come back as results
(result_t), from which the output unit makes every output word. Configuration
and loss entries pass through the core unchanged, which keeps every status
packet in stream order.

The front end attaches to every cell entry what the core needs of its symbol:
the active configuration, the symbol type, the frame position, the acquisition
count n, whether decisions are in use, and the pilot reference. The restart
flag marks the first cell of a symbol that restarts acquisition.

Configuration writes and reads are carried out where each register is used, so
that their order against the cells holds. Working registers, time coefficients
and taps are written and read at the front end, and a read's value travels in
its entry's data field. Thresholds are written and read when the entry reaches
the output unit, after the estimator has read them for every earlier symbol
end.

The configuration unit loads the next symbol's coefficients into the core: the
time coefficients (time_coefficients_t) in the slot of cell 16, and the 16
interpolator words in the slots of cells 16 to 31, each into the core's second
coefficient buffer. The core swaps its buffers when a symbol's first cell
reaches the interpolator. The classes to load are the core's classes for the
next symbol, or those of the active DEFAULT_CLASS while its FIXED bit is set.
After a restart the front end holds the restarted symbol's first cell until the
default classes' coefficients are loaded.

The next symbol's first grid points are predicted during the last points of the
current symbol, before it is known whether the next symbol starts a frame. The
core therefore keeps both predictions of those points, with the class
coefficients and with the frame coefficients, and the first cell's frame start
flag selects one.

Test modes
----------

The block has full scan with eight chains (Egret-CET scan chains) and four
modes. The
two test modes that capture, ``capture`` and ``atspeed``, exist from release
1.3 on and change no logic: they are the port values below, under which the
ECO layout of release 1.2 is timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - core_rst_n, in_rst_n
     - Clocks
   * - func
     - 0
     - 0
     - functional
     - core_clk at 12.5 ns and in_clk at 13.672 ns, free-running
   * - shift
     - 1
     - 1
     - held at 1
     - both at 50 ns, together
   * - capture
     - 1
     - 0
     - 1, or changed in a 50 ns cycle without a clock pulse
     - one clock, one or more pulses at 50 ns
   * - atspeed
     - 1
     - 0
     - held at 1
     - one clock, two pulses at its func period (12.5 ns or 13.672 ns)

A pattern shifts its state in at 50 ns, then lowers scan_en, captures, raises
scan_en and shifts the result out while the next state shifts in. In
``atspeed`` the capture is launch-on-capture: the first of the two pulses
launches the transitions and the second captures them one functional period
later. scan_en changes only in a tester cycle of 50 ns in which no clock
pulses, before the first capture pulse and after the last. The constraints
hold scan_en constant in every mode, so its own delay is measured on the
final layout instead (make scan-enable): it must reach every scan enable and
clock-gate test enable within 25 ns of the port at the slow corner. scan_mode
stays 1 from test setup to the end of the test, and both clocks idle low
between pulses.

Only one clock captures in a pattern. A pattern pulses core_clk or in_clk,
never both, so no path between the domains is launched and captured in one
pattern and the domain crossings of the input FIFO need no masks. The
constraints keep the func bound of 12.5 ns on the crossings in every mode and
drop their hold check, for that reason. The domains are tested by separate
patterns: core_clk patterns for the 12,263 flip-flops of chains 0 to 6 and
in_clk patterns for the 701 of chain 7.

With scan_mode at 1 each reset comes straight from its port through the
bypass mux of its reset synchronizer, so it reaches the registers of its own
domain as a reset and as data, and the other domain only through the
synchronizer that takes its level there. Shift and at-speed patterns hold both resets
inactive. A slow capture pattern may pulse either reset: the tester changes
it in a tester cycle in which no clock pulses, 20 ns after the clock edge at
the registers as it drives the scan inputs, so a reset path runs from that
change to the next clock pulse and is timed as a tester-cycle path against
the 50 ns clocks, recovery and removal included. The 12.5 ns bound of an
asynchronous input, which these paths missed by up to 0.35 ns
(runs/test_modes.rst), holds in func mode only, where the resets pass the
synchronizers. A slow capture can therefore test the faults that only a
reset pulse shows (a reset pin stuck inactive), at the 1,872 asynchronous
reset and set pins of the release 1.6 final netlist (make dft-check). The
registers that release 1.6 resets synchronously take the reset as data, and
their faults are ordinary stuck-at faults of the logic. At speed they stay untested, and so do the
transition faults of the reset nets.

Every clock gate's test enable is scan_en. In shift every gate is open. In
capture and at speed scan_en is 0, so each gate follows its functional
enable, which comes from scan flip-flops and is loaded by the pattern. The
gates' enable paths are timed in both capture modes, at speed within the
functional period.

The nine SRAM macros are not scanned and no memory test is part of the
block. Their clocks pass the macros' own gates, which open in shift, so shift
can write the macros with whatever the chains hold. The read registers at each
macro (32 for each of the nine) are scan flip-flops enabled by the scan
flip-flop read_pending, so a read register that captures while read_pending
is 1 takes the macro's output, which no pattern predicts. In a capture of two
or more pulses that unknown value travels on into the datapath behind the
read registers, and read_pending itself may be set by the first pulse. The
ATPG must therefore model each macro as a black box with unknown outputs and
take its masks from its own simulation of unknown values, not from a list of
registers. Inside the block the macros are the only source of unknown values,
since every other register is a scan flip-flop loaded by the pattern. The
input ports are another source unless the chip drives them in test: ci_data,
ci_index, ci_flags, ci_valid and co_ready come from the neighbouring
demodulator core, so its outputs must be scanned in the same pattern or held
constant, or the ATPG must take them as unknown, which costs most of the
in_clk patterns' coverage of the FIFO's write side.

The logic that only drives macro inputs cannot be observed, and the read
data cannot be controlled. The 422 port-0 input pins of the nine macros (47 on
each grid macro and 46 on the coefficient macro) and the 288 read data pins
give at least 1,420 untestable stuck-at faults, about 0.2% of the roughly
645,000 uncollapsed stuck-at faults at the 322,537 cell pins of the final
netlist. This is a known weakness of the block and is not changed.

Release 1.2 ECO
---------------

Release 1.2 adds the FIXED bit of DEFAULT_CLASS to the signed-off release 1.1
layout without changing its floorplan. rtl/ and tb/ stay as released, and the
change stands in eco/rtl.patch and eco/tb.patch, which make applies to copies
under build/eco. The RTL patch widens the written and active DEFAULT_CLASS to
9 bits, carries the active bit in each entry as classes_fixed, and changes the
coefficient load, the time-class select and the estimator's reported and
selected classes. classes_fixed is the entry record's first field, so that
every older field keeps its bit position and its registers their names.

The patched RTL is synthesized with the released script, and
scripts/eco_netlist.py compares that netlist with the routed 1.1 netlist.
Registers, ports and macro pins are paired by name. Gates are matched by
structure, with buffers, delay cells and pairs of inverters transparent and
drive strengths ignored, and then by a signature over 4,096 random patterns,
each signature match proved by decision diagrams before it is used, because
patterns never reach a rare condition such as one slot of a sequence. An
endpoint whose new driver does not match the net at that pin is changed. A
changed net is driven anew where its function changes, so the unchanged gates
behind it keep their cells, and only the logic that the 1.1 netlist lacks is
copied. Gates that then drive nothing are swept.

The edit stage reads the 1.1 final database, takes out the fillers, applies
the edits and places the new cells at the mean of the middles of their data
nets, in 40 rounds, before legalizing them with every standing cell LOCKED.
Each new flip-flop takes the clock leaf, scan enable and chain place of its
nearest sibling, the register of its own module that shares its clock in the
RTL, and the nearest net of its reset's buffer tree, so that it is gated exactly as that register is under the
rules of section Clock gating and power. The route stage holds every standing
cell and every net without a new pin, repairs slew, load, setup and hold
(delay cells only) on the global routes, takes out the wires of the nets whose
pins changed and routes them, repairs antennas, and places the fillers again.
signoff/egret_cet_eco.toml judges the result with the same limits and a
[frozen] table that starts from the 1.1 final layout as make builds it.


Release 1.4 base revision
-------------------------

Release 1.4 is a base revision of the release 1.2 layout for changes in metal
alone. Its RTL, function, ports, pins, outline, grid, clock tree and the place
of every standing cell are release 1.2's. A spare stage adds groups of spare
cells, their tie cells and decap in the free row space of the release 1.2
final database, and only fill gives way. rtl/, tb/ and the patches in eco/
stay as released, and signoff/egret_cet_spare.toml judges the result with the
specification's limits and a [frozen] table that starts from the release 1.2
final layout as make rebuilds it.

Spare groups stand on a lattice of points (i, j) x 110 um with i + j even,
whose points lie at most 110 um from any place. Every standard cell belongs to
its nearest point, and each point that holds a cell takes a group. A point
with 300 standard cells or more takes a full group, and a sparser one a small
group. A point on a macro, a blockage or outside the rows moves to its nearest
own cell. A cell that the lattice's groups still leave farther than 115 um
from a group centre gets a small group placed at it. The groups then give
every standard cell a group centre within 120 um, Manhattan, which is the
stated distance.

The mix follows what changes use. The release 1.2 ECO added 132 gates, most of
them nand2_1, a22o_1 and inv_1, and six flip-flops with an asynchronous reset.

=============  ============================================================
Group          Cells
=============  ============================================================
full           inv_1 x 2, buf_2, buf_4, nand2_1 x 2, nor2_1, and2_1, or2_1,
               xor2_1, xnor2_1, mux2_1, a21oi_1, o21ai_1, a22o_1 x 2,
               sdfrtp_1 x 2
small          inv_1, nand2_1, nor2_1, a22o_1, sdfrtp_1
=============  ============================================================

A small group leaves out what a sparse area seldom needs, and the change
script composes the missing functions from the spares it holds (section
Metal-only changes). The mix is also held to the cell area that release 1.1
signed off, which the spares count in.

Each spare cell takes the legal free site nearest to its group's point where
no met1 wire of the standing nets runs over it, aiming at the point mirrored
through the centre of the cells already placed, so that a group pushed aside
by wiring keeps its centre near its point. Over a cell with standing met1
above it, the router found no access to 678 pins without moving those wires.
A spare takes the nearest tie cell of its group within 40 um that has room for
its inputs (25 at most), or a new conb_1 placed at it. Inputs go to the tie's
LO output, and a spare flip-flop's RESET_B to HI, so that CLK, D, SCD and SCE
are low and the reset inactive. Outputs stay open. Instance names are
spare_gNNN_FUNCTION_K for spares and spare_gNNN_tie_K for tie cells, with nets
spare_gNNN_lo_K and spare_gNNN_hi_K.

Decap fills the free rows. A site beside every padded cell (conb_1 on both
sides, and2_0) takes fill_1 first. Every gap then takes decap_12, 8, 6, 4 and
3 widest first, with fill_2 and fill_1 for what is left, so a gap of one or
two sites holds fill alone.

The tie nets are routed in a session of their own. Every routed standing net
is turned into a special net whose shapes are its wires, so that the router
routes the tie nets round them, and the tie nets' wiring alone is put into the
placed DEF. make standing-nets then compares the wiring of every standing net
with release 1.2's, and make spare-base-check compares the rebuilt release 1.2
final DEF with the digest of the one that release 1.3 signed off.

Metal-only changes
------------------

scripts/eco_netlist.py --metal-only maps the gates that a change adds onto
free spares of their function, of any drive, or onto a composition of spares
proved by truth table in scripts/eco_spares.py (and2 as nand2 and inv, mux2 as
a22o and inv, xor2 as four nand2, among others). Every new connection must lie
within 120 um of the spare, and a longer one takes a spare buffer or a pair of
inverters. A new flip-flop takes a free spare sdfrtp_1, and the edit stage
gives it the clock leaf and scan enable of its nearest sibling and its place
after that sibling in the chain. The script never adds, removes or moves a
cell. When nothing fits it stops with the gate, its function and the nearest
free spare.

flow/18_metal_edit.tcl applies the edits to the base revision's final
database and refuses an added or removed cell and a spare in use. The nets
whose pins changed, the reused spares' tie nets among them, lose their wires
and are routed alone as the tie nets were, and no repair runs. make metal-layout
runs the stages with METAL_EDITS, and make metal-edit-test carries a change
between two spares of one group with exactly its two nets routed.

Release 1.5 change
~~~~~~~~~~~~~~~~~~

LOSS_COUNT (Egret-CET interface, section Loss count) is counted in the front
end and the configuration unit, where every loss report, write and read passes
in stream order before the read's answer is formed. A loss entry counts as it
leaves the front end's first stage, a write of 0x00F clears the count at the
word stage, and the same decode of the address, registered with each read
request as the read address is, selects the count for a read. Bits 7:0 of
the read stage then take the released answer ORed with the selected count, since
the released answer for 0x00F is 0. Counting at these stages, ahead of the
read stage, puts every loss report ahead of a read into its count, also one
that has not yet left the core.

The counter, its decode and the read select form egret_loss_count, and the OR
gates egret_loss_merge. Each is synthesized alone from the cells that the spare
groups hold, and the patched design is synthesized with both netlists kept as
built and every other operator built as in release 1.2, whose record of
choices the same script writes from the release 1.2 RTL (the run checks that
this gives the released netlist). Only the eight read-stage bits then change
among the standing endpoints. The low half's carry and the full flag are
registered from the count, so that no path runs through more than a few
spares. This holds because the count changes at most once in a slot of eight
core cycles. The counter is synthesized for a 3 ns period, which gives fewer
and shallower gates than a build for area.

The mapping keeps the 120 um planning distance between a spare and the
standing cells it meets. A link between two spares of the change may run to
500 um, where sign-off judges its slew and timing, because the word-stage
registers lie some 330 um from the read stage and no spare group between them
reaches both. Each such link over 120 um takes a free spare buffer beside its
driver where one stands within 120 um. A new flip-flop takes a spare within
90 um of the driver of one of its siblings' leaves, and the edit stage gives
it, among those leaves, the one with the lowest sink slew at typical in the
base revision's leaf table (spare/core_clk_leaves_1_4.txt), since the
clock-pin slew limit of 150 ps at typical leaves some leaves little room. The
mapping runs with --substitution-share 0, --order leaf, --anneal 100000,
--drive-length 120 and --leaf-reach 90 (metal/layout.mk). The release is not
signed off, because the change misses the slew limit of 0.75 ns on many pins
and setup at ss by a few picoseconds (runs/metal_1_5.rst).

Release 1.6 layout
------------------

Release 1.6 lays the design out afresh from its RTL, which is release 1.5's
with two mends, and so carries LOSS_COUNT in synthesized logic rather than
in spares. rtl/ and tb/ stay as released, and make applies eco/rtl.patch,
eco/tb.patch, eco/loss_count_rtl.patch, eco/loss_count_tb.patch,
eco/release_1_6_rtl.patch and eco/release_1_6_tb.patch in that order to
copies under build/release. The floorplan, pins, grid and clock structure are
those of sections Floorplan and Clock distribution, and the spare stage of
section Release 1.4 base revision then adds its groups, ties and decap to the
new final database, so that release 1.6 is again a base revision for changes
in metal alone. signoff/egret_cet.toml judges it with the specification's
limits. The ECO and metal-only scripts of releases 1.2 to 1.5 stay in the
tree but are not part of the build. They run at commit 4f18750.

The front end's look-ahead next_pilot, which keeps an even carrier's point
from being held when its odd neighbour is a pilot, follows the data symbol's
pattern in data symbols and k mod Dx = 0 in the closing symbol, so that in a
PP1 closing symbol the points g = 3i + 1, whose pilot lies on carrier 6i + 3,
are not held. The input FIFO and the registers that feed the coefficient
memory and the even-tap holding register follow section Resets.
