import argparse
import math
from multiprocessing import Pool

import numpy as np

from model import tables
from model.channel import Channel, Transmission, Waveform
from model.coefficients import DELAY_STEP, DOPPLER_STEP, ClassTables, frequency_correlation
from model.egret_model import EgretModel

CONFIG = 0x10
QPSK, QAM16, QAM64 = 0, 1, 2
TAPS = 12

# relative estimate error below which a noise-free 16-QAM corner point stays in its decision region
DECISION_RANGE = 0.2
QPSK_RANGE = 0.5
DECISION_SHARE = 0.99
# channel power of CSI_FLOOR at its reset value (co_csi = 8 is |H|^2 = 1/8)
STRONG_POWER = 0.125


def decibels(value):
    return 10 * math.log10(max(value, 1e-12))


def gap(fft_4k):
    return 2048 / ((4096 if fft_4k else 2048) * 1.25)


def new_model(class_tables, waveform, acquisition=2, min_terms=32, default_class=0, model_class=EgretModel,
              writes=()):
    model = model_class(TAPS)
    for address, value in class_tables.register_writes():
        model.feed(CONFIG, address, value)
    for address, value in (
        (0x000, waveform.mode_register()),
        (0x001, waveform.frame_register()),
        (0x002, acquisition),
        (0x004, min_terms),
        (0x005, default_class),
    ) + tuple(writes):
        model.feed(CONFIG, address, value)
    return model


class SymbolResult:
    def __init__(self, model, transmission, errors, report):
        response = transmission.last_response
        data = transmission.last_data
        self.error = float(np.mean(errors[data]))
        relative = np.sqrt(errors[data]) / np.maximum(np.abs(response[data]), 1e-9)
        self.in_range = float(np.mean(relative < DECISION_RANGE))
        self.in_qpsk_range = float(np.mean(relative < QPSK_RANGE))
        # cells that the reset CSI floor lets give a sample
        strong = relative[np.abs(response[data]) ** 2 >= STRONG_POWER]
        self.in_range_strong = float(np.mean(strong < DECISION_RANGE)) if strong.size else 0.0
        self.in_qpsk_range_strong = float(np.mean(strong < QPSK_RANGE)) if strong.size else 0.0
        self.errors = errors
        self.response = response
        self.report = report
        self.doppler_selected = model.doppler_selected
        self.delay_selected = model.delay_selected
        self.acquisition_count = model.acquisition_count
        self.prediction = None if model.prediction is None else list(model.prediction)
        self.frame_symbol = model.frame_symbol


def run_symbol(model, transmission, waveform, frame_start=False, inserts=None, pn_chip=None):
    words = transmission.symbol(waveform, frame_start=frame_start, pn_chip=pn_chip)
    response = transmission.last_response
    errors = np.zeros(len(response))
    report = None
    prediction = None
    for flags, index, data in words:
        for address, value in (inserts or {}).get(index, ()):
            model.feed(CONFIG, address, value)
        outputs = model.feed(flags, index, data)
        if index == 0:
            prediction = None if model.prediction is None else list(model.prediction)
        estimate = model.last_estimate
        errors[index] = abs(complex(*estimate) / 4096 - response[index]) ** 2
        for output in outputs:
            if output[0] == 0x11:
                report = output[3]
    result = SymbolResult(model, transmission, errors, report)
    result.prediction = prediction
    return result


# acquisition after a restart, per pattern


def first_symbol(shares):
    return next((n for n, share in enumerate(shares) if share >= DECISION_SHARE), None)


def acquisition(pattern, fft_4k, promise):
    dx, dy, _ = tables.PATTERNS[pattern]
    class_tables = ClassTables(TAPS, gap=gap(fft_4k))
    other = Waveform(fft_4k=fft_4k, pattern=(pattern + 1) % 8, constellation=QAM64)
    tested = Waveform(fft_4k=fft_4k, pattern=pattern, constellation=QAM64)
    model = new_model(class_tables, other, min_terms=0xFFF, default_class=0x31)
    if promise:
        spacing, nu = min(0.03, 1 / (4 * dx)), 0.01 / dy
    else:
        spacing, nu = 0.03, 0.005
    channel = Channel([(0.0, 1.0, nu), (spacing, 0.5, nu)], seed=200 + pattern, snr_db=30)
    transmission = Transmission(channel, seed=300 + pattern)
    p2_symbols = tables.P2_SYMBOLS[fft_4k]
    for symbol in range(p2_symbols):
        inserts = {1000: [(0x000, tested.mode_register())]} if symbol == p2_symbols - 1 else None
        run_symbol(model, transmission, other, frame_start=symbol == 0, inserts=inserts)
    results = [run_symbol(model, transmission, tested) for _ in range(max(dy + 8, 2 * dy + 4))]
    firsts = (
        first_symbol([r.in_qpsk_range for r in results]),
        first_symbol([r.in_range for r in results]),
        first_symbol([r.in_qpsk_range_strong for r in results]),
        first_symbol([r.in_range_strong for r in results]),
    )
    return pattern, fft_4k, promise, dy, firsts, [decibels(r.error) for r in results]


