import math
import os
import sys
from fractions import Fraction

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import egret_model, generate, tables  # noqa: E402
from model.channel import Channel, Transmission, Waveform  # noqa: E402
from model.coefficients import ClassTables, quantize, unsigned  # noqa: E402
from model.egret_model import EgretModel, round_off, saturate  # noqa: E402

CONFIG = 0x10


def configure(model, writes):
    for address, value in writes:
        assert model.feed(CONFIG, address, value) == []


def read(model, address):
    (answer,) = model.feed(CONFIG, 0x800 | address, 0)
    return answer


def shift_register_sequence(length):
    register = [1] * 11
    bits = []
    for _ in range(length):
        bits.append(register[0])
        register = register[1:] + [register[0] ^ register[2]]
    return bits


# rounding and saturation


def test_round_and_saturate():
    assert round_off(5, 1) == 3
    assert round_off(-5, 1) == -2
    assert round_off(-3, 1) == -1
    assert round_off(6143, 12) == 1
    assert round_off(6144, 12) == 2
    assert round_off(-6144, 12) == -1
    assert round_off(-6145, 12) == -2
    assert saturate(2048, 12) == 2047
    assert saturate(-2049, 12) == -2048
    assert saturate(-32768, 16) == -32768


# constants


def test_reference_sequence():
    assert tables.REFERENCE[:11] == [1] * 11
    assert "".join(map(str, tables.REFERENCE[:32])) == "11111111111000000000110000000111"
    assert tables.REFERENCE == shift_register_sequence(len(tables.REFERENCE))


def test_kmax():
    assert tables.KMAX == {(0, 0): 1704, (0, 1): 1728, (1, 0): 3408, (1, 1): 3456}
    for fft_4k in (0, 1):
        for extended in (0, 1):
            model = EgretModel()
            model.feed(CONFIG, 0x000, fft_4k | extended << 1)
            model.feed(0x05, 0, 0)
            assert model.mode.kmax == tables.KMAX[(fft_4k, extended)]
            assert model.mode.kmax % 12 == 0


def test_levels_and_reciprocals():
    tables.check_tables()
    assert tables.SLICER_LEVELS[(tables.QAM16, 1)][0] == (117, 866, 1614, 2363, 2597, 3346, 4094, 4843)
    assert tables.reciprocal(2 * 2896 * 2896) == 8194
    assert tables.reciprocal(1 << 21) == 65535
    rows = tables.reciprocal_table()
    rotated_16qam = [row for row in rows if row[0] == tables.QAM16 and row[1] == 1]
    assert len(rotated_16qam) == 60
    assert len(rows) == 69
    assert len(tables.distinct_reciprocals()) == 40
    for *_, power, value in rows:
        assert power >= 1 << 21
        assert value == min(65535, round(2**37 / power))
    assert tables.PILOT_GAIN == {"4/3": 3072, "7/4": 2341, "7/3": 1755, "P2": 3678}


# pilot positions


def model_pilots(model):
    return [model._is_reference_pilot(k) for k in range(model.mode.kmax + 1)]


@pytest.mark.parametrize("pattern", range(8))
def test_pilot_positions(pattern):
    dx, dy, _ = tables.PATTERNS[pattern]
    waveform = Waveform(fft_4k=0, pattern=pattern, frame_length=12, closing=1)
    model = EgretModel()
    model.feed(CONFIG, 0x000, waveform.mode_register())
    model.feed(CONFIG, 0x001, waveform.frame_register())
    model.feed(0x05, 0, 0)
    for symbol in range(12):
        if symbol:
            model.state = "closed"
            model.feed(0x01, 0, 0)
        assert model.frame_symbol == symbol
        expected, _ = waveform.pilot_amplitude(symbol)
        assert model_pilots(model) == list(expected)
        assert model.symbol_type == (
            egret_model.SYMBOL_P2 if symbol < 8
            else egret_model.SYMBOL_CLOSING if symbol == 11 else egret_model.SYMBOL_DATA
        )
    model.state = "closed"
    model.feed(0x01, 0, 0)
    assert model.frame_symbol == 0


