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
their definition (round(4096·|a·cos θ − b·sin θ|)) and prints them, the pilot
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
where the classes can change, and only the default class where MIN_TERMS is
4095. Each file lists in its comments the features it covers and its number of
decided cells.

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
     - 24,491
     - 0
     - 2K, 8 P2 symbols and one data symbol in each of PP2, PP3, PP5, PP6, PP7
       and PP8 in 64-QAM and 256-QAM, each pattern change a restart
   * - backtoback
     - 7,733
     - 0
     - two 4K PP7 symbols and the start of a third, for the full input rate
   * - config
     - 8,385
     - 0
     - every register, table, tap and empty address read at reset, written and
       read back, tap and time coefficient writes around the load slots,
       threshold writes around a symbol end, a 2K to 4K change
   * - restart
     - 12,495
     - 0
     - acquisition after a pattern change, an index jump, an input reset and a
       core reset
   * - input_reset
     - 8,713
     - 0
     - input resets with a symbol start in the FIFO, in mid-symbol and while
       dropping, an index jump, and a symbol without its end
   * - resets
     - 5,049
     - 0
     - a core reset, an input reset and both together in mid-symbol, each
       followed by a read
   * - random_start
     - 2,586
     - 0
     - reset values, then both resets in mid-symbol
   * - doppler
     - 12,550
     - 0
     - 2K P2 symbols while the Doppler and delay spread rise, classes 0 and 0
       going to 12 to 15
   * - workload
     - 31,341
     - 3,329
     - 4K PP4 over 9 symbols with a Doppler ramp, rotated QPSK, 16-QAM and
       rotated 16-QAM with decisions, frame coefficients in the next frame
   * - total
     - 131,010
     -
     -

The set is larger than the 90,000 words first planned. Every case must start at
a frame start, and every frame starts with 8 P2 symbols in 2K or 4 in 4K,
13,640 words either way, so each case that needs a data symbol spends that
before it. Three cases need data symbols (frames, pilots and workload). The
scattered patterns are covered in data symbols by frames (PP1), workload (PP4)
and pilots (the other six).

Figures
-------

``python3 -m model.figures`` runs the experiments below in four processes in
about two minutes and prints the tables quoted here. Errors are mean |Ĥ − H|²
over the data cells, where the channel power is 1.

Acquisition is measured after a pattern change into a data symbol (2K, 64-QAM,
pilots alone, two paths 0.03 Tu apart, 0.005 cycles per symbol, 30 dB, classes
held at Doppler 1 and delay spread 3). The estimate lies within the decision
range when at least 99% of the data cells have |Ĥ/H − 1| below 0.2, which keeps
a noise-free 16-QAM corner point in its decision region, or below 0.5 for QPSK.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Dy + 2
     - First n in the 16-QAM range
     - First n in the QPSK range
   * - PP1
     - 6
     - not within 12
     - 3
   * - PP2
     - 4
     - 2
     - 2
   * - PP3
     - 6
     - not within 12
     - 5
   * - PP4
     - 4
     - not within 10
     - 4
   * - PP5, PP6, PP7, PP8
     - 6, 4, 6, 18
     - not reached
     - not reached

With pilots alone the estimate drifts away from the channel in every data
symbol, even in a nearly static channel. A point without a sample takes
O = Ĥ(2g), and the grid then takes G = P + b·(O − P), so every symbol filters
the grid once more with the interpolator, whose response is below 1 at the
channel's delays. Pilots restore only their own points and the few behind them
in the window. With decisions every carrier gives a sample, and the drift does
not occur.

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
     - As specified, the error within two carriers of a pilot is −6.2 dB for
       even pilots and −9.7 dB for odd ones (−14.3 and −16.0 dB over all data
       cells). Taking an odd carrier's innovation against Ĥ(2g) instead gives
       +4.4 and +5.0 dB, so the specified rule is the one that works. Both
       figures are dominated by the drift of pilots-only operation.
   * - 2. Pilots-only tracking after a step of every path phase (4K PP7
       64-QAM, paths 0.03 Tu apart)
     - Before the step the error has drifted to −17.4, −15.8 and −13.2 dB at
       0.002, 0.005 and 0.01 cycles per symbol. After the step it stays
       between +2.3 and −2.2 dB for 14 symbols and never settles.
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

Unit tests
----------

``python3 -m pytest tests/test_model.py`` runs in about 5 seconds. Besides the
constants, pilot positions, an exactly equalized flat channel (H = 3060/4096,
for which both the P2 and the 4/3 pilot gains give exact samples), register
read-back, status packets, the order check and the Doppler average (its
update, floor shift, MIN_TERMS hold and restart), it regenerates the frames,
resets and random_start cases and compares them with the committed files, so
any change of a rounding rule fails it.