# class selection sweeps


class SingleSymbolModel(EgretModel):
    """Variant for comparison only: the Doppler class from each symbol's lag-1 correlation alone."""

    average_shift = 0


SWEEP_SYMBOLS = 48
SETTLED = 16


def sweep_doppler(nu, model_class=EgretModel):
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK)
    model = new_model(class_tables, waveform, acquisition=0, default_class=0x22, model_class=model_class)
    paths = [(0.01 * j, 0.8 ** j, nu) for j in range(6)]
    transmission = Transmission(Channel(paths, seed=400 + int(nu * 1000), snr_db=30), seed=401)
    selected = []
    for symbol in range(SWEEP_SYMBOLS):
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        selected.append(result.doppler_selected)
    return nu, model_class.average_shift, selected


# Doppler steps, 2K PP2 QPSK with decisions in every symbol after the P2 symbols

STEP_SYMBOL = 24
STEP_SYMBOLS = 128


def doppler_step(before, after):
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK)
    model = new_model(class_tables, waveform, acquisition=0, default_class=0x22)
    speed = lambda t: before if t < STEP_SYMBOL - 0.5 else after
    paths = [(0.01 * j, 0.8 ** j, speed) for j in range(6)]
    transmission = Transmission(Channel(paths, seed=450, snr_db=30), seed=451)
    selected = []
    for symbol in range(STEP_SYMBOLS):
        result = run_symbol(model, transmission, waveform, frame_start=symbol % 64 == 0)
        selected.append(result.doppler_selected)
    final = int(np.median(selected[-32:]))
    followed = next(
        (symbol - STEP_SYMBOL for symbol in range(STEP_SYMBOL, STEP_SYMBOLS) if abs(selected[symbol] - final) <= 1),
        None,
    )
    return before, after, selected, final, followed


def sweep_delay(spread):
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK)
    model = new_model(class_tables, waveform, acquisition=0, default_class=0x22)
    paths = [(spread * j / 8, 1.0, 0.02) for j in range(9)]
    transmission = Transmission(Channel(paths, seed=500 + int(spread * 1000), snr_db=30), seed=501)
    selected = []
    for symbol in range(14):
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        selected.append(result.delay_selected)
    return spread, selected


# experiment 1: odd-carrier samples fused into even points


class PointInnovationModel(EgretModel):
    """Variant for comparison only: innovation of an odd carrier taken against the point's Ĥ(2g)."""

    def _innovation_reference(self, c, estimate):
        if not c & 1:
            self.even_estimate = estimate
            return estimate
        return self.even_estimate


def odd_pilots(variant):
    class_tables = ClassTables(TAPS, gap=gap(1))
    waveform = Waveform(fft_4k=1, pattern=0, constellation=QAM64)
    model_class = PointInnovationModel if variant else EgretModel
    model = new_model(class_tables, waveform, default_class=0x70, model_class=model_class)
    channel = Channel([(0.0, 1.0, 0.005), (0.125, 0.5, 0.005)], seed=600, snr_db=40)
    transmission = Transmission(channel, seed=601)
    near = {0: [], 1: []}
    whole = {0: [], 1: []}
    for symbol in range(14):
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        if symbol < 6:
            continue
        offset = 3 * (symbol % 4)
        parity = offset & 1
        power = np.mean(np.abs(result.response) ** 2)
        carriers = np.arange(len(result.errors))
        distance = (carriers - offset) % 12
        close = (np.minimum(distance, 12 - distance) <= 2) & (distance != 0)
        near[parity].append(np.mean(result.errors[close]) / power)
        whole[parity].append(result.error)
    return variant, {parity: (np.mean(near[parity]), np.mean(whole[parity])) for parity in (0, 1)}


