Egret-CET reference model
=========================

The reference model (model/egret_model.py) is a word-level, bit-exact model of
Egret-CET. It follows Egret-CET design specification, section Arithmetic, and
Egret-CET interface. ``EgretModel(taps)`` takes one input word at a time with
``feed(flags, index, data)`` and returns the output words that the word causes,
each as ``(flags, index, csi, data)``. ``core_reset()``, ``input_reset()`` and
``both_reset()`` apply the resets and return their own outputs (the loss report
of an input reset). The model cannot know which words an input reset loses in
the FIFO, so it takes the reset as falling between two words. All arithmetic
uses Python integers through ``round_off`` and ``saturate``, which are the
specification's round and sat. TAPS is 12 by default, and 14 and 16 are also
accepted, because the window is defined for an even TAPS only.

Releases
--------

``EgretModel(taps, release="1.2")`` models release 1.2 by default, in which bit
8 of DEFAULT_CLASS is FIXED (Egret-CET interface, section Fixed classes). With
``release="1.1"`` a write of DEFAULT_CLASS keeps bits 7:0 alone, as in release
1.1, so FIXED is never set and every output is that of release 1.1. The two
releases differ in nothing else, since the fixed-classes rules act only through
the stored bit. Any other release is refused with ``ValueError``.

Each case is generated with the release that it is written for:

.. list-table::
   :header-rows: 1

   * - Release
     - Cases
   * - 1.1
     - frames, pilots, backtoback, config, restart, input_reset, resets,
       stagger, random_start, doppler, workload, pilots_tracking and
       sparse_acquisition, each exactly as committed for release 1.1
   * - 1.2
     - config_1_2, fixed_ramp and fixed_resets

config_1_2 is the configuration case made again with release 1.2. Its input
words are those of config, and its expected outputs differ in one word, the read
of DEFAULT_CLASS after its write of 0xb7b6, which returns 0x01b6 in place of
0x00b6. The generator's ``Case.replay`` runs a case's input words through a
model of the other release, and the headers of fixed_ramp and fixed_resets give
the number of symbol reports and output words in which the two releases differ
on them.

Tracing
-------

``EgretModel(taps, trace=handle)`` writes one line per processed cell to the
open file ``handle``, for finding the first mismatch against the RTL:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``c``
     - carrier index
   * - ``H``
     - Ĥ(c), I and Q
   * - ``z``, ``e``
     - equalizer products before rounding
   * - ``zs``, ``es``, ``k``, ``d``
     - slicer inputs, level index and distance per axis (data cells of
       symbols with decisions only)
   * - ``wt``
     - weight, 256 for a reference pilot and 0 without a sample
   * - ``h``
     - sample, or ``-`` for none
   * - ``O``
     - observation of point ⌊c/2⌋ after this cell
   * - ``V``
     - the TAPS window values after the validity clamp, ``-`` where no entry is
       valid

Constant tables
---------------

``python3 -m model.tables`` checks the slicer levels and weight steps against
their definition (round(4096·\|a·cos θ − b·sin θ\|)) and prints them, the pilot
gains, the reference sequence and the reciprocal table. The reciprocal table has
69 entries by constellation and level-index pair, 60 of them for rotated 16-QAM
(every pair except those of levels 117 and 866, whose s_x is below 2^21), and
40 distinct values of s_x.

Channel simulator
-----------------

model/channel.py makes the cells of a DVB-T2 signal: data cells in the
constellation in use (rotated by 29.0, 16.8, 8.6 or atan(1/16) degrees with the
cyclic Q delay over the data cells of a symbol), reference pilots with the
reference sequence, PN chip and boost, and continual pilots. Continual pilots
are flagged on every carrier k with k mod 73 = 41 outside P2 symbols, and carry
a BPSK pilot at the pattern's boost. Frames have their P2 and closing symbols,
and the channel moves by 2048/(N_FFT·1.25) of a symbol more across the P1
symbol before each frame start (guard interval 1/4).

The channel is a sum of paths, each with a delay in units of Tu, a power and a
Doppler in cycles per symbol period, and each path a sum of eight sinusoids with
random arrival angles. Power and Doppler may change with time. The delays are
counted from their power-weighted centre, as a receiver places its FFT window,
so that the real interpolator taps fit. Complex noise is added at the given SNR
against the unit mean power of the channel and data, and I and Q are rounded at
256 per unit amplitude and saturated to 12 bits. Every random choice comes from
a seeded NumPy generator.