def test_pilot_positions_literal():
    model = EgretModel()
    model.feed(CONFIG, 0x000, 0)
    model.feed(CONFIG, 0x001, 0x100C)
    model.feed(0x05, 0, 0)
    model.frame_symbol = 9
    model.symbol_type = egret_model.SYMBOL_DATA
    pilots = [k for k, pilot in enumerate(model_pilots(model)) if pilot]
    assert pilots[:4] == [0, 3, 15, 27]
    assert pilots[-2:] == [1695, 1704]
    model.symbol_type = egret_model.SYMBOL_CLOSING
    assert [k for k, pilot in enumerate(model_pilots(model)) if pilot][:3] == [0, 3, 6]
    model.symbol_type = egret_model.SYMBOL_P2
    assert sum(model_pilots(model)) == 569


# a flat channel with no noise, where every estimate is exact


def test_flat_channel_equalized_exactly():
    # 3060 / 4096 gives pilot samples of exactly 3060 with both the P2 and the 4/3 boost
    waveform = Waveform(fft_4k=0, pattern=0, constellation=tables.QAM64, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.0)], seed=1)
    channel.gains = lambda: np.array([3060 / 4096])
    transmission = Transmission(channel, seed=2)
    model = EgretModel()
    configure(model, ClassTables().tap_writes([0]))
    configure(model, [(0x000, waveform.mode_register())])
    for symbol in range(9):
        words = transmission.symbol(waveform, frame_start=symbol == 0)
        for flags, index, data in words:
            outputs = model.feed(flags, index, data)
            if symbol == 0 and index < 2:
                assert model.last_estimate == (0, 0)
                continue
            assert model.last_estimate == (3060, 0)
            y_i = egret_model.signed(data, 12)
            y_q = egret_model.signed(data >> 12, 12)
            out_flags, out_index, csi, out_data = outputs[0]
            assert out_index == index
            assert csi == round_off(3060 * 3060, 18)
            assert egret_model.signed(out_data, 12) == saturate(round_off(y_i * 3060, 12), 12)
            assert egret_model.signed(out_data >> 12, 12) == saturate(round_off(y_q * 3060, 12), 12)
            assert not out_flags & 0x20
    assert model.symbol_type == egret_model.SYMBOL_DATA


# pilots-only operation


def lagrange(position, nodes):
    weights = []
    for i, node in enumerate(nodes):
        weight = Fraction(1)
        for j, other in enumerate(nodes):
            if j != i:
                weight *= Fraction(position - other) / (node - other)
        weights.append(weight)
    return [math.floor(256 * w + Fraction(1, 2)) for w in weights]


def test_lattice_weights():
    for k in range(1, 12):
        weights = egret_model.LATTICE_WEIGHTS[k]
        assert list(weights) == lagrange(Fraction(k, 12), (-1, 0, 1, 2))
        assert sum(weights) == 256
    assert list(egret_model.LATTICE_WEIGHTS_PP1) == lagrange(0, (-2, -1, 1, 2))
    assert sum(egret_model.LATTICE_WEIGHTS_PP1) == 256


def test_pilots_only_grid():
    # 2K PP4 64-QAM: lattice points every 6 points, pilots in symbol l at k mod 24 = 12 (l mod 2)
    waveform = Waveform(fft_4k=0, pattern=3, constellation=tables.QAM64, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.01), (0.02, 0.5, 0.01)], seed=5, snr_db=30)
    transmission = Transmission(channel, seed=6)
    model = EgretModel()
    configure(model, ClassTables().register_writes([0x3]))
    configure(model, [(0x000, waveform.mode_register()), (0x005, 0x31)])
    checked = 0
    for symbol in range(11):
        prediction = None
        before = list(model.grid_previous)
        for flags, index, data in transmission.symbol(waveform, frame_start=symbol == 0):
            model.feed(flags, index, data)
            if index == 0:
                prediction = model.prediction
        if symbol < 9:
            continue
        assert model.pilots_only and prediction is not None
        grid = model.grid_previous
        observation = model.observation
        last = model.mode.last_point
        lattice = list(range(0, last + 1, 6))
        phase = 12 * (symbol % 2)
        for g in lattice:
            assert prediction[g] == before[g]
            if g not in (0, last) and (2 * g) % 24 != phase:
                assert grid[g] == prediction[g]
                checked += 1
        for j in range(1, len(lattice)):
            low, high = lattice[j - 1], lattice[j]
            points = (lattice[max(j - 2, 0)], low, high, lattice[min(j + 1, len(lattice) - 1)])
            for g in range(low + 1, high):
                weights = lagrange(Fraction(g - low, 6), (-1, 0, 1, 2))
                expected = tuple(
                    saturate(round_off(sum(w * observation[q][axis] for w, q in zip(weights, points)), 8), 16)
                    for axis in (0, 1)
                )
                assert grid[g] == expected
                checked += 1
    assert checked > 1500