# experiment 2: pilots-only tracking after a step


def tracking_step(nu, spacing):
    class_tables = ClassTables(TAPS, gap=gap(1))
    waveform = Waveform(fft_4k=1, pattern=6, constellation=QAM64)
    model = new_model(class_tables, waveform, min_terms=0xFFF, default_class=0x31)
    channel = Channel([(0.0, 1.0, nu), (spacing, 0.5, nu)], seed=700, snr_db=30)
    transmission = Transmission(channel, seed=701)
    step_symbol = 10
    errors = []
    for symbol in range(24):
        if symbol == step_symbol:
            channel.phases = channel.rng.uniform(0, 2 * math.pi, channel.phases.shape)
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        errors.append(result.error)
    # settled once no later symbol is more than 3 dB above the mean of the last eight
    steady = float(np.mean(errors[-8:]))
    settled = None
    for symbol in range(step_symbol, len(errors)):
        if all(decibels(e) <= decibels(steady) + 3.0 for e in errors[symbol:]):
            settled = symbol - step_symbol
            break
    return nu, spacing, step_symbol, errors, steady, settled


# experiment 3: input reset with a symbol start in the FIFO


def reset_in_fifo():
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK, frame_length=20)
    model = new_model(class_tables, waveform, default_class=0x22)
    channel = Channel([(0.0, 1.0, 0.02), (0.05, 0.5, 0.02)], seed=800, snr_db=30)
    transmission = Transmission(channel, seed=801)
    timeline = []
    for symbol in range(40):
        words = transmission.symbol(waveform, frame_start=symbol % 20 == 0)
        outputs = 0
        decided = model.decided_cells
        for number, (flags, index, data) in enumerate(words):
            if symbol == 10 and number == 10:
                model.input_reset()
            outputs += sum(1 for output in model.feed(flags, index, data) if not output[0] & 0x10)
        timeline.append((symbol, outputs, model.decided_cells - decided))
    return timeline


# experiment 4: delay spread of a two-path channel at Tu/12, lag 3 and lag 2


def two_path_delay(constellation):
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=0 if constellation == QAM64 else 1, constellation=constellation)
    model = new_model(class_tables, waveform, acquisition=0, default_class=0x00)
    channel = Channel([(0.0, 1.0, 0.01), (1 / 12, 1.0, 0.01)], seed=900, snr_db=30)
    transmission = Transmission(channel, seed=901)
    selected = []
    for symbol in range(12):
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        selected.append(result.delay_selected)
    return constellation, selected


# experiment 5: Doppler class on a steady channel with a1 = 1, a2 = 0


def steady_doppler(gain):
    class_tables = ClassTables(TAPS, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK)
    writes = []
    for d in range(16):
        writes += [(0x010 + d, 0x4000), (0x020 + d, 0x0000), (0x030 + d, int(gain * 16384))]
    model = new_model(class_tables, waveform, acquisition=0, default_class=0x28, writes=tuple(writes))
    channel = Channel([(0.0, 1.0, 0.0), (0.04, 0.5, 0.0)], seed=1000, snr_db=25)
    transmission = Transmission(channel, seed=1001)
    selected = []
    decided = 0
    for symbol in range(18):
        before = model.decided_cells
        result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
        selected.append(result.doppler_selected)
        decided += model.decided_cells - before
    return gain, selected, decided


# experiment 6: prediction error in a frame's first two symbols


