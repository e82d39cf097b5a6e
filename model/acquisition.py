import argparse
from multiprocessing import Pool

import numpy as np

from model import tables
from model.channel import Channel, Transmission, Waveform
from model.coefficients import DELAY_STEP, ClassTables
from model.figures import DECISION_RANGE, DECISION_SHARE, QAM64, QPSK_RANGE, STRONG_POWER, gap, new_model, \
    run_symbol

# path delay limits of the acquisition table, in Tu from the window centre
DELAY_LIMITS = (1 / 19, 1 / 36, 1 / 36, 1 / 72, 1 / 72, 1 / 144, 1 / 144, 1 / 36)
DOPPLER_CLASS = 1
SEEDS = 4
# a symbol with fewer strong data cells than this is not judged
LEAST_CELLS = 50


def narrowest_class(paths):
    # class f models a uniform profile of (f + 1) / 64 Tu about the centre
    reach = max(abs(delay) for delay, _, _ in paths)
    f = 0
    while (f + 1) * DELAY_STEP / 2 < reach - 1e-12:
        f += 1
    return f


def shares(transmission, result):
    data = transmission.last_data
    response = transmission.last_response[data]
    relative = np.sqrt(result.errors[data]) / np.maximum(np.abs(response), 1e-9)
    strong = relative[np.abs(response) ** 2 >= STRONG_POWER]
    if strong.size < LEAST_CELLS:
        return 1.0, 1.0, strong.size
    return float(np.mean(strong < QPSK_RANGE)), float(np.mean(strong < DECISION_RANGE)), strong.size


def first(values):
    return next((n for n, share in enumerate(values) if share >= DECISION_SHARE), None)


def restart(case, pattern, fft_4k, phase, sign, seed, limit=None):
    """First n in both ranges after a pattern change at l = N_P2 + phase."""
    dx, dy, _ = tables.PATTERNS[pattern]
    if case == "review":
        # the model's own acquisition channel, placed about its power centre
        paths, centred, symbols = [(0.0, 1.0, 0.0025), (0.03, 0.5, 0.0025)], True, 16
        delay_class = 3
    else:
        limit = DELAY_LIMITS[pattern] if limit is None else limit
        nu = 0.01 / dy
        spacing = min(0.03, 1 / (4 * dx))
        paths = [(sign * (limit - spacing), 1.0, nu), (sign * limit, 0.5, -nu)]
        centred, symbols = False, max(dy + 12, 2 * dy + 4)
        delay_class = narrowest_class(paths)
    class_tables = ClassTables(12, gap=gap(fft_4k))
    other = Waveform(fft_4k=fft_4k, pattern=(pattern + 1) % 8, constellation=QAM64)
    tested = Waveform(fft_4k=fft_4k, pattern=pattern, constellation=QAM64)
    model = new_model(class_tables, other, min_terms=0xFFF, default_class=delay_class << 4 | DOPPLER_CLASS)
    number = 7919 * seed + 100 * pattern + 10 * phase + (sign > 0)
    channel = Channel(paths, seed=number, snr_db=30, centred=centred)
    transmission = Transmission(channel, seed=number + 5000)
    lead = tables.P2_SYMBOLS[fft_4k] + phase
    for symbol in range(lead):
        inserts = {1000: [(0x000, tested.mode_register())]} if symbol == lead - 1 else None
        run_symbol(model, transmission, other, frame_start=symbol == 0, inserts=inserts)
    measured = []
    for _ in range(symbols):
        result = run_symbol(model, transmission, tested)
        measured.append(shares(transmission, result))
    qpsk = [m[0] for m in measured]
    qam16 = [m[1] for m in measured]
    steady = min(float(np.mean(qpsk[-4:])), float(np.mean(qam16[-4:])))
    return case, pattern, fft_4k, phase, sign, seed, limit, first(qpsk), first(qam16), qam16, steady


def call(job):
    return restart(*job)


def worst(rows, index):
    # runs whose last four symbols stay below the share measure the channel, not the acquisition
    values = [r[index] for r in rows if r[10] >= DECISION_SHARE]
    if not values:
        return "-"
    return "-" if None in values else str(max(values))


def below(rows):
    return sum(1 for r in rows if r[10] < DECISION_SHARE)


