import argparse
import math
from multiprocessing import Pool

import numpy as np

from model import tables
from model.channel import Channel, Transmission, Waveform
from model.coefficients import ClassTables, delay_of_class
from model.figures import DECISION_RANGE, DECISION_SHARE, QAM64, QPSK_RANGE, STRONG_POWER, TAPS, gap, new_model, \
    run_symbol

# interpolation reach |tau| * Dx <= 1/6, in Tu from the window centre
DELAY_LIMITS = (1 / 19, 1 / 36, 1 / 36, 1 / 72, 1 / 72, 1 / 144, 1 / 144, 1 / 36)
DOPPLER_CLASS = 1
# farthest path delay over the class's half-width; paths nearer the class edge leave the range
CLASS_MARGIN = 0.9
# symbols measured after n = Dy
TAIL = 24


class ShiftedPaths(Channel):
    """Paths of fixed power, each shifted by exactly its own Doppler."""

    SINUSOIDS = 1

    def __init__(self, paths, phases, seed, snr_db):
        super().__init__(paths, seed, snr_db=snr_db, centred=False)
        self.angles = np.zeros((len(paths), 1))
        self.phases = np.array(phases, dtype=float)[:, None]


def spacing(pattern):
    dx = tables.PATTERNS[pattern][0]
    return min(0.03, 1 / (4 * dx))


def channel_paths(pattern, side, later, doppler):
    dy = tables.PATTERNS[pattern][1]
    nu = doppler / dy
    return [(side * (later - spacing(pattern)), 1.0, nu), (side * later, 0.5, -nu)]


def delay_class(paths, margin):
    # class f models a uniform profile of (f + 1) / 64 Tu about the centre
    reach = max(abs(delay) for delay, _, _ in paths)
    f = 0
    while margin * delay_of_class(f) / 2 < reach - 1e-8:
        f += 1
    return f


def later_delays(pattern, margin):
    """Delays of the weaker path, from spacing/2 to the limit: eighths, and each class's margin edge."""
    limit = DELAY_LIMITS[pattern]
    nearest = spacing(pattern) / 2
    delays = {round(nearest + k * (limit - nearest) / 8, 9) for k in range(9)}
    f = 0
    while margin * delay_of_class(f) / 2 <= limit:
        edge = margin * delay_of_class(f) / 2
        if edge >= nearest:
            delays.add(round(edge, 9))
        f += 1
    return sorted(delays)


def shares(transmission, result):
    data = transmission.last_data
    response = transmission.last_response[data]
    relative = np.sqrt(result.errors[data]) / np.maximum(np.abs(response), 1e-9)
    strong = relative[np.abs(response) ** 2 >= STRONG_POWER]
    # a symbol without such cells counts as out of range
    if strong.size == 0:
        return 0.0, 0.0, 0
    return float(np.mean(strong < QPSK_RANGE)), float(np.mean(strong < DECISION_RANGE)), strong.size


def settled(values):
    """First n from which every later symbol of the run holds the share."""
    misses = [n for n, share in enumerate(values) if share < DECISION_SHARE]
    if not misses:
        return 0
    if misses[-1] == len(values) - 1:
        return None
    return misses[-1] + 1


def restart(pattern, fft_4k, phase, side, step, steps, later, doppler, margin):
    """Settled n of both ranges after a pattern change at l = N_P2 + phase."""
    dy = tables.PATTERNS[pattern][1]
    paths = channel_paths(pattern, side, later, doppler)
    number = 100003 * pattern + 1009 * phase + 101 * step + 11 * fft_4k + 3 * (side > 0) + round(1e5 * later)
    start = np.random.default_rng(number).uniform(0, 2 * math.pi)
    channel = ShiftedPaths(paths, (start, start + 2 * math.pi * step / steps), seed=number, snr_db=30)
    transmission = Transmission(channel, seed=number + 5000)

    class_tables = ClassTables(TAPS, gap=gap(fft_4k))
    other = Waveform(fft_4k=fft_4k, pattern=(pattern + 1) % 8, constellation=QAM64)
    tested = Waveform(fft_4k=fft_4k, pattern=pattern, constellation=QAM64)
    delay = delay_class(paths, margin)
    model = new_model(class_tables, other, min_terms=0xFFF, default_class=delay << 4 | DOPPLER_CLASS)
    lead = tables.P2_SYMBOLS[fft_4k] + phase
    for symbol in range(lead):
        inserts = {1000: [(0x000, tested.mode_register())]} if symbol == lead - 1 else None
        run_symbol(model, transmission, other, frame_start=symbol == 0, inserts=inserts)

    measured = []
    for _ in range(dy + TAIL):
        result = run_symbol(model, transmission, tested)
        measured.append(shares(transmission, result))
    qpsk = [m[0] for m in measured]
    qam16 = [m[1] for m in measured]
    n16 = settled(qam16)
    lowest = None if n16 is None else min(qam16[n16:])
    fewest = min(m[2] for m in measured)
    return pattern, fft_4k, phase, side, step, later, delay, settled(qpsk), n16, lowest, fewest, qam16


def call(job):
    return restart(*job)