def frame_prediction(variant):
    nu = 0.05
    class_tables = ClassTables(TAPS, frame_doppler=nu, gap=gap(0))
    waveform = Waveform(fft_4k=0, pattern=1, constellation=QPSK, frame_length=10)
    d = 5
    a1, a2, _ = class_tables.time[d]
    if variant == "designed":
        writes = ()
    elif variant == "reset":
        writes = ((0x006, 0x4000), (0x007, 0), (0x008, 0x4000), (0x009, 0))
    else:
        q = lambda v: int(round(v * 16384)) & 0xFFFF
        writes = ((0x006, q(a1)), (0x007, q(a2)), (0x008, q(a1)), (0x009, q(a2)))
    model = new_model(class_tables, waveform, acquisition=0, min_terms=0xFFF, default_class=0x20 | d,
                      writes=writes)
    channel = Channel([(0.0, 1.0, nu), (0.04, 0.5, nu)], seed=1100, snr_db=30)
    transmission = Transmission(channel, seed=1101)
    errors = {}
    for frame in range(3):
        for symbol in range(10 if frame < 2 else 3):
            result = run_symbol(model, transmission, waveform, frame_start=symbol == 0)
            if frame >= 1 and result.prediction is not None:
                points = np.array([complex(*p) / 4096 for p in result.prediction])
                truth = result.response[0::2][: len(points)]
                error = np.mean(np.abs(points - truth) ** 2) / np.mean(np.abs(truth) ** 2)
                errors.setdefault(symbol, []).append(error)
    return variant, {symbol: float(np.mean(values)) for symbol, values in errors.items()}


def call(job):
    function, argument = job
    return function.__name__, function(*argument)


