from model import tables

FLAG_SYMBOL_START = 0x01
FLAG_SYMBOL_END = 0x02
FLAG_FRAME_START = 0x04
FLAG_CONTINUAL = 0x08
FLAG_CONFIG = 0x10
FLAG_PN = 0x20

OUT_PILOT = 0x08
OUT_STATUS = 0x10
OUT_DECIDED = 0x20

STATUS_READ = 0
STATUS_SYMBOL = 1
STATUS_LOSS = 2

LOSS_INPUT_RESET = 1
LOSS_ORDER = 2

SYMBOL_DATA = 0
SYMBOL_P2 = 1
SYMBOL_CLOSING = 2

ONE = 1 << 14

# working registers: address, name, defined bits, reset value
WORKING_REGISTERS = (
    (0x000, "MODE", 0x00FF, 0x0001),
    (0x001, "FRAME", 0x1FFF, 0x0040),
    (0x002, "ACQUISITION", 0x000F, 0x0002),
    (0x003, "CSI_FLOOR", 0x00FF, 0x0008),
    (0x004, "MIN_TERMS", 0x0FFF, 0x0020),
    (0x005, "DEFAULT_CLASS", 0x01FF, 0x0000),
)
REGISTER_MASK = {address: mask for address, _, mask, _ in WORKING_REGISTERS}
REGISTER_RESET = {address: value for address, _, _, value in WORKING_REGISTERS}

# release 1.2 adds DEFAULT_CLASS bit 8 (FIXED), release 1.5 the status register LOSS_COUNT
RELEASES = ("1.1", "1.2", "1.5")
RELEASE_1_1_MASK = dict(REGISTER_MASK)
RELEASE_1_1_MASK[0x005] = 0x00FF
LOSS_COUNT = 0x00F
LOSS_COUNT_LIMIT = 255

FRAME_COEFFICIENT_RESET = (0x4000, 0x0000, 0x4000, 0x0000)

# cubic interpolation weights between lattice points, by twelfths of the spacing
LATTICE_WEIGHTS = (
    None,
    (-6, 244, 22, -4),
    (-11, 228, 46, -7),
    (-14, 210, 70, -10),
    (-16, 190, 95, -13),
    (-16, 167, 120, -15),
    (-16, 144, 144, -16),
    (-15, 120, 167, -16),
    (-13, 95, 190, -16),
    (-10, 70, 210, -14),
    (-7, 46, 228, -11),
    (-4, 22, 244, -6),
)
# PP1: lattice points at g - 2, g - 1, g + 1 and g + 2
LATTICE_WEIGHTS_PP1 = (-43, 171, 171, -43)
TAP_BASE = 0x400
TAP_END = 0x600