def test_lattice_pilot_taken_whole():
    # 2K PP5 after a pattern change: a lattice point's pilot replaces its grid value
    first = Waveform(fft_4k=0, pattern=3, constellation=tables.QAM64, frame_length=64)
    waveform = Waveform(fft_4k=0, pattern=4, constellation=tables.QAM64, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.002), (0.02, 0.5, 0.002)], seed=7, snr_db=30)
    transmission = Transmission(channel, seed=8)
    model = EgretModel()
    configure(model, ClassTables().register_writes([0x3]))
    configure(model, [(0x000, first.mode_register()), (0x005, 0x31)])
    checked = 0
    for symbol in range(14):
        if symbol == 8:
            configure(model, [(0x000, waveform.mode_register())])
        current = first if symbol < 8 else waveform
        for flags, index, data in transmission.symbol(current, frame_start=symbol == 0):
            model.feed(flags, index, data)
        if symbol < 9:
            continue
        phase = 12 * (symbol % 4)
        for g in range(6, model.mode.last_point, 6):
            if (2 * g) % 48 == phase:
                assert model.grid_previous[g] == model.observation[g]
                checked += 1
    assert checked > 150


# configuration


def test_register_read_back():
    model = EgretModel()
    assert [read(model, address)[3] for address in range(6)] == [0x0001, 0x0040, 0x0002, 0x0008, 0x0020, 0]
    assert read(model, 0x006)[3] == 0x4000
    assert read(model, 0x01F)[3] == 0x4000
    assert read(model, 0x030)[3] == 0x2000
    masks = [0x00FF, 0x1FFF, 0x000F, 0x00FF, 0x0FFF, 0x01FF]
    for address, mask in enumerate(masks):
        model.feed(CONFIG, address, 0xFFFF)
        assert read(model, address)[3] == mask
    for address in (0x006, 0x009, 0x010, 0x02A, 0x03F, 0x040, 0x04E, 0x05E, 0x06E):
        model.feed(CONFIG, address, address ^ 0xBEEF)
        assert read(model, address)[3] == address ^ 0xBEEF
    for address in (0x00A, 0x04F, 0x05F, 0x06F, 0x070, 0x600, 0x7FF):
        model.feed(CONFIG, address, 0x1234)
        assert read(model, address)[3] == 0
    model.feed(CONFIG, 0x400 + 32 * 7 + 16 + 4, 0x1111)
    assert read(model, 0x400 + 32 * 7 + 16 + 4)[3] == 0
    model.feed(CONFIG, 0x400 + 32 * 7 + 16 + 5, 0x2222)
    assert read(model, 0x400 + 32 * 7 + 16 + 4)[3] == 0x1111
    assert read(model, 0x400 + 32 * 7 + 16 + 5)[3] == 0x2222
    assert model.coefficient_memory[16 * 7 + 8 + 2] == 0x22221111
    model.core_reset()
    assert read(model, 0x000)[3] == 0x0001
    assert read(model, 0x400 + 32 * 7 + 16 + 5)[3] == 0x2222


def test_written_copy_active_at_symbol_start():
    model = EgretModel()
    model.feed(CONFIG, 0x000, 0x0000)
    model.feed(0x05, 0, 0)
    assert model.mode.kmax == 1704
    model.feed(CONFIG, 0x000, 0x0001)
    assert read(model, 0x000)[3] == 0x0001
    assert model.mode.kmax == 1704


# status packets


def test_status_packets():
    model = EgretModel()
    answer = read(model, 0x001)
    assert answer == (0x10, 0x801, 0, 0x0040)
    model.feed(CONFIG, 0x000, 0x0000)
    model.feed(CONFIG, 0x005, 0x9A)
    outputs = []
    for k in range(1705):
        flags = (0x05 if k == 0 else 0) | (0x02 if k == 1704 else 0)
        outputs += model.feed(flags, k, 0x000100)
    assert len(outputs) == 1706
    report = outputs[-1]
    assert report[:3] == (0x11, 1704, 0)
    assert report[3] == 0xA | 0x9 << 4 | 0xA << 8 | 0x9 << 12 | 1 << 16 | 1 << 17
    assert outputs[0][0] == 0x0D
    assert outputs[1][0] == 0x00
    assert outputs[1704][0] == 0x0A


# order check and dropping


def start_symbol(model, frame_start=True):
    return model.feed(0x05 if frame_start else 0x01, 0, 0x000100)