def main():
    parser = argparse.ArgumentParser(description="model figures")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(acquisition, (p, f, promise)) for promise in (False, True) for f in (0, 1) for p in range(8)]
    dopplers = (0.0, 0.02, 0.04, 0.06, 0.08, 0.10, 0.12, 0.14)
    jobs += [(sweep_doppler, (nu, SingleSymbolModel)) for nu in dopplers]
    jobs += [(sweep_doppler, (nu,)) for nu in dopplers]
    jobs += [(doppler_step, steps) for steps in ((0.02, 0.12), (0.12, 0.02), (0.04, 0.08), (0.08, 0.04))]
    jobs += [(sweep_delay, (s,)) for s in (1 / 64, 2 / 64, 4 / 64, 6 / 64, 8 / 64, 10 / 64, 12 / 64, 16 / 64)]
    jobs += [(odd_pilots, (v,)) for v in (False, True)]
    jobs += [(tracking_step, (nu, s)) for s in (0.03, 0.0104) for nu in (0.002, 0.005, 0.01)]
    jobs += [(reset_in_fifo, ())]
    jobs += [(two_path_delay, (c,)) for c in (QAM64, QPSK)]
    jobs += [(steady_doppler, (g,)) for g in (0.25, 0.75)]
    jobs += [(frame_prediction, (v,)) for v in ("designed", "reset", "class")]
    with Pool(arguments.processes) as pool:
        results = pool.map(call, jobs)
    grouped = {}
    for name, value in results:
        grouped.setdefault(name, []).append(value)

    print("Acquisition after a mode-change restart into a data symbol (64-QAM, pilots only, 30 dB)")
    print(f"criterion: {DECISION_SHARE:.0%} of the data cells with |H_est/H - 1| < {QPSK_RANGE} (QPSK)")
    print(f"or < {DECISION_RANGE} (16-QAM), over all data cells and over those with |H|^2 >= {STRONG_POWER}")
    print("review case: paths 0.03 Tu apart, 0.005 cycles per symbol; promise case: paths min(0.03, 1/(4 Dx)) Tu")
    print("apart, 0.01/Dy cycles per symbol; '-' where not reached within max(Dy + 8, 2 Dy + 4) symbols")
    print("case     FFT pattern  Dy   all: QPSK 16-QAM   |H|^2>=1/8: QPSK 16-QAM   error (dB) for n = 0, 1, ...")
    for pattern, fft_4k, promise, dy, firsts, errors in grouped["acquisition"]:
        text = " ".join(f"{e:.1f}" for e in errors)
        cells = ["-" if n is None else str(n) for n in firsts]
        print(f"{'promise' if promise else 'review':8s} {'4K' if fft_4k else '2K'}  PP{pattern + 1}  {dy:4d} "
              f"{cells[0]:>9s} {cells[1]:>7s} {cells[2]:>17s} {cells[3]:>7s}   {text}")

    print()
    print("Doppler sweep (2K PP2 QPSK, 30 dB): class selected after each symbol end")
    print(f"spread: least and greatest class minus the median, from symbol {SETTLED} on")
    for nu, shift, selected in grouped["sweep_doppler"]:
        expected = round(nu / DOPPLER_STEP)
        settled = selected[SETTLED:]
        median = int(np.median(settled))
        rule = "one symbol" if shift == 0 else f"average K={shift}"
        print(f"nu={nu:.2f} {rule:13s} design class {expected:2d} median {median:2d} "
              f"spread {min(settled) - median:+d} {max(settled) - median:+d}: {' '.join(f'{c:2d}' for c in selected)}")
    print(f"Doppler steps before symbol {STEP_SYMBOL} (same channel, K={EgretModel.average_shift})")
    for before, after, selected, final, followed in grouped["doppler_step"]:
        print(f"{before:.2f} to {after:.2f}: final median {final:2d}, within one class of it "
              f"{followed} symbols after the step: {' '.join(f'{c:2d}' for c in selected)}")
    print("Delay-spread sweep (nine equal paths over the spread, 2K PP2 QPSK, 30 dB)")
    for spread, selected in grouped["sweep_delay"]:
        expected = max(0, round(spread / DELAY_STEP) - 1)
        median = int(np.median(selected[1:]))
        print(f"spread={spread:.4f} Tu design class {expected:2d} median {median:2d}: "
              f"{' '.join(f'{c:2d}' for c in selected)}")

    print()
    print("1. Odd-carrier samples, 4K PP1 64-QAM, echo at Tu/8, 40 dB: estimate error (dB), data symbols")
    print("   innovation against     pilot parity  within 2 of a pilot  all data cells")
    for variant, values in grouped["odd_pilots"]:
        name = "H_est(2g) (variant)" if variant else "H_est(c) (specified)"
        for parity in (0, 1):
            near, whole = values[parity]
            print(f"   {name:22s} {'odd' if parity else 'even':12s} {decibels(near):19.1f} {decibels(whole):15.1f}")

    print()
    print("2. Pilots-only tracking, 4K PP7 64-QAM, two paths, every path phase stepped")
    for nu, spacing, step_symbol, errors, steady, settled in grouped["tracking_step"]:
        print(f"   paths {spacing} Tu apart, nu={nu}: error per symbol (dB), step before symbol {step_symbol}:")
        print("     " + " ".join(f"{decibels(e):.1f}" for e in errors))
        before = float(np.mean(errors[step_symbol - 4:step_symbol]))
        print(f"     before the step {decibels(before):.1f} dB, steady {decibels(steady):.1f} dB over the last"
              f" 8 symbols, no more than 3 dB above it after {settled} symbols")
    print()
    print("3. Input reset 10 cells after the start of symbol 10 of a 20-symbol 2K PP2 QPSK frame")
    timeline = grouped["reset_in_fifo"][0]
    dropped = [symbol for symbol, outputs, _ in timeline if outputs == 0]
    first_decided = next(symbol for symbol, _, decided in timeline if symbol > 10 and decided)
    print(f"   symbols with no output: {dropped[0]} to {dropped[-1]} ({len(dropped)} symbols)")
    print(f"   first symbol with decisions again: {first_decided}, {first_decided - 10} symbols after the reset")

    print()
    print("4. Two paths at Tu/12, equal power: delay-spread class selected after each symbol end")
    for constellation, selected in grouped["two_path_delay"]:
        rule = "PP1 64-QAM, lag 3 in P2 only" if constellation == QAM64 else "PP2 QPSK, lag 3 in P2, lag 2 after"
        print(f"   {rule:34s}: {' '.join(f'{c:2d}' for c in selected)}")
    for lag in (2, 3):
        correlation = math.cos(math.pi * lag / 12)
        uniform = min(range(16), key=lambda f: abs(frequency_correlation(DELAY_STEP * (f + 1), lag) - correlation))
        print(f"   lag {lag}: two-path correlation {correlation:.3f}, nearest uniform class {uniform}")

    print()
    print("5. Steady channel, every class a1 = 1, a2 = 0: Doppler class after each symbol end")
    for gain, selected, decided in grouped["steady_doppler"]:
        print(f"   b = {gain:.2f}: {' '.join(f'{c:2d}' for c in selected)} ({decided} decided cells)")

    print()
    print("6. Prediction error of P in frames 2 and 3 (2K PP2 QPSK, nu = 0.05, Doppler class 5), dB")
    print("   frame coefficients   symbol 0  symbol 1  symbol 2")
    for variant, errors in grouped["frame_prediction"]:
        print(f"   {variant:20s} {decibels(errors[0]):8.1f} {decibels(errors[1]):9.1f} {decibels(errors[2]):9.1f}")


if __name__ == "__main__":
    main()
