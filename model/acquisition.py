import argparse
import math
import pickle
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
# a symbol still rising to its steady share moves most with the delay and the noise, and between the grid's
# delays it was seen up to 0.3 points lower, so a figure's symbol keeps 0.5 points above the share or has
# risen to within 0.1 point of the lowest share of the later symbols
GUARD = 0.005
STEADY = 0.001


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


def between_delays(pattern):
    """Quarter points and midpoints of every eighth of the span."""
    limit = DELAY_LIMITS[pattern]
    nearest = spacing(pattern) / 2
    return [round(nearest + k * (limit - nearest) / 32, 9) for k in range(32) if k % 4]


def shares(transmission, result):
    data = transmission.last_data
    response = transmission.last_response[data]
    relative = np.sqrt(result.errors[data]) / np.maximum(np.abs(response), 1e-9)
    strong = relative[np.abs(response) ** 2 >= STRONG_POWER]
    # a symbol without such cells counts as out of range
    if strong.size == 0:
        return 0.0, 0.0, 0
    return float(np.mean(strong < QPSK_RANGE)), float(np.mean(strong < DECISION_RANGE)), strong.size


def restart(pattern, fft_4k, phase, side, step, steps, later, doppler, margin, seed):
    """Shares of both ranges in each symbol after a pattern change at l = N_P2 + phase."""
    dy = tables.PATTERNS[pattern][1]
    paths = channel_paths(pattern, side, later, doppler)
    number = 100003 * pattern + 1009 * phase + 101 * step + 11 * fft_4k + 3 * (side > 0) + round(1e5 * later)
    number += 7919 * seed
    draw = np.random.default_rng(number)
    start = draw.uniform(0, 2 * math.pi)
    # seed 0 takes the exact steps, and other seeds a random difference within each step
    offset = draw.uniform(0, 1) if seed else 0.0
    difference = 2 * math.pi * (step + offset) / steps
    channel = ShiftedPaths(paths, (start, start + difference), seed=number, snr_db=30)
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
    fewest = min(m[2] for m in measured)
    return pattern, fft_4k, phase, side, step, later, seed, delay, fewest, qpsk, qam16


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


def lowest(rows, index):
    return [min(values) for values in zip(*(r[index] for r in rows))]


def held_from(values, share=DECISION_SHARE):
    """First n from which every value holds the share, or None."""
    misses = [n for n, value in enumerate(values) if value < share]
    if not misses:
        return 0
    if misses[-1] == len(values) - 1:
        return None
    return misses[-1] + 1


def figure(values, guard):
    """Settled n, moved on while its symbol's share is still rising."""
    n = held_from(values)
    if n is None:
        return None
    while values[n] < DECISION_SHARE + guard:
        if n == len(values) - 1:
            return None
        if values[n] >= min(values[n + 1:]) - STEADY:
            break
        n += 1
    return n


def text(n):
    return "-" if n is None else str(n)