Class tables
------------

model/coefficients.py designs the tables (``python3 -m model.coefficients``
prints them).

.. list-table::
   :header-rows: 1

   * - Table
     - Design
   * - A1, A2 of Doppler class d
     - Wiener predictor of G(l) from G(l − 1) and G(l − 2) for a Jakes spectrum
       of d/100 cycles per symbol, regularized by an observation noise of
       0.001, and more where a coefficient would leave Q2.14
   * - B of class d
     - steady-state gain of G = P + b·(O − P) against the same noise
   * - FRAME_A1_0, FRAME_A2_0
     - predictor across the P1 gap, from lags 1 + λ and 2 + λ
   * - FRAME_A1_1, FRAME_A2_1
     - predictor from lags 1 and 2 + λ
   * - TAP of delay-spread class f
     - Wiener interpolator for a centred uniform delay profile of (f + 1)/64 of
       Tu at the window positions of the specification, with behind entries as
       observations (noise 0.001) and ahead entries as predictions (noise
       0.03), scaled to a DC gain of exactly 16384 and written with zeros
       beyond TAPS
   * - DOPPLER_THRESHOLD
     - midpoints between the lag-1 correlations J0(2π·ν) of adjacent classes,
       times 0.999 for a 30 dB sample SNR
   * - LAG2_THRESHOLD, LAG3_THRESHOLD
     - midpoints between the lag-2 and lag-3 correlations sinc(L·τ) of adjacent
       classes, times 0.999

λ is 0.8 for 2K and 0.4 for 4K. The frame coefficients are designed for one
Doppler (0.05 cycles per symbol). All thresholds descend, so the class index
grows with the Doppler and with the delay spread.

Test cases
----------

``python3 -m model.generate`` writes every case into tests/cases in about ten
seconds, identically on each run. ``--taps N`` writes the cases for another
TAPS, which the RTL must match, and ``--only NAME`` a single case. Every case
begins by writing the class tables it can reach: all 16 interpolator classes
where the classes can change, only the default class where MIN_TERMS is 4095,
and in fixed_resets the three delay-spread classes that its thresholds and
DEFAULT_CLASS allow (0, 1 and 5). The coefficient memory keeps the taps of the
case run before, so for fixed_ramp and fixed_resets the generator also checks
that every delay-spread class in their symbol reports has its taps written in
the case, and stops otherwise. Each file lists in its comments the features it
covers and its number of decided cells.

