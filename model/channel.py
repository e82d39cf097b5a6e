import math

import numpy as np

from model import tables

SYMBOL_DATA, SYMBOL_P2, SYMBOL_CLOSING = 0, 1, 2

# continual pilots are flagged on every carrier k with k mod 73 = 41, outside P2 symbols
CONTINUAL_STEP = 73
CONTINUAL_OFFSET = 41

UNIT = 256
FULL_SCALE = 2047

# P1 symbol length in elementary periods, which lengthens the gap before a frame's first symbol
P1_SAMPLES = 2048


def continual_pilots(kmax):
    return [k for k in range(kmax + 1) if k % CONTINUAL_STEP == CONTINUAL_OFFSET]


class Waveform:
    """Transmitted cells of one configuration (FFT size, carriers, pattern, constellation)."""

    def __init__(self, fft_4k=0, extended=0, pattern=0, constellation=0, rotated=0,
                 frame_length=64, closing=0):
        self.fft_4k = fft_4k
        self.extended = extended
        self.pattern = pattern
        self.constellation = constellation
        self.rotated = rotated
        self.frame_length = frame_length
        self.closing = closing

    @property
    def kmax(self):
        return tables.KMAX[(self.fft_4k, self.extended)]

    @property
    def fft_size(self):
        return 4096 if self.fft_4k else 2048

    def mode_register(self):
        return (self.fft_4k | self.extended << 1 | self.pattern << 2
                | self.constellation << 5 | self.rotated << 7)

    def frame_register(self):
        return (self.frame_length & 0xFFF) | self.closing << 12

    def symbol_type(self, frame_symbol):
        if frame_symbol < tables.P2_SYMBOLS[self.fft_4k]:
            return SYMBOL_P2
        if self.closing and frame_symbol == self.frame_length - 1:
            return SYMBOL_CLOSING
        return SYMBOL_DATA

    def pilot_amplitude(self, frame_symbol):
        dx, dy, boost = tables.PATTERNS[self.pattern]
        kind = self.symbol_type(frame_symbol)
        kmax = self.kmax
        carriers = np.arange(kmax + 1)
        if kind == SYMBOL_P2:
            pilots = carriers % 3 == 0
            amplitude = tables.BOOST_AMPLITUDE["P2"]
        elif kind == SYMBOL_CLOSING:
            pilots = carriers % dx == 0
            amplitude = tables.BOOST_AMPLITUDE[boost]
        else:
            pilots = carriers % (dx * dy) == dx * (frame_symbol % dy)
            pilots[0] = pilots[kmax] = True
            amplitude = tables.BOOST_AMPLITUDE[boost]
        return pilots, amplitude

    def cells(self, frame_symbol, pn_chip, rng):
        """Transmitted cells x(k), reference pilot mask and continual pilot mask."""
        kmax = self.kmax
        pilots, amplitude = self.pilot_amplitude(frame_symbol)
        signs = 1 - 2 * (np.array(tables.REFERENCE[: kmax + 1]) ^ pn_chip)
        continual = np.zeros(kmax + 1, dtype=bool)
        if self.symbol_type(frame_symbol) != SYMBOL_P2:
            continual[continual_pilots(kmax)] = True
        continual &= ~pilots
        data = ~(pilots | continual)

        coordinates = np.array(tables.axis_coordinates(self.constellation))
        count = int(data.sum())
        points = (rng.choice(coordinates, count) + 1j * rng.choice(coordinates, count))
        if self.rotated:
            points = points * np.exp(1j * math.radians(tables.ROTATION_DEGREES[self.constellation]))
            points = points.real + 1j * np.roll(points.imag, 1)

        x = np.zeros(kmax + 1, dtype=complex)
        x[data] = points
        x[pilots] = amplitude * signs[pilots]
        _, _, boost = tables.PATTERNS[self.pattern]
        x[continual] = tables.BOOST_AMPLITUDE[boost] * signs[continual]
        return x, pilots, continual