def main():
    parser = argparse.ArgumentParser(description="acquisition over two Doppler-shifted paths, every restart phase")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--patterns", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--doppler", type=float, default=0.005, help="nu * Dy")
    parser.add_argument("--steps", type=int, default=16, help="phase differences between the paths on the grid")
    parser.add_argument("--between-steps", type=int, default=8, help="phase differences between the grid's delays")
    parser.add_argument("--margin", type=float, default=CLASS_MARGIN, help="farthest delay over the class half-width")
    parser.add_argument("--guard", type=float, default=GUARD, help="share above the criterion at a figure's symbol")
    parser.add_argument("--save", help="pickle of every run's shares")
    arguments = parser.parse_args()
    patterns = [int(p) - 1 for p in arguments.patterns.split(",")]
    margin = arguments.margin
    guard = arguments.guard

    jobs = []
    for pattern in patterns:
        dy = tables.PATTERNS[pattern][1]
        sets = [(0, arguments.steps, later_delays(pattern, margin))]
        if arguments.between_steps:
            sets.append((1, arguments.between_steps, between_delays(pattern)))
        for seed, steps, delays in sets:
            for later in delays:
                for fft_4k in (0, 1):
                    for phase in range(dy):
                        for side in (1, -1):
                            for step in range(steps):
                                jobs.append((pattern, fft_4k, phase, side, step, steps, later, arguments.doppler,
                                             margin, seed))
    with Pool(arguments.processes) as pool:
        results = pool.map(call, jobs, chunksize=8)
    if arguments.save:
        with open(arguments.save, "wb") as file:
            pickle.dump(results, file)

    print(f"Acquisition after a pattern change at l = N_P2 + phase (64-QAM, pilots only, 30 dB, TAPS = {TAPS})")
    print(f"channel: two paths of fixed powers 1 and 0.5, shifted by exactly +{arguments.doppler}/Dy and"
          f" -{arguments.doppler}/Dy cycles per symbol")
    print("and spaced s = min(0.03, 1/(4 Dx)) Tu apart, the weaker at d from s/2 to the delay limit and the stronger")
    print("at d - s, on either side of the window centre; Doppler class 1 and the narrowest delay-spread class")
    print(f"whose half-width holds both paths within {margin} of it")
    print(f"grid: d at every eighth of the span and each class's margin edge, phase differences 2 pi k / {arguments.steps}")
    if arguments.between_steps:
        print(f"between: d at the quarter points and midpoints of every eighth, another noise sequence, and a random")
        print(f"phase difference within each of {arguments.between_steps} steps")
    print(f"share: data cells with |H|^2 >= {STRONG_POWER} within {QPSK_RANGE} (QPSK) or {DECISION_RANGE} (16-QAM)"
          " of |H|, in each symbol")
    print(f"settled n: the first n from which every run of the row holds {DECISION_SHARE:.0%} in every symbol up to"
          f" n = Dy + {TAIL - 1} ('-' where none)")
    print(f"figure: the settled n, or a later one while its symbol's lowest share lies below {DECISION_SHARE + guard:.1%}"
          f" and more than {100 * STEADY:.1f} point")
    print("below that of every later symbol ('-' where no symbol qualifies); no run is left out")
    print(f"fewest such cells in a measured symbol: {min(r[8] for r in results)}")
    print()
    print("pattern  Dy  delays within  restart  figure: QPSK  16-QAM  settled: QPSK  16-QAM"
          "  lowest at figure  lowest after  runs  not settled")
    rows_of = {}
    for pattern in patterns:
        dy = tables.PATTERNS[pattern][1]
        for name_reach, reach, name, phases in groups(pattern):
            rows = [r for r in results if r[0] == pattern and r[2] in phases and r[5] <= reach + 1e-8]
            rows_of[pattern, name_reach, name] = rows
            ranges = lowest(rows, 9), lowest(rows, 10)
            figures = [figure(values, guard) for values in ranges]
            settled = [held_from(values) for values in ranges]
            at_figure = " ".join("-" if n is None else f"{values[n]:.4f}" for n, values in zip(figures, ranges))
            after = " ".join("-" if n is None else f"{min(values[n + 1:], default=1.0):.4f}" for n, values in zip(figures, ranges))
            unsettled = sum(1 for r in rows if r[10][-1] < DECISION_SHARE)
            print(f"PP{pattern + 1}    {dy:4d}  {name_reach:13s}  {name:7s}  {text(figures[0]):>12s} {text(figures[1]):>7s}"
                  f"  {text(settled[0]):>13s} {text(settled[1]):>7s}  {at_figure:>16s}  {after:>12s}  {len(rows):4d}"
                  f"  {unsettled:11d}")

    print()
    print(f"lowest share over each row's runs for n = 0 to Dy + {TAIL - 1}: QPSK, then 16-QAM")
    for (pattern, name_reach, name), rows in rows_of.items():
        for label, index in (("QPSK  ", 9), ("16-QAM", 10)):
            values = " ".join(f"{v:.3f}" for v in lowest(rows, index))
            print(f"PP{pattern + 1} {name_reach:5s} {name:4s} {label} {values}")

    print()
    print("per delay of the weaker path: figure QPSK, 16-QAM, then settled n QPSK, 16-QAM")
    for pattern in patterns:
        delays = sorted({r[5] for r in results if r[0] == pattern})
        for later in delays:
            rows = [r for r in results if r[0] == pattern and r[5] == later]
            ranges = lowest(rows, 9), lowest(rows, 10)
            print(f"PP{pattern + 1} weaker path at {later:.5f} class {rows[0][7]:2d} seed {rows[0][6]}:"
                  f" {text(figure(ranges[0], guard)):>2s} {text(figure(ranges[1], guard)):>2s}"
                  f"  {text(held_from(ranges[0])):>2s} {text(held_from(ranges[1])):>2s}")


if __name__ == "__main__":
    main()