.. list-table::
   :header-rows: 1

   * - Case
     - Input words
     - Decided cells
     - Contents
   * - frames
     - 17,667
     - 1,123
     - 2K frame of 10 symbols: 8 P2, a PP1 QPSK data symbol with decisions and
       a PP2 64-QAM closing symbol, PN chips of 0 and 1, continual pilots
   * - pilots
     - 26,197
     - 0
     - 2K, 8 P2 symbols and one data symbol in each of PP1, PP3, PP2, PP5, PP6,
       PP7 and PP8 in 64-QAM and 256-QAM, each pattern change a restart, so
       that the PP1 symbol holds and predicts its lattice points from the P2
       symbols' grid
   * - backtoback
     - 7,733
     - 0
     - two 4K PP7 symbols and the start of a third, for the full input rate
   * - config
     - 7,485
     - 0
     - every register, table, tap and empty address read at reset, written and
       read back, tap and time coefficient writes around the load slots,
       threshold writes around a symbol end, a 2K to 4K change
   * - restart
     - 11,095
     - 0
     - acquisition after a pattern change, an index jump, an input reset and a
       core reset
   * - input_reset
     - 8,713
     - 0
     - input resets with a symbol start in the FIFO, in mid-symbol and while
       dropping, an index jump, and a symbol without its end
   * - resets
     - 3,549
     - 0
     - a core reset, an input reset and both together in mid-symbol, each
       followed by a read
   * - stagger
     - 1,353
     - 0
     - two 2K symbols cut by a reset of both domains, for the run with
       staggered resets
   * - random_start
     - 2,586
     - 0
     - reset values, then both resets in mid-symbol
   * - doppler
     - 12,721
     - 0
     - 2K P2 symbols while the Doppler and delay spread rise, classes 0 and 0
       going to 12 to 15
   * - workload
     - 31,341
     - 3,329
     - 4K PP4 over 9 symbols with a Doppler ramp, rotated QPSK, 16-QAM and
       rotated 16-QAM with decisions, frame coefficients in the next frame
   * - pilots_tracking
     - 21,669
     - 0
     - 4K PP7 64-QAM on pilots alone through a moving channel (paths 0.01 Tu
       apart, 0.01 cycles per symbol): 4 P2 symbols, two data symbols and 600
       cells of a third, so that held lattice points, interpolated writes
       finishing in the next symbol and the predictions made from them are
       equalized
   * - sparse_acquisition
     - 23,081
     - 245
     - 2K, 8 P2 symbols in PP4, a change to PP5 QPSK that restarts at the first
       data symbol, five pilots-only symbols with ACQUISITION 1 and 300 cells
       of the first symbol with decisions
   * - config_1_2
     - 7,485
     - 0
     - the input words of config, with release 1.2's outputs
   * - fixed_ramp
     - 24,495
     - 3,164
     - 2K PP4 rotated QPSK, 8 P2 and 6 data symbols while the Doppler rises,
       with FIXED set, its classes changed and FIXED cleared by writes before
       cell 16, after cell 31 and in the word after an end cell
   * - fixed_resets
     - 12,450
     - 0
     - 2K P2 symbols with FIXED set across a pattern change, a core reset and
       an input reset
   * - total
     - 219,620
     -
     -

The set is larger than the 90,000 words first planned. Every case must start at
a frame start, and every frame starts with 8 P2 symbols in 2K or 4 in 4K,
13,640 words either way, so each case that needs a data symbol spends that
before it. Six cases need data symbols (frames, pilots, workload,
pilots_tracking, sparse_acquisition and fixed_ramp). The scattered patterns are
covered in data symbols by frames (PP1), workload and fixed_ramp (PP4), pilots
(all but PP4), and in pilots-only operation with n ≥ 1 by pilots (PP1),
pilots_tracking (PP7) and sparse_acquisition (PP5). The pilots case restarts at
every later data symbol, so it writes interpolated points but never reads them
back.

Figures
-------

``python3 -m model.figures`` runs the experiments below in four processes in
about two minutes and prints the tables quoted here. Errors are mean \|Ĥ − H\|²
over the data cells, where the channel power is 1. Where a table gives figures
before pilots-only operation (Egret-CET design specification, section
Acquisition), they come from the same command on the model as it stood before
that change.

Acquisition is measured after a pattern change into a data symbol (64-QAM,
pilots alone, two paths of power 1 and 0.5, 30 dB, classes held at Doppler 1
and delay spread 3). The estimate lies within the decision range when at least
99% of the data cells have \|Ĥ/H − 1\| below 0.2, which keeps a noise-free 16-QAM
corner point in its decision region, or below 0.5 for QPSK. The share is taken
over all data cells, and also over the cells whose channel power reaches 1/8,
the level at which the reset CSI_FLOOR of 8 lets a decision give a sample. The
cells below it never feed the loop, and in a deep fade no estimate meets a
relative criterion there.

The first case repeats the review's channel: paths 0.03 Tu apart at 0.005
cycles per symbol, in 2K as before and now also in 4K. Each figure is the
first n at which the share is reached, on one fading channel, and the share
can fall below it again later. A dash means that the range is not reached
within max(Dy + 8, 2·Dy + 4) symbols.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Before: 16-QAM, QPSK (2K)
     - 2K: 16-QAM, QPSK
     - 4K: 16-QAM, QPSK
     - 2K and 4K, cells above 1/8: 16-QAM, QPSK
   * - PP1
     - not within 12, 3
     - −, 3
     - −, 8
     - −, 3
   * - PP2
     - 2, 2
     - 1, 1
     - 1, 1
     - 1, 1
   * - PP3
     - not within 12, 5
     - −, 4
     - −, 5
     - 5, 4
   * - PP4
     - not within 10, 4
     - 3, 2
     - 3, 2
     - 3, 2
   * - PP5
     - not reached
     - 5, 5
     - 5, 5
     - 5, 5
   * - PP6
     - not reached
     - −, 3
     - −, 3
     - −, 3
   * - PP7
     - not reached
     - −, −
     - −, −
     - −, −
   * - PP8
     - not reached
     - −, −
     - −, −
     - −, 31 in 2K and −, 35 in 4K