class Channel:
    """Multipath channel with per-path Doppler by a sum of sinusoids.

    paths holds (delay, power, doppler) with the delay in units of Tu and the
    Doppler in cycles per OFDM symbol period. Power and Doppler may be functions
    of the symbol time. The delays are taken from their power-weighted centre,
    as a receiver places its FFT window, or as given with centred False.
    """

    SINUSOIDS = 8

    def __init__(self, paths, seed, snr_db=None, guard=0.25, centred=True):
        self.rng = np.random.default_rng(seed)
        self.guard = guard
        self.centred = centred
        self.path_delays = np.array([d for d, _, _ in paths], dtype=float)
        self.path_power = [p if callable(p) else (lambda t, p=p: p) for _, p, _ in paths]
        self.doppler = [d if callable(d) else (lambda t, d=d: d) for _, _, d in paths]
        count = len(paths)
        self.angles = self.rng.uniform(0, 2 * math.pi, (count, self.SINUSOIDS))
        self.phases = self.rng.uniform(0, 2 * math.pi, (count, self.SINUSOIDS))
        self.time = 0.0
        self.noise = None if snr_db is None else 10 ** (-snr_db / 10)

    def advance(self, step):
        for path, doppler in enumerate(self.doppler):
            nu = doppler(self.time + step / 2)
            self.phases[path] += 2 * math.pi * nu * step * np.cos(self.angles[path])
        self.time += step

    def power(self):
        power = np.array([function(self.time) for function in self.path_power], dtype=float)
        return power / power.sum()

    def gains(self):
        sums = np.exp(1j * self.phases).sum(axis=1)
        return np.sqrt(self.power() / self.SINUSOIDS) * sums

    def response(self, kmax):
        power = self.power()
        delays = self.path_delays - (power * self.path_delays).sum() if self.centred else self.path_delays
        carriers = np.arange(kmax + 1)
        gains = self.gains()
        return (gains[:, None] * np.exp(-2j * math.pi * np.outer(delays, carriers))).sum(axis=0)

    def frame_gap(self, fft_size):
        return P1_SAMPLES / (fft_size * (1 + self.guard))


def quantize(values):
    scaled = np.round(np.asarray(values) * UNIT)
    real = np.clip(scaled.real, -FULL_SCALE - 1, FULL_SCALE).astype(int)
    imaginary = np.clip(scaled.imag, -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return real, imaginary


class Transmission:
    """A stream of symbols through one channel, written as input words."""

    def __init__(self, channel, seed, pn_seed=None):
        self.channel = channel
        self.rng = np.random.default_rng(seed)
        self.pn_rng = np.random.default_rng(seed + 1 if pn_seed is None else pn_seed)
        self.started = False
        self.frame_symbol = 0
        self.last_response = None
        self.last_cells = None
        self.last_data = None

    def symbol(self, waveform, frame_start=False, pn_chip=None, scale=1.0):
        if self.started:
            step = 1.0
            if frame_start:
                step += self.channel.frame_gap(waveform.fft_size)
            self.channel.advance(step)
        self.started = True
        if frame_start:
            self.frame_symbol = 0
        else:
            self.frame_symbol += 1
            if self.frame_symbol == waveform.frame_length:
                self.frame_symbol = 0
        if pn_chip is None:
            pn_chip = int(self.pn_rng.integers(0, 2))

        kmax = waveform.kmax
        x, pilots, continual = waveform.cells(self.frame_symbol, pn_chip, self.rng)
        response = self.channel.response(kmax) * scale
        y = x * response
        if self.channel.noise is not None:
            sigma = math.sqrt(self.channel.noise / 2) * scale
            y = y + sigma * (self.rng.standard_normal(kmax + 1) + 1j * self.rng.standard_normal(kmax + 1))
        real, imaginary = quantize(y)
        self.last_response = response
        self.last_cells = x
        self.last_data = ~(pilots | continual)

        words = []
        for k in range(kmax + 1):
            flags = 0
            if k == 0:
                flags |= 0x01
                if frame_start:
                    flags |= 0x04
                if pn_chip:
                    flags |= 0x20
            if k == kmax:
                flags |= 0x02
            if continual[k]:
                flags |= 0x08
            data = ((int(imaginary[k]) & 0xFFF) << 12) | (int(real[k]) & 0xFFF)
            words.append((flags, k, data))
        return words