def test_order_check_and_drop():
    model = EgretModel()
    model.feed(CONFIG, 0x000, 0x0000)
    assert model.feed(0x00, 5, 0) == []
    assert model.feed(0x01, 0, 0) == []
    assert len(start_symbol(model)) == 1
    assert len(model.feed(0x00, 1, 0)) == 1
    assert model.feed(0x00, 3, 0) == [(0x12, 3, 0, 2)]
    assert model.feed(0x00, 4, 0) == []
    assert model.feed(0x01, 0, 0) == []
    assert len(read(model, 0x000)) == 4
    assert len(start_symbol(model)) == 1
    assert model.acquisition_count == 0

    assert model.feed(0x01, 0, 0) == [(0x12, 0, 0, 2)]
    assert len(start_symbol(model)) == 1
    for k in range(1, 1704):
        assert len(model.feed(0x00, k, 0)) == 1
    assert model.feed(0x00, 1704, 0) == [(0x12, 1704, 0, 2)]

    assert len(start_symbol(model)) == 1
    for k in range(1, 1705):
        model.feed(0x02 if k == 1704 else 0, k, 0)
    assert model.feed(0x00, 1705, 0) == [(0x12, 1705, 0, 2)]

    assert len(start_symbol(model)) == 1
    assert model.input_reset() == [(0x12, 0, 0, 1)]
    assert model.input_reset() == []
    assert model.feed(0x01, 0, 0) == []
    assert len(start_symbol(model)) == 1
    assert model.core_reset() == []
    assert model.feed(0x00, 1, 0) == []


# exactness of the whole chain: the committed cases must be reproduced


@pytest.mark.parametrize("name", ["random_start", "resets"])
def test_cases_reproduced(name):
    case = getattr(generate, f"case_{name}")(12)
    with open(os.path.join(ROOT, "tests", "cases", f"{name}.vec")) as handle:
        assert case.text() == handle.read()


def test_decisions_reproduced():
    case = generate.case_frames(12)
    assert case.model.decided_cells > 1000
    with open(os.path.join(ROOT, "tests", "cases", "frames.vec")) as handle:
        assert case.text() == handle.read()


# Doppler class from the average over symbols


def end_symbol(model, time_sums):
    model.sums["time"] = list(time_sums)
    model._symbol_end()
    model.state = "closed"
    model.feed(0x01, 0, 0)


def test_doppler_average():
    model = EgretModel()
    thresholds = [32768 - 2048 * (j + 1) for j in range(15)]
    configure(model, [(0x000, 0x0000), (0x004, 4)] + [(0x040 + j, t) for j, t in enumerate(thresholds)])
    model.feed(0x05, 0, 0)
    assert model.time_average == [0, 0]

    # first counted symbol: its own ratio, 3000 / 4000 = 0.75
    end_symbol(model, (3000, 4000, 4))
    assert model.time_average == [3000, 4000]
    assert model.doppler_selected == sum(1 for t in thresholds if 3000 * 32768 < t * 4000)

    # below MIN_TERMS the average and the class stay
    selected = model.doppler_selected
    end_symbol(model, (-4000, 4000, 3))
    assert model.time_average == [3000, 4000]
    assert model.doppler_selected == selected

    # S - (S >> 4) + R, with the shift rounding towards minus infinity
    end_symbol(model, (-50000, 60000, 4))
    assert model.time_average == [3000 - 187 - 50000, 4000 - 250 + 60000]
    end_symbol(model, (0, 0, 4))
    assert model.time_average == [-47187 + 2950, 63750 - 3984]

    # normalized by the least shift that brings S_E below 2^15
    correlation, energy = -44237 >> 1, 59766 >> 1
    assert model.doppler_selected == sum(1 for t in thresholds if correlation * 32768 < t * energy)
    assert model.doppler_selected == 15

    # a restart clears the average
    configure(model, [(0x000, 0x0004)])
    model.state = "closed"
    model.feed(0x01, 0, 0)
    assert model.restarted
    assert model.time_average == [0, 0]


# fixed classes, DEFAULT_CLASS bit 8 from release 1.2


def test_default_class_bits_by_release():
    for release, mask in (("1.1", 0x00FF), ("1.2", 0x01FF)):
        model = EgretModel(release=release)
        model.feed(CONFIG, 0x005, 0xFFFF)
        assert read(model, 0x005)[3] == mask
        model.core_reset()
        assert read(model, 0x005)[3] == 0
    with pytest.raises(ValueError):
        EgretModel(release="1.3")