The second case places two paths min(0.03, 1/(4·Dx)) Tu apart about their
power centre, at 0.01/Dy cycles per symbol, so that the later path lies at
1/(6·Dx) Tu from the centre, or at 0.02 Tu in PP1, PP2, PP3 and PP8, well
inside the specification's delay limits. Its restart takes effect at l = N_P2,
an even l mod Dy. Over the cells above 1/8 every pattern first reaches both
ranges by n = Dy + 1 in both sizes. The specification's table is measured by
the experiment of the next section, on its own channels and as the n from
which a range holds.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Dy + 1: 16-QAM, QPSK
     - 2K, cells above 1/8: 16-QAM, QPSK
     - 4K, cells above 1/8: 16-QAM, QPSK
     - 2K, all cells: 16-QAM, QPSK
     - 4K, all cells: 16-QAM, QPSK
   * - PP1
     - 5, 5
     - 3, 3
     - 3, 3
     - −, 8
     - −, −
   * - PP2
     - 3, 3
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
   * - PP3
     - 5, 5
     - 5, 4
     - 5, 4
     - 5, 4
     - 7, 5
   * - PP4
     - 3, 3
     - 2, 1
     - 2, 1
     - 2, 1
     - 2, 1
   * - PP5
     - 5, 5
     - 5, 4
     - 5, 4
     - 5, 4
     - 5, 4
   * - PP6
     - 3, 3
     - 3, 2
     - 2, 2
     - 3, 2
     - 2, 2
   * - PP7
     - 5, 5
     - 5, 5
     - 5, 5
     - −, −
     - −, −
   * - PP8
     - 17, 17
     - 16, 15
     - 16, 15
     - −, 16
     - −, 16

Before the change every pattern except PP2 drifted away from the channel in
the data symbols, even in a nearly static channel, because a point without a
sample took O = Ĥ(2g) and every symbol filtered the grid once more with the
interpolator. Now the lattice points carry the pilots from symbol to symbol and
every other point is rebuilt from them, so the error falls within Dy + 1
symbols and stays. Three limits remain, as the specification derives them. In
the review's channel the later path lies at 0.02 Tu, which is 0.48 of a cycle
per lattice step for PP6 and PP7 (Dx = 24) and beyond what four lattice points
can interpolate, so their error stays near −13 and −5 dB. PP8 holds a lattice
point for up to 15 symbols, over which 0.005 cycles per symbol turns the channel
too far. Over all data cells PP1, PP7 and PP8 miss the 16-QAM range even in the
promise case, because 13 to 26% of their data cells lie below 1/8 of the
channel power, in fades where a relative criterion fails whatever the estimate
(PP1 holds −27 dB from n = 3). Over the cells above 1/8 they first reach
both ranges by n = Dy + 1 in this channel.

The Doppler sweep runs 2K PP2 QPSK at 30 dB over 48 symbols (8 P2 symbols,
then data symbols with decisions) on six paths 0.01 Tu apart, and lists the
class selected at each symbol end. The first entry is the default class, since
a frame's first symbol has no symbol-lag terms. Each channel is run twice, with
the specified average over symbols (K = 4) and with the class taken from one
symbol's correlation alone, as first specified (the comparison model
``SingleSymbolModel``, K = 0). The spread is the least and the greatest class
minus the median, from symbol 16 on.

.. list-table::
   :header-rows: 1

   * - ν (cycles per symbol)
     - Design class
     - One symbol: median, spread
     - Averaged: median, spread
   * - 0.00
     - 0
     - 0, 0 to 0
     - 0, 0 to 0
   * - 0.02
     - 2
     - 3, −2 to +2
     - 2, 0 to +1
   * - 0.04
     - 4
     - 4, −1 to +1
     - 4, 0 to 0
   * - 0.06
     - 6
     - 5, −2 to +4
     - 5, 0 to +1
   * - 0.08
     - 8
     - 9, −4 to +6
     - 9, −1 to 0
   * - 0.10
     - 10
     - 10, −5 to +5
     - 10, −1 to +1
   * - 0.12
     - 12
     - 11, −5 to +4
     - 11, −1 to +1
   * - 0.14
     - 14
     - 15, −8 to 0
     - 15, 0 to 0