def round_off(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_complex(real, imaginary, width):
    mask = (1 << width) - 1
    return ((imaginary & mask) << width) | (real & mask)


class Mode:
    def __init__(self, registers):
        mode = registers[0x000]
        self.fft_4k = mode & 1
        self.extended = (mode >> 1) & 1
        self.pattern = (mode >> 2) & 7
        self.constellation = (mode >> 5) & 3
        self.rotated = (mode >> 7) & 1
        frame = registers[0x001]
        self.frame_length = frame & 0xFFF
        self.closing = (frame >> 12) & 1
        self.acquisition = registers[0x002] & 0xF
        self.csi_floor = registers[0x003] & 0xFF
        self.min_terms = registers[0x004] & 0xFFF
        self.default_doppler = registers[0x005] & 0xF
        self.default_delay = (registers[0x005] >> 4) & 0xF
        self.fixed = (registers[0x005] >> 8) & 1
        self.kmax = tables.KMAX[(self.fft_4k, self.extended)]
        self.last_point = self.kmax // 2
        self.p2_symbols = tables.P2_SYMBOLS[self.fft_4k]
        self.dx, self.dy, self.boost = tables.PATTERNS[self.pattern]

    def lattice_point(self, g):
        if self.dx == 3:
            return g % 3 != 2
        return g % (self.dx // 2) == 0

    def restart_key(self):
        return (self.fft_4k, self.extended, self.pattern)


class EgretModel:
    average_shift = 4

    def __init__(self, taps=12, trace=None, release="1.2"):
        if taps not in (12, 14, 16):
            raise ValueError("TAPS must be 12, 14 or 16")
        if release not in RELEASES:
            raise ValueError("release must be 1.1, 1.2 or 1.5")
        self.taps = taps
        self.release = release
        self.register_mask = RELEASE_1_1_MASK if release == "1.1" else REGISTER_MASK
        self.has_loss_count = release == "1.5"
        self.trace = trace
        self.coefficient_memory = [0] * 256
        self.tap_holding = 0
        self.grid_previous = [(0, 0)] * 1729
        self.grid_older = [(0, 0)] * 1729
        self.symbols = 0
        self.decided_cells = 0
        self._reset_core()

    # resets

    def _reset_core(self):
        self.written = dict(REGISTER_RESET)
        self.active = dict(REGISTER_RESET)
        self.frame_coefficients = list(FRAME_COEFFICIENT_RESET)
        self.time_a1 = [0x4000] * 16
        self.time_a2 = [0x0000] * 16
        self.time_b = [0x2000] * 16
        self.thresholds = [[0] * 15 for _ in range(3)]
        self.state = "dropping"
        self.mode = Mode(self.active)
        self.previous_index = 0
        self.frame_symbol = 0
        self.acquisition_count = 0
        self.doppler_used = self.delay_used = 0
        self.doppler_next = self.delay_next = 0
        self.doppler_selected = self.delay_selected = 0
        self.taps_in_use = [[0] * 16, [0] * 16]
        self.taps_next = [[0] * 16, [0] * 16]
        self.time_in_use = (0x4000, 0, 0x2000) + FRAME_COEFFICIENT_RESET
        self.time_next = self.time_in_use
        self.sample_store = [None] * 289
        self.loss_count = 0
        self._clear_estimator()

    def core_reset(self):
        self._reset_core()
        return []

    def input_reset(self):
        outputs = []
        if self.state != "dropping":
            outputs.append(self._loss_report(0, LOSS_INPUT_RESET))
        self.state = "dropping"
        return outputs

    def both_reset(self):
        return self.core_reset()

    # input words

    def feed(self, flags, index, data):
        if flags & FLAG_CONFIG:
            return self._configuration(index, data)
        return self._cell(flags, index, data)

    def run(self, words):
        outputs = []
        for number, (flags, index, data) in enumerate(words):
            for word in self.feed(flags, index, data):
                outputs.append(word + (number,))
        return outputs

    @staticmethod
    def _status(kind, index, data):
        return (OUT_STATUS | kind, index & 0xFFF, 0, data & 0xFFFFFF)

    # configuration

    def _configuration(self, index, data):
        address = index & 0x7FF
        if index & 0x800:
            return [self._status(STATUS_READ, index, self.read_register(address))]
        self.write_register(address, data & 0xFFFF)
        return []

    def write_register(self, address, value):
        if address == LOSS_COUNT and self.has_loss_count:
            self.loss_count = 0
        elif address in self.register_mask:
            self.written[address] = value & self.register_mask[address]
        elif 0x006 <= address <= 0x009:
            self.frame_coefficients[address - 0x006] = value
        elif 0x010 <= address <= 0x01F:
            self.time_a1[address - 0x010] = value
        elif 0x020 <= address <= 0x02F:
            self.time_a2[address - 0x020] = value
        elif 0x030 <= address <= 0x03F:
            self.time_b[address - 0x030] = value
        elif 0x040 <= address <= 0x06F and (address & 0xF) != 0xF:
            self.thresholds[(address >> 4) - 4][address & 0xF] = value
        elif TAP_BASE <= address < TAP_END:
            tap = address - TAP_BASE
            if tap & 1:
                self.coefficient_memory[tap >> 1] = (value << 16) | self.tap_holding
            else:
                self.tap_holding = value

    def read_register(self, address):
        if address == LOSS_COUNT and self.has_loss_count:
            return self.loss_count
        if address in self.register_mask:
            return self.written[address]
        if 0x006 <= address <= 0x009:
            return self.frame_coefficients[address - 0x006]
        if 0x010 <= address <= 0x01F:
            return self.time_a1[address - 0x010]
        if 0x020 <= address <= 0x02F:
            return self.time_a2[address - 0x020]
        if 0x030 <= address <= 0x03F:
            return self.time_b[address - 0x030]
        if 0x040 <= address <= 0x06F and (address & 0xF) != 0xF:
            return self.thresholds[(address >> 4) - 4][address & 0xF]
        if TAP_BASE <= address < TAP_END:
            tap = address - TAP_BASE
            return (self.coefficient_memory[tap >> 1] >> (16 * (tap & 1))) & 0xFFFF
        return 0

    def _time_coefficients(self, doppler_class):
        return (
            self.time_a1[doppler_class],
            self.time_a2[doppler_class],
            self.time_b[doppler_class],
        ) + tuple(self.frame_coefficients)

    def _load_word(self, taps, delay_class, word):
        value = self.coefficient_memory[16 * delay_class + word]
        phase, pair = divmod(word, 8)
        taps[phase][2 * pair] = signed(value, 16)
        taps[phase][2 * pair + 1] = signed(value >> 16, 16)

    # order check

    def _cell(self, flags, index, data):
        start = flags & FLAG_SYMBOL_START
        end = flags & FLAG_SYMBOL_END
        if self.state == "dropping":
            if not (start and flags & FLAG_FRAME_START and index == 0 and not end):
                return []
            return self._symbol_start(flags, index, data, restart=True)
        if self.state == "closed":
            if start and index == 0 and not end:
                return self._symbol_start(flags, index, data, restart=False)
            return self._lose(index)
        in_order = (
            not start
            and index == self.previous_index + 1
            and bool(end) == (index == self.mode.kmax)
        )
        if not in_order:
            return self._lose(index)
        return self._process(flags, index, data)

    def _lose(self, index):
        self.state = "dropping"
        return [self._loss_report(index, LOSS_ORDER)]

    # loss report, counted
    def _loss_report(self, index, cause):
        self.loss_count = min(LOSS_COUNT_LIMIT, self.loss_count + 1)
        return self._status(STATUS_LOSS, index, cause)

    # symbol start

    def _symbol_start(self, flags, index, data, restart):
        previous_key = self.mode.restart_key()
        self.active = dict(self.written)
        self.mode = Mode(self.active)
        mode = self.mode
        if mode.restart_key() != previous_key:
            restart = True

        if flags & FLAG_FRAME_START:
            self.frame_symbol = 0
        else:
            self.frame_symbol = (self.frame_symbol + 1) & 0xFFF
            if self.frame_symbol == mode.frame_length:
                self.frame_symbol = 0
        self.pn_chip = 1 if flags & FLAG_PN else 0
        symbol = self.frame_symbol
        if symbol < mode.p2_symbols:
            self.symbol_type = SYMBOL_P2
        elif mode.closing and symbol == mode.frame_length - 1:
            self.symbol_type = SYMBOL_CLOSING
        else:
            self.symbol_type = SYMBOL_DATA

        self.restarted = restart
        if restart:
            self.acquisition_count = 0
            self.doppler_used = self.doppler_next = self.doppler_selected = mode.default_doppler
            self.delay_used = self.delay_next = self.delay_selected = mode.default_delay
            self._clear_estimator()
            self.taps_in_use = [[0] * 16, [0] * 16]
            for word in range(16):
                self._load_word(self.taps_in_use, self.delay_used, word)
            self.time_in_use = self._time_coefficients(self.doppler_used)
        else:
            self.doppler_used, self.delay_used = self.doppler_next, self.delay_next
            self.taps_in_use = self.taps_next
            self.time_in_use = self.time_next
        self.taps_next = [[0] * 16, [0] * 16]

        n = self.acquisition_count
        self.decisions = (
            self.symbol_type != SYMBOL_P2
            and n >= mode.dy + mode.acquisition
            and mode.constellation in (tables.QPSK, tables.QAM16)
        )
        self.pilots_only = self.symbol_type != SYMBOL_P2 and not self.decisions
        self.levels = tables.SLICER_LEVELS.get((mode.constellation, mode.rotated))

        a1, a2, b, frame_a1_0, frame_a2_0, frame_a1_1, frame_a2_1 = self.time_in_use
        if n == 0:
            a1, a2, b = None, None, ONE
        elif n == 1:
            a1, a2 = ONE, 0
        elif symbol == 0:
            a1, a2, b = frame_a1_0, frame_a2_0, ONE
        elif symbol == 1:
            a1, a2 = frame_a1_1, frame_a2_1
        self.blend = signed(b, 16)
        if a1 is None:
            self.prediction = None
        else:
            a1, a2 = signed(a1, 16), signed(a2, 16)
            self.prediction = [
                (
                    saturate(round_off(a1 * g1[0] + a2 * g2[0], 14), 16),
                    saturate(round_off(a1 * g1[1] + a2 * g2[1], 14), 16),
                )
                for g1, g2 in zip(self.grid_previous[: mode.last_point + 1], self.grid_older)
            ]
            # lattice points of a pilots-only symbol keep their last grid value, since a
            # class predictor run open loop between pilots grows
            if self.pilots_only:
                for g in range(mode.last_point + 1):
                    if mode.lattice_point(g):
                        self.prediction[g] = self.grid_previous[g]

        self.observation_even = [None] * (mode.last_point + 1)
        self.observation = [None] * (mode.last_point + 1)
        self.grid_current = [(0, 0)] * 1729
        self.store_next = [None] * 289
        self.recent_samples = {}
        self.state = "open"
        self.previous_index = -1
        return self._process(flags, index, data)

    # one cell

    def _window(self, carrier):
        point = carrier >> 1
        half = self.taps // 2
        first = point - half + 1
        values = []
        for i in range(self.taps):
            g = first + i
            if g < 0 or g > self.mode.last_point:
                values.append(None)
            elif g < point:
                if g == point - 1 and not carrier & 1:
                    values.append(self.observation_even[g])
                else:
                    values.append(self.observation[g])
            elif self.prediction is not None:
                values.append(self.prediction[g])
            else:
                values.append(None)
        valid = [i for i, value in enumerate(values) if value is not None]
        if not valid:
            return (0, 0), values
        low, high = valid[0], valid[-1]
        for i in range(low):
            values[i] = values[low]
        for i in range(high + 1, self.taps):
            values[i] = values[high]
        weights = self.taps_in_use[carrier & 1]
        sum_i = sum(w * v[0] for w, v in zip(weights, values))
        sum_q = sum(w * v[1] for w, v in zip(weights, values))
        return (saturate(round_off(sum_i, 14), 16), saturate(round_off(sum_q, 14), 16)), values

    def _is_reference_pilot(self, k):
        mode = self.mode
        if self.symbol_type == SYMBOL_P2:
            return k % 3 == 0
        if self.symbol_type == SYMBOL_CLOSING:
            return k % mode.dx == 0
        if k == 0 or k == mode.kmax:
            return True
        return k % (mode.dx * mode.dy) == mode.dx * (self.frame_symbol % mode.dy)

    def _slice_axis(self, value, es):
        levels = self.levels[0]
        products = [(level * es) >> 12 for level in levels]
        magnitude = abs(value)
        index = sum(
            1 for j in range(len(levels) - 1) if 2 * magnitude >= products[j] + products[j + 1]
        )
        distance = abs(magnitude - products[index])
        sign = -1 if value < 0 else 1
        return index, sign, distance

    def _process(self, flags, index, data):
        mode = self.mode
        c = index
        self.previous_index = c
        y_i = signed(data, 12)
        y_q = signed(data >> 12, 12)

        estimate, window_values = self._window(c)
        h_i, h_q = estimate
        self.last_estimate = estimate

        # equalizer
        z_i = y_i * h_i + y_q * h_q
        z_q = y_q * h_i - y_i * h_q
        out_i = saturate(round_off(z_i, 12), 12)
        out_q = saturate(round_off(z_q, 12), 12)
        e = h_i * h_i + h_q * h_q
        csi = min(255, round_off(e, 18))

        # sample and weight
        reference = self._is_reference_pilot(c)
        continual = bool(flags & FLAG_CONTINUAL) and not reference
        sample = None
        weight = 0
        decided = False
        slicer = None
        if reference:
            sign = 1 - 2 * (tables.REFERENCE[c] ^ self.pn_chip)
            gain = tables.PILOT_GAIN["P2" if self.symbol_type == SYMBOL_P2 else mode.boost]
            sample = (
                saturate(round_off(sign * y_i * gain, 8), 16),
                saturate(round_off(sign * y_q * gain, 8), 16),
            )
            weight = 256
        elif not continual and self.decisions:
            zs_i, zs_q = z_i >> 11, z_q >> 11
            es = min(65535, e >> 15)
            index_i, sign_i, distance_i = self._slice_axis(zs_i, es)
            index_q, sign_q, distance_q = self._slice_axis(zs_q, es)
            total = distance_i + distance_q
            limit = (self.levels[1] * es) >> 12
            if 4 * total < limit:
                candidate = 128
            elif 2 * total < limit:
                candidate = 64
            elif total < limit:
                candidate = 32
            else:
                candidate = 0
            level_i = self.levels[0][index_i]
            level_q = self.levels[0][index_q]
            power = level_i * level_i + level_q * level_q
            slicer = (zs_i, zs_q, es, index_i, index_q, distance_i, distance_q, candidate)
            if csi >= mode.csi_floor and power >= tables.SAMPLE_POWER_FLOOR and candidate > 0:
                x_i, x_q = sign_i * level_i, sign_q * level_q
                u_i = y_i * x_i + y_q * x_q
                u_q = y_q * x_i - y_i * x_q
                u16_i = saturate(round_off(u_i, 9), 16)
                u16_q = saturate(round_off(u_q, 9), 16)
                r = tables.reciprocal(power)
                sample = (
                    saturate(round_off(u16_i * r, 12), 16),
                    saturate(round_off(u16_q * r, 12), 16),
                )
                weight = candidate
                decided = True
                self.decided_cells += 1

        # observation
        point = c >> 1
        if c & 1:
            base = self.observation_even[point]
        elif self._held(point):
            base = self.prediction[point]
        else:
            base = estimate
        if sample is not None:
            against = self._innovation_reference(c, estimate)
            observation = (
                saturate(base[0] + round_off(weight * (sample[0] - against[0]), 8), 16),
                saturate(base[1] + round_off(weight * (sample[1] - against[1]), 8), 16),
            )
        else:
            observation = base
        if not c & 1:
            self.observation_even[point] = observation
        self.observation[point] = observation

        # grid write-back
        if c & 1 or c == mode.kmax:
            if self.prediction is None or self.blend == ONE or self._lattice_pilot(point):
                grid = observation
            else:
                p = self.prediction[point]
                grid = (
                    saturate(p[0] + round_off(self.blend * (observation[0] - p[0]), 14), 16),
                    saturate(p[1] + round_off(self.blend * (observation[1] - p[1]), 14), 16),
                )
            self.grid_current[point] = grid

        self._estimate(c, sample)
        self._load_coefficients(c)

        if self.trace is not None:
            self._trace_cell(c, estimate, z_i, z_q, e, slicer, weight, sample, observation, window_values)

        out_flags = flags & (FLAG_SYMBOL_START | FLAG_SYMBOL_END | FLAG_FRAME_START)
        if reference or continual:
            out_flags |= OUT_PILOT
        if decided:
            out_flags |= OUT_DECIDED
        outputs = [(out_flags, c, csi, pack_complex(out_i, out_q, 12))]
        if flags & FLAG_SYMBOL_END:
            outputs.append(self._symbol_end())
        return outputs

    def _innovation_reference(self, c, estimate):
        return estimate

    # pilots-only operation

    def _held(self, point):
        mode = self.mode
        if not self.pilots_only or self.prediction is None or not mode.lattice_point(point):
            return False
        if self._is_reference_pilot(2 * point):
            return False
        return not (2 * point + 1 <= mode.kmax and self._is_reference_pilot(2 * point + 1))

    # a lattice point's pilot replaces its value, since the value was only held
    def _lattice_pilot(self, point):
        mode = self.mode
        if not self.pilots_only or not mode.lattice_point(point):
            return False
        return self._is_reference_pilot(2 * point) or (
            2 * point + 1 <= mode.kmax and self._is_reference_pilot(2 * point + 1)
        )

    def _interpolate_grid(self):
        mode = self.mode
        lattice = [g for g in range(mode.last_point + 1) if mode.lattice_point(g)]
        for j in range(1, len(lattice)):
            low, high = lattice[j - 1], lattice[j]
            if high - low < 2:
                continue
            below = lattice[max(j - 2, 0)]
            above = lattice[min(j + 1, len(lattice) - 1)]
            points = (below, low, high, above)
            for g in range(low + 1, high):
                if mode.dx == 3:
                    weights = LATTICE_WEIGHTS_PP1
                else:
                    weights = LATTICE_WEIGHTS[(g - low) * 24 // mode.dx]
                self.grid_current[g] = tuple(
                    saturate(round_off(sum(w * self.observation[q][axis] for w, q in zip(weights, points)), 8), 16)
                    for axis in (0, 1)
                )

    # coefficient load for the next symbol

    def _following_classes(self):
        if self.mode.fixed:
            return self.mode.default_doppler, self.mode.default_delay
        return self.doppler_selected, self.delay_selected

    def _load_coefficients(self, c):
        if 16 <= c <= 31:
            doppler_class, delay_class = self._following_classes()
            self._load_word(self.taps_next, delay_class, c - 16)
            if c == 16:
                self.time_next = self._time_coefficients(doppler_class)

    # estimator

    def _clear_estimator(self, averages=True):
        self.sums = {"time": [0, 0, 0], "carrier": [0, 0, 0]}
        if averages:
            self.time_average = [0, 0]

    def _estimate(self, k, sample):
        scaled = None if sample is None else (sample[0] >> 4, sample[1] >> 4)
        if k % 12 == 0:
            old = self.sample_store[k // 12]
            self.store_next[k // 12] = scaled
            if (
                scaled is not None
                and old is not None
                and self.acquisition_count >= 1
                and self.frame_symbol != 0
            ):
                self._accumulate("time", scaled, old)
        if self.decisions:
            lag = 2
        elif self.symbol_type == SYMBOL_P2:
            lag = 3
        else:
            lag = None
        if lag is not None and scaled is not None:
            other = self.recent_samples.get(k - lag)
            if other is not None:
                self._accumulate("carrier", scaled, other)
            self.recent_samples[k] = scaled
            self.recent_samples.pop(k - 3, None)

    def _accumulate(self, name, first, second):
        sums = self.sums[name]
        sums[0] += first[0] * second[0] + first[1] * second[1]
        sums[1] += (first[0] ** 2 + first[1] ** 2 + second[0] ** 2 + second[1] ** 2) >> 1
        sums[2] += 1

    def _select(self, correlation, energy, thresholds):
        shift = 0
        while energy >> shift >= 1 << 15:
            shift += 1
        correlation >>= shift
        energy >>= shift
        return sum(1 for t in thresholds if correlation * (1 << 15) < t * energy)

    def _symbol_end(self):
        mode = self.mode
        doppler_next, delay_next = self._following_classes()

        # symbol-lag averages, S = S - (S >> K) + R
        correlation, energy, count = self.sums["time"]
        if count >= mode.min_terms:
            average = self.time_average
            average[0] += correlation - (average[0] >> self.average_shift)
            average[1] += energy - (average[1] >> self.average_shift)
            self.doppler_selected = self._select(average[0], average[1], self.thresholds[0])

        correlation, energy, count = self.sums["carrier"]
        if count >= mode.min_terms:
            if self.decisions:
                self.delay_selected = self._select(correlation, energy, self.thresholds[1])
            elif self.symbol_type == SYMBOL_P2:
                self.delay_selected = self._select(correlation, energy, self.thresholds[2])

        # fixed classes replace the selection, while the average keeps running
        if mode.fixed:
            self.doppler_selected, self.delay_selected = mode.default_doppler, mode.default_delay
        self._clear_estimator(averages=False)
        report = (
            self.doppler_used
            | self.delay_used << 4
            | doppler_next << 8
            | delay_next << 12
            | (1 << 16 if self.acquisition_count < mode.dy + mode.acquisition else 0)
            | self.symbol_type << 17
        )
        self.doppler_next, self.delay_next = doppler_next, delay_next
        self.sample_store = self.store_next
        if self.pilots_only:
            self._interpolate_grid()
        self.grid_older = self.grid_previous
        self.grid_previous = self.grid_current
        self.acquisition_count = min(255, self.acquisition_count + 1)
        self.symbols += 1
        self.state = "closed"
        return self._status(STATUS_SYMBOL, mode.kmax, report)

    # trace

    def _trace_cell(self, c, estimate, z_i, z_q, e, slicer, weight, sample, observation, values):
        fields = [
            f"c={c}",
            f"H={estimate[0]},{estimate[1]}",
            f"z={z_i},{z_q}",
            f"e={e}",
        ]
        if slicer is not None:
            zs_i, zs_q, es, index_i, index_q, distance_i, distance_q, candidate = slicer
            fields += [
                f"zs={zs_i},{zs_q}",
                f"es={es}",
                f"k={index_i},{index_q}",
                f"d={distance_i},{distance_q}",
            ]
        fields.append(f"wt={weight}")
        fields.append("h=-" if sample is None else f"h={sample[0]},{sample[1]}")
        fields.append(f"O={observation[0]},{observation[1]}")
        fields.append(
            "V=" + " ".join("-" if v is None else f"{v[0]},{v[1]}" for v in values)
        )
        self.trace.write(" ".join(fields) + "\n")
