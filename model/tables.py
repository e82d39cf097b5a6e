import math

# pilot patterns PP1 to PP8: Dx, Dy, boost
PATTERNS = (
    (3, 4, "4/3"),
    (6, 2, "4/3"),
    (6, 4, "7/4"),
    (12, 2, "7/4"),
    (12, 4, "7/3"),
    (24, 2, "7/3"),
    (24, 4, "7/3"),
    (6, 16, "7/3"),
)

BOOST_AMPLITUDE = {
    "4/3": 4 / 3,
    "7/4": 7 / 4,
    "7/3": 7 / 3,
    "P2": math.sqrt(31) / 5,
}

# round(4096 / A) for each boost
PILOT_GAIN = {"4/3": 3072, "7/4": 2341, "7/3": 1755, "P2": 3678}

KMAX = {
    (0, 0): 1704,
    (0, 1): 1728,
    (1, 0): 3408,
    (1, 1): 3456,
}

P2_SYMBOLS = {0: 8, 1: 4}

QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
CONSTELLATION_NAMES = {QPSK: "QPSK", QAM16: "16-QAM", QAM64: "64-QAM", QAM256: "256-QAM"}
ROTATION_DEGREES = {
    QPSK: 29.0,
    QAM16: 16.8,
    QAM64: 8.6,
    QAM256: math.degrees(math.atan(1 / 16)),
}

# projected levels and weight step, unit 4096, for the constellations that are decided
SLICER_LEVELS = {
    (QPSK, 0): ((2896,), 2896),
    (QPSK, 1): ((1129, 3937), 1129),
    (QAM16, 0): ((1295, 3886), 1295),
    (QAM16, 1): ((117, 866, 1614, 2363, 2597, 3346, 4094, 4843), 117),
}

SAMPLE_POWER_FLOOR = 1 << 21
RECIPROCAL_LIMIT = 65535


def axis_coordinates(constellation):
    side = {QPSK: 2, QAM16: 4, QAM64: 8, QAM256: 16}[constellation]
    scale = math.sqrt(2 * (side * side - 1) / 3)
    return [(2 * k - side + 1) / scale for k in range(side)]


def projected_levels(constellation, rotated):
    coordinates = axis_coordinates(constellation)
    theta = math.radians(ROTATION_DEGREES[constellation]) if rotated else 0.0
    levels = set()
    for a in coordinates:
        for b in coordinates:
            levels.add(round(4096 * abs(a * math.cos(theta) - b * math.sin(theta))))
    return tuple(sorted(levels))


def weight_step(levels):
    gaps = [2 * levels[0]] + [upper - lower for lower, upper in zip(levels, levels[1:])]
    return min(gaps) // 2


def reference_sequence(length=3457):
    bits = [1] * 11
    while len(bits) < length:
        k = len(bits)
        bits.append(bits[k - 9] ^ bits[k - 11])
    return bits[:length]


REFERENCE = reference_sequence()


def reciprocal(power):
    return min(RECIPROCAL_LIMIT, (2**37 + power // 2) // power)


def reciprocal_table():
    rows = []
    for (constellation, rotated), (levels, _) in SLICER_LEVELS.items():
        for index_i, level_i in enumerate(levels):
            for index_q, level_q in enumerate(levels):
                power = level_i * level_i + level_q * level_q
                if power >= SAMPLE_POWER_FLOOR:
                    rows.append((constellation, rotated, index_i, index_q, power, reciprocal(power)))
    return rows


def distinct_reciprocals():
    return sorted({(power, value) for *_, power, value in reciprocal_table()})


def check_tables():
    for (constellation, rotated), (levels, step) in SLICER_LEVELS.items():
        if projected_levels(constellation, rotated) != levels:
            raise AssertionError(f"levels of {CONSTELLATION_NAMES[constellation]} rotated={rotated}")
        if weight_step(levels) != step:
            raise AssertionError(f"weight step of {CONSTELLATION_NAMES[constellation]} rotated={rotated}")
    for name, amplitude in BOOST_AMPLITUDE.items():
        if round(4096 / amplitude) != PILOT_GAIN[name]:
            raise AssertionError(f"pilot gain {name}")


def main():
    check_tables()
    print("# slicer levels (unit 4096) and weight step q")
    for (constellation, rotated), (levels, step) in SLICER_LEVELS.items():
        name = CONSTELLATION_NAMES[constellation] + (" rotated" if rotated else "")
        print(f"{name:16s} q={step:5d} levels={' '.join(str(level) for level in levels)}")
    print()
    print("# pilot gain g = round(4096/A)")
    for name, gain in PILOT_GAIN.items():
        print(f"{name:4s} {gain}")
    print()
    print("# reciprocal r = min(65535, round(2^37/s_x)) by constellation and level indices")
    print("# constellation rotated k_I k_Q s_x r")
    rows = reciprocal_table()
    for constellation, rotated, index_i, index_q, power, value in rows:
        print(f"{CONSTELLATION_NAMES[constellation]:8s} {rotated} {index_i} {index_q} {power:9d} {value:5d}")
    distinct = distinct_reciprocals()
    print(f"# {len(rows)} entries by index pair, {len(distinct)} distinct values of s_x")
    print()
    print("# distinct s_x and r")
    for power, value in distinct:
        print(f"{power:9d} {value:5d} 0x{value:04x}")
    print()
    print("# reference sequence w_k, k = 0 to 63")
    print("".join(str(bit) for bit in REFERENCE[:64]))


if __name__ == "__main__":
    main()