The classes selected with the average, from the same run:

.. code-block:: text

   nu=0.00:  2  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
   nu=0.02:  2  0  0  0  0  1  1  1  1  1  1  1  1  2  2  2  2  2  2  2  2  2  2  3  2  2  2  2  2  2  2  2  2  2  2  2  2  2  2  2  2  2  2  3  3  3  3  3
   nu=0.04:  2  4  4  4  4  4  5  5  5  5  5  5  5  5  5  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4  4
   nu=0.06:  2  6  6  5  5  5  5  5  5  5  5  5  6  6  6  5  5  5  5  5  5  5  6  6  6  6  6  6  6  6  6  5  5  5  5  5  5  5  5  5  5  5  5  5  5  6  6  6
   nu=0.08:  2  9  8  7  7  7  8  9  9  9  9  8  8  8  9  9  9  9  9  8  8  8  9  9  9  9  9  8  8  8  9  9  9  9  8  8  8  9  9  9  9  9  9  9  9  9  9  9
   nu=0.10:  2 14 13 11 11 11 12 12 12 11 10 10 10 10 10 11 11 11 10 10 10 11 11 11 11 10 10 10 10 10 10 10 10 10 10 10 10 10 10 10  9 10 10 10 10 10 10 10
   nu=0.12:  2  7  7  9 11 11 10  9 10 10 11 11 10 10 10 10 11 11 11 11 11 11 11 11 11 11 11 11 11 11 11 12 12 11 11 11 11 11 11 11 11 10 11 11 11 11 11 11
   nu=0.14:  2 15 15 14 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15 15

The first 14 symbols of the single-symbol runs are the sweep as it stood before
the average:

.. code-block:: text

   nu=0.00:  2  0  0  0  0  0  0  0  0  0  0  0  0  0
   nu=0.02:  2  0  0  0  1  1  1  1  2  2  2  3  3  3
   nu=0.04:  2  4  4  4  4  5  5  6  6  6  5  5  4  4
   nu=0.06:  2  6  6  5  5  4  4  5  5  6  7  7  7  6
   nu=0.08:  2  9  7  6  7  9 11 13 11  9  7  6  7  9
   nu=0.10:  2 14 11  9 10 12 14 15 12  9  7  7  9 12
   nu=0.12:  2  7  8 13 15 13  7  6 11 15 14 10  7  9
   nu=0.14:  2 15 13 11 15 15 13 13 15 15 12 11 15 15

One symbol's lag-1 correlation is that of the channel's instantaneous phase
change, which the beat between the sinusoids of each path moves by up to eight
classes from 0.08 cycles per symbol up. With the average every Doppler of the
sweep holds within one class of its median from symbol 16 on. The medians stay
within one class of the design class. Where they differ, the eight sinusoids of
each path give a Doppler spectrum that is not quite the Jakes spectrum the
thresholds assume.

The step experiment runs the same channel (seed 450) for 128 symbols and
changes the Doppler of every path before symbol 24. The table gives the
symbols after the step until the class first comes within one class of the
median of the last 32 symbols, against the counted symbols that Egret-CET
design specification, section Doppler and delay-spread estimator, derives for
the design correlations. Symbol 64 starts a frame and does not count.

.. list-table::
   :header-rows: 1

   * - Step (cycles per symbol)
     - Final median
     - Symbols to within one class
     - Derived
   * - 0.02 to 0.12
     - 12
     - 23
     - 23
   * - 0.12 to 0.02
     - 2
     - 33
     - 41
   * - 0.04 to 0.08
     - 8
     - 10
     - 13
   * - 0.08 to 0.04
     - 4
     - 11
     - 17

The measured times differ from the derived ones because this channel's own
correlations are not the design values (before the steps from 0.12, 0.04 and
0.08 its class was 13, 5 and 9), and because its power changes from symbol to
symbol, which weights each symbol's share of the average. Every measured step
was followed no later than derived.

