import math

import numpy as np

CLASSES = 16
ONE = 1 << 14
THRESHOLD_ONE = 1 << 15

# Doppler class d models a Jakes spectrum of d / 100 cycles per symbol period
DOPPLER_STEP = 0.01
# delay-spread class f models a uniform delay profile of (f + 1) / 64 of Tu, centred
DELAY_STEP = 1 / 64

# variances relative to the channel power
OBSERVATION_NOISE = 0.001
PREDICTION_NOISE = 0.03
SAMPLE_SNR = 1000.0


def bessel_j0(x):
    total = 0.0
    term = 1.0
    k = 0
    while abs(term) > 1e-17 or k < 4:
        total += term
        k += 1
        term *= -(x * x / 4) / (k * k)
    return total


def doppler_of_class(d):
    return DOPPLER_STEP * d


def delay_of_class(f):
    return DELAY_STEP * (f + 1)


def time_correlation(nu, lag):
    return bessel_j0(2 * math.pi * nu * lag)


def frequency_correlation(spread, lag):
    return float(np.sinc(spread * lag))


def quantize(value, limit=32767):
    return max(-32768, min(limit, int(round(value * ONE))))


def unsigned(value):
    return value & 0xFFFF


def solve_in_range(matrix, target, noise):
    # more regularization until every coefficient fits Q2.14
    while True:
        coefficients = np.linalg.solve(matrix + noise * np.eye(len(target)), target)
        if np.all(np.abs(coefficients) < 1.99):
            return coefficients
        noise *= 2


def predictor(nu, lags, noise=OBSERVATION_NOISE):
    first, second = lags
    r = lambda lag: time_correlation(nu, lag)
    matrix = np.array([[1.0, r(second - first)], [r(second - first), 1.0]])
    target = np.array([r(first), r(second)])
    return solve_in_range(matrix, target, noise)


def time_class(nu):
    a1, a2 = predictor(nu, (1, 2))
    r1, r2 = time_correlation(nu, 1), time_correlation(nu, 2)
    innovation = 1 - (a1 * r1 + a2 * r2)
    # steady state of G = P + b (O - P) against the observation noise
    grid_noise = OBSERVATION_NOISE
    for _ in range(100):
        error = innovation + grid_noise * (a1 * a1 + a2 * a2)
        gain = error / (error + OBSERVATION_NOISE)
        grid_noise = (1 - gain) ** 2 * error + gain * gain * OBSERVATION_NOISE
    return a1, a2, gain


def frame_coefficients(nu, gap):
    first = predictor(nu, (1 + gap, 2 + gap))
    r = lambda lag: time_correlation(nu, lag)
    matrix = np.array([[1.0, r(1 + gap)], [r(1 + gap), 1.0]])
    second = solve_in_range(matrix, np.array([r(1), r(2 + gap)]), OBSERVATION_NOISE)
    return tuple(first), tuple(second)


def window_offsets(taps, phase):
    half = taps // 2
    return [2 * (i - half + 1) - phase for i in range(taps)]


def interpolator(spread, taps, phase):
    half = taps // 2
    positions = [2 * (i - half + 1) for i in range(taps)]
    noise = [OBSERVATION_NOISE if i < half - 1 else PREDICTION_NOISE for i in range(taps)]
    matrix = np.array([
        [frequency_correlation(spread, a - b) + (noise[i] if i == j else 0.0)
         for j, b in enumerate(positions)]
        for i, a in enumerate(positions)
    ])
    target = np.array([frequency_correlation(spread, a - phase) for a in positions])
    weights = np.linalg.solve(matrix, target)
    weights /= weights.sum()
    return quantize_unity(weights)


def quantize_unity(weights):
    values = [int(round(w * ONE)) for w in weights]
    largest = max(range(len(values)), key=lambda i: abs(values[i]))
    values[largest] += ONE - sum(values)
    if any(not -32768 <= v <= 32767 for v in values):
        raise ValueError("tap outside Q2.14")
    return values


def thresholds(correlation_of_class):
    values = []
    for j in range(CLASSES - 1):
        boundary = 0.5 * (correlation_of_class(j) + correlation_of_class(j + 1))
        values.append(min(65535, max(0, int(round(boundary * THRESHOLD_ONE)))))
    return values


class ClassTables:
    def __init__(self, taps=12, frame_doppler=0.05, gap=0.8):
        self.taps = taps
        self.time = [time_class(doppler_of_class(d)) for d in range(CLASSES)]
        self.interpolator = [
            [interpolator(delay_of_class(f), taps, phase) + [0] * (16 - taps) for phase in range(2)]
            for f in range(CLASSES)
        ]
        self.frame = frame_coefficients(frame_doppler, gap)
        scale = SAMPLE_SNR / (1 + SAMPLE_SNR)
        self.doppler_thresholds = thresholds(lambda d: scale * time_correlation(doppler_of_class(d), 1))
        self.lag2_thresholds = thresholds(lambda f: scale * frequency_correlation(delay_of_class(f), 2))
        self.lag3_thresholds = thresholds(lambda f: scale * frequency_correlation(delay_of_class(f), 3))

    def register_writes(self, classes=None):
        """Configuration writes (address, value) for the tables; taps of the listed delay classes."""
        writes = []
        (a1_0, a2_0), (a1_1, a2_1) = self.frame
        for address, value in zip(range(0x006, 0x00A), (a1_0, a2_0, a1_1, a2_1)):
            writes.append((address, unsigned(quantize(value))))
        for d, (a1, a2, b) in enumerate(self.time):
            writes.append((0x010 + d, unsigned(quantize(a1))))
            writes.append((0x020 + d, unsigned(quantize(a2))))
            writes.append((0x030 + d, unsigned(quantize(b))))
        for base, values in ((0x040, self.doppler_thresholds), (0x050, self.lag2_thresholds),
                             (0x060, self.lag3_thresholds)):
            for j, value in enumerate(values):
                writes.append((base + j, value))
        writes += self.tap_writes(range(CLASSES) if classes is None else classes)
        return writes

    def tap_writes(self, classes):
        writes = []
        for f in classes:
            for phase in range(2):
                for t in range(16):
                    writes.append((0x400 + 32 * f + 16 * phase + t, unsigned(self.interpolator[f][phase][t])))
        return writes


def main():
    tables = ClassTables()
    print("# Doppler class: nu (cycles per symbol), a1, a2, b (Q2.14)")
    for d, (a1, a2, b) in enumerate(tables.time):
        print(f"{d:2d} {doppler_of_class(d):.3f} {quantize(a1):6d} {quantize(a2):6d} {quantize(b):6d}")
    print("# frame coefficients (Q2.14):", [quantize(v) for pair in tables.frame for v in pair])
    print("# thresholds (Q1.15)")
    print("doppler", tables.doppler_thresholds)
    print("lag 2  ", tables.lag2_thresholds)
    print("lag 3  ", tables.lag3_thresholds)
    print(f"# delay-spread class: spread (Tu), taps of phase 0 and 1 (Q2.14), TAPS = {tables.taps}")
    for f in range(CLASSES):
        print(f"{f:2d} {delay_of_class(f):.4f}")
        for phase in range(2):
            print("   ", tables.interpolator[f][phase][: tables.taps])


if __name__ == "__main__":
    main()