def groups(pattern):
    dy = tables.PATTERNS[pattern][1]
    if pattern == 0:
        # PP1 also within the delays where every run holds the 16-QAM range, and within half its limit
        return [(f"1/{divisor}", 1 / divisor, name, phases)
                for divisor in (19, 24, 38) for name, phases in (("even", (0, 2)), ("odd", (1, 3)))]
    limit = DELAY_LIMITS[pattern]
    return [(f"1/{round(1 / limit)}", limit, "all", tuple(range(dy)))]


def figure(rows, index):
    values = [r[index] for r in rows]
    return "-" if None in values else str(max(values))


def run_text(row):
    pattern, fft_4k, phase, side, step, later, delay, qpsk, qam16, lowest, fewest, values = row
    shares_text = " ".join(f"{v:.3f}" for v in values)
    return (f"{'4K' if fft_4k else '2K'} PP{pattern + 1} phase {phase:2d} side {side:+d} step {step:2d}"
            f" weaker path at {later:.5f} class {delay}, QPSK {'-' if qpsk is None else qpsk},"
            f" 16-QAM {'-' if qam16 is None else qam16}: {shares_text}")


def main():
    parser = argparse.ArgumentParser(description="acquisition over two Doppler-shifted paths, every restart phase")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--patterns", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--doppler", type=float, default=0.005, help="nu * Dy")
    parser.add_argument("--steps", type=int, default=16, help="phase differences between the paths")
    parser.add_argument("--margin", type=float, default=CLASS_MARGIN, help="farthest delay over the class half-width")
    arguments = parser.parse_args()
    patterns = [int(p) - 1 for p in arguments.patterns.split(",")]
    steps = arguments.steps
    margin = arguments.margin

    jobs = []
    for pattern in patterns:
        dy = tables.PATTERNS[pattern][1]
        for later in later_delays(pattern, margin):
            for fft_4k in (0, 1):
                for phase in range(dy):
                    for side in (1, -1):
                        for step in range(steps):
                            jobs.append((pattern, fft_4k, phase, side, step, steps, later, arguments.doppler, margin))
    with Pool(arguments.processes) as pool:
        results = pool.map(call, jobs, chunksize=8)

    print(f"Acquisition after a pattern change at l = N_P2 + phase (64-QAM, pilots only, 30 dB, TAPS = {TAPS})")
    print(f"channel: two paths of fixed powers 1 and 0.5, shifted by exactly +{arguments.doppler}/Dy and"
          f" -{arguments.doppler}/Dy cycles per symbol")
    print("and spaced s = min(0.03, 1/(4 Dx)) Tu apart, the weaker at d from s/2 to the delay limit (eighths of that")
    print("span, and each class's margin edge) and the stronger at d - s, on either side of the window centre, with")
    print(f"phase differences 2 pi k / {steps} at the restart; Doppler class 1 and the narrowest delay-spread class")
    print(f"whose half-width holds both paths within {margin} of it")
    print(f"settled n: the first n from which {DECISION_SHARE:.0%} of the data cells with |H|^2 >= {STRONG_POWER} lie within"
          f" {QPSK_RANGE} (QPSK) or {DECISION_RANGE} (16-QAM)")
    print(f"of |H| in every later symbol up to n = Dy + {TAIL - 1}; '-' where a run ends below the share;"
          " no run is left out")
    print(f"fewest such cells in a measured symbol: {min(r[10] for r in results)}")
    print()
    print("pattern  Dy  delays within  restart l mod Dy  QPSK  16-QAM  lowest after  runs  not settled")
    for pattern in patterns:
        dy = tables.PATTERNS[pattern][1]
        for text, reach, name, phases in groups(pattern):
            rows = [r for r in results if r[0] == pattern and r[2] in phases and r[5] <= reach + 1e-8]
            unsettled = sum(1 for r in rows if r[8] is None)
            lowest = min((r[9] for r in rows if r[9] is not None), default=0.0)
            print(f"PP{pattern + 1}    {dy:4d}  {text:13s}  {name:16s} {figure(rows, 7):>5s} {figure(rows, 8):>7s}"
                  f"  {lowest:12.4f}  {len(rows):4d}  {unsettled:11d}")

    print()
    print("per delay of the weaker path: QPSK, 16-QAM, not settled")
    for pattern in patterns:
        for later in later_delays(pattern, margin):
            rows = [r for r in results if r[0] == pattern and r[5] == later]
            unsettled = sum(1 for r in rows if r[8] is None)
            print(f"PP{pattern + 1} weaker path at {later:.5f} class {rows[0][6]:2d}: {figure(rows, 7):>2s}"
                  f" {figure(rows, 8):>2s} {unsettled:4d}")

    print()
    print(f"16-QAM share for n = 0 to Dy + {TAIL - 1} of the run that sets each figure, and of every run not settled")
    for pattern in patterns:
        for text, reach, name, phases in groups(pattern):
            rows = [r for r in results if r[0] == pattern and r[2] in phases and r[5] <= reach + 1e-8]
            latest = [r for r in rows if r[8] is not None]
            if latest:
                print("latest " + run_text(max(latest, key=lambda r: r[8])))
    for row in results:
        if row[8] is None:
            print("never  " + run_text(row))


if __name__ == "__main__":
    main()