The delay-spread sweep runs nine equal paths over the spread, with the same
waveform over 14 symbols. Its class is not averaged.

.. code-block:: text

   spread=0.0156 Tu design class  0 median  0:  0  0  0  0  0  0  0  0  0  0  0  0  0  0
   spread=0.0312 Tu design class  1 median  1:  1  1  1  1  1  1  1  1  1  1  1  1  1  1
   spread=0.0625 Tu design class  3 median  2:  2  2  2  2  2  2  2  2  2  2  3  3  3  3
   spread=0.0938 Tu design class  5 median  4:  4  4  4  4  4  4  4  4  4  4  4  4  4  4
   spread=0.1250 Tu design class  7 median  8:  8  8  8  8  8  8  9  9  7  8  8  8  8  8
   spread=0.1562 Tu design class  9 median 12: 10 10 10 11 11 11 12 12 15 15 15 15 15 11
   spread=0.1875 Tu design class 11 median 12: 11 11 11 11 11 12 12 12 14 15 15 15 15 15
   spread=0.2500 Tu design class 15 median 15: 14 14 15 15 15 15 15 15 15 15 15 15 15 15

The delay-spread class follows on the median. It rises above the design for the
larger spreads once the data symbols (lag 2) take over from the P2 symbols
(lag 3).

The six directed experiments gave:

.. list-table::
   :header-rows: 1

   * - Experiment
     - Result
   * - 1. Odd-carrier samples fused into even points (4K PP1 64-QAM, echo at
       Tu/8, 40 dB, data symbols 6 to 13)
     - As specified, the error within two carriers of a pilot is −16.7 dB for
       even pilots and −15.9 dB for odd ones (−21.6 and −21.2 dB over all data
       cells). Taking an odd carrier's innovation against Ĥ(2g) instead gives
       +19.7 and +18.8 dB, so the specified rule is the one that works. Before
       pilots-only operation the specified rule gave −6.3 and −9.8 dB (−14.4 and
       −16.0 dB), dominated by the drift of the grid.
   * - 2. Pilots-only tracking after a step of every path phase (4K PP7
       64-QAM, 30 dB, step before symbol 10 of 24, the first four being P2
       symbols)
     - With paths 0.03 Tu apart the error before the step is −10.2, −10.1 and
       −9.9 dB at 0.002, 0.005 and 0.01 cycles per symbol (before the change
       −17.4, −15.8 and −13.2 dB, still drifting from the P2 symbols' −30 dB).
       After the step it is no more than 3 dB above its final level from 4
       symbols on, and holds −19.6 dB at 0.002, while at 0.005 it rises from
       −19.5 to −16.5 dB by symbol 23 and at 0.01 from −16 to −10 dB (before
       the change it stayed between +2.3 and −2.2 dB for 14 symbols and never
       settled). The later path lies at 0.48 of a cycle per lattice step, beyond
       the promise, so the level is that of the interpolation and of the held
       lattice, and the P2 symbols' finer estimate is given up in the first
       data symbol. With paths 0.0104 Tu apart, within the promise, the error is
       −29.9, −25.7 and −20.5 dB before the step and settles after 5 symbols at
       −34.3, −26.9 and −19.7 dB.
   * - 3. Input reset 10 cells after the start of symbol 10 of a 20-symbol 2K
       PP2 QPSK frame
     - Symbols 11 to 19 give no output (9 whole symbols), and decisions resume
       at symbol 28, 18 symbols after the reset, the first data symbol after
       the next frame's 8 P2 symbols.
   * - 4. Two equal paths Tu/12 apart
     - The lag-3 rule in P2 symbols selects class 8 (0.14 Tu) in every symbol,
       the uniform class nearest the two-path correlation cos(π/4) at lag 3.
       With QPSK decisions the lag-2 rule then selects 5 and 4. The path
       spacing alone would suggest class 4.
   * - 5. Steady channel, a1 = 1 and a2 = 0 in every class, b = 0.25 and 0.75
       (2K PP2 QPSK, 25 dB)
     - The Doppler class moves from the default 8 to 2 after the first symbol
       and stays at 2 in all 17 following symbols for both b. It does not
       alternate. Class 2 rather than 0 comes from the noise in the samples.
   * - 6. Prediction error in a frame's first two symbols (2K PP2 QPSK, 0.05
       cycles per symbol, Doppler class 5)
     - Symbols 0, 1 and 2: −15.9, −18.3 and −20.2 dB with the designed frame
       coefficients, −10.9, −13.6 and −19.0 dB with the reset values (1, 0),
       and −16.6, −15.1 and −18.5 dB with the class's own a1 and a2. The frame
       coefficients gain 3.2 dB over the class coefficients in symbol 1 and
       lose 0.7 dB to them in symbol 0, where b = 1 makes P matter only
       through the window.