FRACTIONS = (1.0, 0.75, 0.5, 0.25)


def groups(pattern):
    dy = tables.PATTERNS[pattern][1]
    if pattern == 0:
        return [("even", (0, 2)), ("odd", (1, 3))]
    return [("all", tuple(range(dy)))]


def main():
    parser = argparse.ArgumentParser(description="acquisition at the table's delay limits, every restart phase")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    jobs = []
    for pattern in range(8):
        dy = tables.PATTERNS[pattern][1]
        for fraction in FRACTIONS:
            for fft_4k in (0, 1):
                for phase in range(dy):
                    for sign in (1, -1):
                        for seed in range(SEEDS):
                            jobs.append(("limit", pattern, fft_4k, phase, sign, seed, fraction * DELAY_LIMITS[pattern]))
    for fft_4k in (0, 1):
        for phase in range(4):
            for seed in range(SEEDS):
                jobs.append(("review", 0, fft_4k, phase, 1, seed))
    with Pool(arguments.processes) as pool:
        results = pool.map(call, jobs, chunksize=4)

    print("Acquisition after a pattern change at l = N_P2 + phase (64-QAM, pilots only, 30 dB, TAPS = 12)")
    print(f"criterion: {DECISION_SHARE:.0%} of the data cells with |H|^2 >= {STRONG_POWER} within {QPSK_RANGE} (QPSK)"
          f" and {DECISION_RANGE} (16-QAM) of |H|;")
    print(f"a symbol with fewer than {LEAST_CELLS} such cells is not judged")
    print("limit: paths of powers 1 and 0.5, the later at the delay limit and the other min(0.03, 1/(4 Dx)) Tu")
    print("nearer the window centre, on the side of the sign, at +0.01/Dy and -0.01/Dy cycles per symbol,")
    print("the narrowest delay-spread class that holds both, Doppler class 1, over max(Dy + 12, 2 Dy + 4) symbols")
    print("review: paths 0.03 Tu apart about their power centre, both at 0.0025 cycles per symbol, class 0x31")
    print(f"worst first n over both FFT sizes, both signs and {SEEDS} channels; '-' where a run never reached it;")
    print("runs whose last four symbols average below the share in either range are left out and counted")
    print()
    print("case     pattern  Dy  limit (Tu)  restart l mod Dy   QPSK  16-QAM  runs  left out")
    for pattern in range(8):
        dy = tables.PATTERNS[pattern][1]
        for fraction in FRACTIONS:
            limit = fraction * DELAY_LIMITS[pattern]
            for name, phases in groups(pattern):
                rows = [r for r in results if r[0] == "limit" and r[1] == pattern and r[3] in phases
                        and abs(r[6] - limit) < 1e-12]
                print(f"limit    PP{pattern + 1}    {dy:4d}  {limit:.5f}     {name:16s} "
                      f"{worst(rows, 7):>5s} {worst(rows, 8):>7s}  {len(rows):4d}  {below(rows):8d}")
    for name, phases in (("even", (0, 2)), ("odd", (1, 3))):
        rows = [r for r in results if r[0] == "review" and r[3] in phases]
        print(f"review   PP1       4  0.03 apart  {name:16s} {worst(rows, 7):>5s} {worst(rows, 8):>7s}  {len(rows):4d}"
              f"  {below(rows):8d}")

    print()
    print("16-QAM share for n = 0 to Dy + 6 of each run at the stated limits and of the review runs")
    for case, pattern, fft_4k, phase, sign, seed, limit, qpsk, qam16, values, steady in results:
        if case == "limit" and abs(limit - DELAY_LIMITS[pattern]) > 1e-12:
            continue
        dy = tables.PATTERNS[pattern][1]
        text = " ".join(f"{v:.3f}" for v in values[:dy + 7])
        print(f"{case:6s} {'4K' if fft_4k else '2K'} PP{pattern + 1} phase {phase:2d} sign {sign:+d} seed {seed}"
              f"  QPSK {'-' if qpsk is None else qpsk:>2} 16-QAM {'-' if qam16 is None else qam16:>2}"
              f" last {steady:.3f}: {text}")


if __name__ == "__main__":
    main()