def report_classes(report):
    return tuple((report[3] >> shift) & 0xF for shift in (0, 4, 8, 12))


def fixed_symbols(release):
    # 2K P2 symbols whose selection gives Doppler class 7 and delay-spread class 5
    class_tables = ClassTables()
    waveform = Waveform(fft_4k=0, pattern=0, constellation=tables.QPSK, frame_length=64)
    model = EgretModel(release=release)
    configure(model, class_tables.register_writes())
    configure(model, [(0x000, waveform.mode_register()), (0x004, 16)])
    configure(model, [(0x040 + j, 0xFFFF if j < 7 else 0) for j in range(15)])
    configure(model, [(0x060 + j, 0xFFFF if j < 5 else 0) for j in range(15)])
    channel = Channel([(0.0, 1.0, 0.03), (0.05, 0.5, 0.03)], seed=9, snr_db=30)
    transmission = Transmission(channel, seed=10)
    writes = {2: 0x112, 4: 0x012}
    reports = []
    coefficients = []
    for symbol in range(8):
        for flags, index, data in transmission.symbol(waveform, frame_start=symbol == 0):
            if index == 10 and symbol in writes:
                configure(model, [(0x005, writes[symbol])])
            outputs = model.feed(flags, index, data)
            if index == 0:
                coefficients.append((model.time_in_use[:3], [list(phase) for phase in model.taps_in_use]))
        reports.append(report_classes(outputs[-1]))
    return class_tables, reports, coefficients


def test_fixed_classes_latency():
    class_tables, reports, coefficients = fixed_symbols("1.2")
    # used Doppler, used delay spread, next Doppler, next delay spread
    assert reports == [
        (0, 0, 0, 0),
        (0, 0, 0, 5),
        (0, 5, 7, 5),
        (7, 5, 2, 1),
        (2, 1, 2, 1),
        (2, 1, 2, 1),
        (2, 1, 7, 5),
        (7, 5, 7, 5),
    ]
    for symbol, (doppler, delay, _, _) in enumerate(reports):
        time, taps = coefficients[symbol]
        a1, a2, b = class_tables.time[doppler]
        assert time == tuple(unsigned(quantize(value)) for value in (a1, a2, b))
        assert [[egret_model.signed(tap, 16) for tap in phase] for phase in taps] == [
            [egret_model.signed(tap, 16) for tap in class_tables.interpolator[delay][phase]] for phase in range(2)
        ]


def test_release_1_1_selects_through_fixed():
    _, reports, _ = fixed_symbols("1.1")
    assert [report[:2] for report in reports[3:]] == [(7, 5)] * 5


@pytest.mark.parametrize("name", ["config_1_2", "fixed_ramp", "fixed_resets"])
def test_release_1_2_cases_reproduced(name):
    case = getattr(generate, f"case_{name}")(12)
    with open(os.path.join(ROOT, "tests", "cases", f"{name}.vec")) as handle:
        assert case.text() == handle.read()


def test_config_1_2_differs_in_one_read():
    old = generate.case_config(12)
    new = generate.case_config_1_2(12)
    assert [s.words for s in old.segments] == [s.words for s in new.segments]
    pairs = list(zip(old.segments[0].outputs, new.segments[0].outputs))
    assert len(old.segments[0].outputs) == len(new.segments[0].outputs)
    changed = [(a, b) for a, b in pairs if a != b]
    assert changed == [((0x10, 0x805, 0, 0x00B6, 229), (0x10, 0x805, 0, 0x01B6, 229))]


def test_fixed_cases_differ_from_release_1_1():
    case = generate.case_fixed_resets(12)
    old = case.replay("1.1")
    assert case.replay("1.2") == [segment.outputs for segment in case.segments]
    differing = [a != b for first, second in zip(case.segments, old)
                 for a, b in zip(case.reports(first.outputs), case.reports(second))]
    assert sum(differing) == 2


def test_unwritten_taps_caught():
    waveform = Waveform(fft_4k=0, pattern=0, constellation=tables.QPSK, frame_length=64)
    transmission = Transmission(Channel([(0.0, 1.0, 0.01)], seed=3, snr_db=30), seed=4)
    words = transmission.symbol(waveform, frame_start=True)
    for classes, caught in (([0], True), ([0, 3], False)):
        case = generate.Case("taps", 12, "1.2")
        for address, value in ClassTables().tap_writes(classes):
            case.write(address, value)
        case.write(0x000, waveform.mode_register())
        case.write(0x005, 0x30)
        case.cells(words)
        if caught:
            with pytest.raises(AssertionError, match=r"classes \[3\]"):
                case.check_taps()
        else:
            case.check_taps()