Acquisition over Doppler-shifted paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.acquisition --processes 14`` measures the specification's
acquisition table (section Pilots-only operation) in about 90 minutes. A
pattern change takes effect at l = N_P2 + phase for every phase from 0 to
Dy − 1, in 2K and 4K, with 64-QAM on pilots alone at 30 dB and TAPS = 12. The
channel has two paths of fixed power, each with one exact Doppler shift: power
0.5 at delay d from the centre of the FFT window, shifted by −ν, and power 1
at d − s, shifted by +ν, with s = min(0.03, 1/(4·Dx)) Tu and ν = 0.005/Dy
cycles per symbol. The delay-spread class is the narrowest whose half-width
(f + 1)/128 Tu is at least 10/9 of d, and the Doppler class is 1. Two sets of
runs cover the span of d from s/2 to the delay limit, on either side of the
centre:

* the grid: d at every eighth of the span and at each class boundary of the
  margin rule, with the paths 2πk/16 apart at the restart for k = 0 to 15;
* between the grid's delays: d at the quarter points and midpoints of every
  eighth, with another noise sequence and the paths 2π(k + u)/8 apart for
  k = 0 to 7, u drawn at random in each run.

Each run lasts Dy + 24 symbols after the restart, and no run is left out. A
symbol's share is the part of its data cells with channel power 1/8 or more
that lie within a range, and a symbol without such cells counts as a miss
(the fewest in any measured symbol was 1,334). For each row the lowest share
over its runs is taken at every n. The settled n is the first n from which
this lowest share stays at 99% or more. The figure is the settled n, moved on
one symbol at a time while the lowest share at it lies below 99.5% and more
than 0.1 point below the lowest share of every later symbol, because such a
symbol is still rising to the steady share.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Delays within (Tu)
     - Restart l mod Dy
     - Figure: QPSK, 16-QAM
     - Settled n: QPSK, 16-QAM
     - Lowest 16-QAM share from the figure on
     - Runs (ending below 99%)
   * - PP1
     - ±1/38
     - even, odd
     - 3, 5 and 7, 8
     - 3, 5 and 6, 8
     - 99.48% and 99.56%
     - 960 and 960 (0)
   * - PP1
     - ±1/24
     - even, odd
     - 7, 9 and 7, 9
     - 7, 9 and 6, 8
     - 99.26% and 99.41%
     - 2,240 and 2,240 (0)
   * - PP1
     - ±1/19
     - even, odd
     - 7, − and 9, −
     - 7, − and 9, 27
     - −
     - 3,328 (26) and 3,328 (0)
   * - PP2
     - ±1/36
     - all
     - 2, 3
     - 2, 3
     - 99.19%
     - 2,816 (0)
   * - PP3
     - ±1/36
     - all
     - 5, 5
     - 5, 5
     - 99.36%
     - 5,632 (0)
   * - PP4
     - ±1/72
     - all
     - 2, 3
     - 2, 3
     - 99.29%
     - 2,688 (0)
   * - PP5
     - ±1/72
     - all
     - 5, 5
     - 5, 5
     - 99.32%
     - 5,376 (0)
   * - PP6
     - ±1/144
     - all
     - 3, 3
     - 2, 3
     - 99.38%
     - 2,688 (0)
   * - PP7
     - ±1/144
     - all
     - 5, 5
     - 5, 5
     - 99.39%
     - 5,376 (0)
   * - PP8
     - ±1/36
     - all
     - 17, 17
     - 17, 17
     - 99.32%
     - 22,528 (0)

The rule moves four figures past the settled n: PP1's QPSK figure after an odd
restart within ±1/38 and within ±1/24 (6 to 7), its 16-QAM figure within ±1/24
after an odd restart (8 to 9), and PP6's QPSK figure (2 to 3). PP8's QPSK range
settles at n = 16 on the grid alone, where its lowest share at n = 16 is
99.04%, and at n = 17 between the grid's delays, where it is 98.91%. The
figures from the grid's runs alone and from the runs between its delays alone
are the same in every row.

Within ±1/19 the 16-QAM range is not held. 26 runs after an even restart end
below 99%, all with the paths on the negative side and 24 of them with d
between 0.0444 and 0.0515 Tu. After an odd restart the last miss is at n = 26.
A PP1 restart whose pilots all lie on odd carriers starts slowly because such
a pilot enters its point as Ĥ(2g) + h − Ĥ(2g + 1), not whole, and at n = 0
only the entries behind the carrier carry the difference along the band.

Two further runs on the grid alone show where the table's conditions come
from. With ``--doppler 0.01 --steps 4 --between-steps 0``, the Doppler shift
that the table stated before, runs of every pattern end below 99% in the
16-QAM range, from 4 of 576 in PP5 to 215 of 896 in PP1 and 822 of 2,560 in
PP8. With ``--margin 1.0 --steps 4 --between-steps 0``, the narrowest class
that holds d, runs of PP1 (14 of 896), PP2 (2 of 352), PP3 (3 of 704) and PP8
(58 of 2,816) end below 99%, all with d at 0.96 to 1.0 of the class's
half-width, while PP4 to PP7, whose paths lie within 0.89 of it, settle as in
the table.

Unit tests
----------

``python3 -m pytest tests/test_model.py`` runs in about 6 seconds. Besides the
constants, pilot positions, an exactly equalized flat channel (H = 3060/4096,
for which both the P2 and the 4/3 pilot gains give exact samples), register
read-back, status packets, the order check and the Doppler average (its
update, floor shift, MIN_TERMS hold and restart), it regenerates the frames,
resets and random_start cases and compares them with the committed files, so
any change of a rounding rule fails it. For pilots-only operation it checks the
interpolation weights against the Lagrange polynomials, that in two 2K PP4
64-QAM data symbols every lattice point is predicted as its last grid value,
every held lattice point keeps it and every other point is written as the cubic
interpolation of the lattice observations, and that in 2K PP5 after a restart
each pilot of a lattice point replaces its value. Each test was seen to fail
with its rule switched off, and the first two with one weight changed by one.

Nine tests cover the fixed classes:

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - default class bits by release
     - DEFAULT_CLASS reads back 0x00ff in release 1.1 and 0x01ff in release
       1.2 after a write of 0xffff, and 0 after a core reset, and an unknown
       release is refused
   * - fixed classes latency
     - eight 2K P2 symbols whose selection gives Doppler class 7 and
       delay-spread class 5, with FIXED set (classes 2 and 1) at cell 10 of
       symbol 2 and cleared at cell 10 of symbol 4, checked in the four
       classes of every symbol report and in the time and interpolator
       coefficients in use in every symbol, against the class tables
   * - release 1.1 selects through FIXED
     - the same input in release 1.1 keeps the selected classes 7 and 5
   * - release 1.2 cases reproduced (three)
     - config_1_2, fixed_ramp and fixed_resets equal the committed files
   * - config_1_2 differs in one read
     - config and config_1_2 have the same input words, and their outputs
       differ in the read of DEFAULT_CLASS for input word 229 alone
       (0x00b6 and 0x01b6)
   * - fixed cases differ from release 1.1
     - a replay of fixed_resets in release 1.2 gives its committed outputs, and
       in release 1.1 two of its symbol reports differ
   * - unwritten taps caught
     - a case that uses a delay-spread class whose taps it did not write stops
       the generator

With either fixed-classes rule of the model switched off (the load of the
defaults, or the selection replaced by them) the latency test and the
reproduction of fixed_ramp fail. With bit 8 kept in release 1.1 as well, six
of the nine fail, every one that compares the releases among them.
``make cases-check`` regenerates all 16 cases and compares
them with the committed files, the 13 release 1.1 cases included.