# LOSS_COUNT, release 1.5


def order_losses(model, count):
    outputs = []
    for _ in range(count):
        start_symbol(model)
        outputs += start_symbol(model)
    return outputs


def test_loss_count_by_release():
    for release, expected in (("1.1", 0), ("1.2", 0), ("1.5", 3)):
        model = EgretModel(release=release)
        assert order_losses(model, 3) == [(0x12, 0, 0, 2)] * 3
        assert read(model, 0x00F)[3] == expected
        model.feed(CONFIG, 0x00F, 0x1234)
        assert read(model, 0x00F)[3] == 0


def test_loss_count_saturates_and_clears():
    model = EgretModel(release="1.5")
    assert read(model, 0x00F) == (0x10, 0x80F, 0, 0)
    order_losses(model, 254)
    assert read(model, 0x00F)[3] == 254
    order_losses(model, 1)
    assert read(model, 0x00F)[3] == 255
    order_losses(model, 45)
    assert read(model, 0x00F) == (0x10, 0x80F, 0, 255)
    for value in (0x0000, 0xFFFF):
        order_losses(model, 2)
        assert model.feed(CONFIG, 0x00F, value) == []
        assert read(model, 0x00F)[3] == 0


def test_loss_count_stream_order():
    model = EgretModel(release="1.5")
    order_losses(model, 1)
    model.feed(CONFIG, 0x00F, 0)
    assert read(model, 0x00F)[3] == 0
    start_symbol(model)
    model.feed(CONFIG, 0x00F, 0)
    start_symbol(model)
    assert read(model, 0x00F)[3] == 1
    start_symbol(model)
    assert read(model, 0x00F)[3] == 1
    start_symbol(model)
    assert read(model, 0x00F)[3] == 2
    for address in generate.LOSS_COUNT_ALIASES:
        model.feed(CONFIG, address, 0xFFFF)
        assert read(model, 0x00F)[3] == 2


def test_loss_count_resets():
    model = EgretModel(release="1.5")
    order_losses(model, 4)
    assert model.input_reset() == []
    assert read(model, 0x00F)[3] == 4
    start_symbol(model)
    assert model.input_reset() == [(0x12, 0, 0, 1)]
    assert read(model, 0x00F)[3] == 5
    start_symbol(model)
    assert model.both_reset() == []
    assert read(model, 0x00F)[3] == 0
    order_losses(model, 2)
    assert model.core_reset() == []
    assert read(model, 0x00F)[3] == 0


def test_queued_words_not_carried_out():
    waveform = Waveform(fft_4k=0, pattern=0, constellation=tables.QPSK, frame_length=64)
    transmission = Transmission(Channel([(0.0, 1.0, 0.01)], seed=5, snr_db=30), seed=6)
    case = generate.Case("queued", 12, "1.5")
    case.write(0x000, waveform.mode_register())
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    generate.order_loss(case, cells, 0)
    case.cells(cells)
    case.reset("in", queued=[(CONFIG, 0x00F, 0)])
    generate.expect_count(case, 2)
    assert case.replay("1.5") == [segment.outputs for segment in case.segments]
    with pytest.raises(AssertionError, match="queued words"):
        case.reset("both", queued=[(CONFIG, 0x00F, 0)])
    with pytest.raises(AssertionError, match="answered cut"):
        case.reset("core", answered=True)


@pytest.mark.parametrize("name", ["loss_count", "loss_count_fifo", "loss_count_resets"])
def test_release_1_5_cases_reproduced(name):
    case = getattr(generate, f"case_{name}")(12)
    with open(os.path.join(ROOT, "tests", "cases", f"{name}.vec")) as handle:
        assert case.text() == handle.read()


# Every case that the release 1.5 bench runs keeps its outputs under release 1.5, since none of
# them reads 0x00f after a loss report.
@pytest.mark.parametrize("name", ["frames", "pilots", "backtoback", "config_1_2", "restart", "input_reset",
                                  "resets", "fixed_resets", "stagger", "random_start", "doppler", "fixed_ramp",
                                  "workload", "pilots_tracking", "sparse_acquisition"])
def test_earlier_cases_unchanged_in_release_1_5(name):
    case = getattr(generate, f"case_{name}")(12)
    assert case.replay("1.5") == [segment.outputs for segment in case.segments]
