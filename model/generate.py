import argparse
import os

from model.channel import Channel, Transmission, Waveform
from model.coefficients import ClassTables
from model.egret_model import EgretModel

CASE_FOLDER = os.path.join("tests", "cases")
CONFIG = 0x10
READ = 0x800
OUT_STATUS = 0x10
# words before a cut that must hold no configuration word but a read request, no frame start and no
# change of dropping
CUT_MARGIN = 32

QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
PP1, PP2, PP3, PP4, PP5, PP6, PP7, PP8 = range(8)


class Segment:
    def __init__(self, event, cut):
        self.event = event
        self.cut = cut
        self.words = []
        self.outputs = []
        self.dropping = []
        self.queued = 0


class Case:
    def __init__(self, name, taps, release):
        self.name = name
        self.taps = taps
        self.model = EgretModel(taps, release=release)
        self.segments = [Segment("none", -1)]
        self.features = []

    @property
    def segment(self):
        return self.segments[-1]

    def word(self, flags, index, data):
        segment = self.segment
        number = len(segment.words)
        segment.words.append((flags, index, data))
        for output in self.model.feed(flags, index, data):
            segment.outputs.append(output + (number,))
        segment.dropping.append(self.model.state == "dropping")

    def write(self, address, value):
        self.word(CONFIG, address, value & 0xFFFF)

    def read(self, address):
        self.word(CONFIG, READ | address, 0)

    def cells(self, words, inserts=None):
        inserts = inserts or {}
        for flags, index, data in words:
            for extra in inserts.get(index, ()):
                self.word(*extra)
            self.word(flags, index, data)

    def reset(self, event, queued=(), answered=False):
        """A reset after the words so far. The queued words are sent last and are still in the FIFO
        when the reset comes, so the core never carries them out. With answered, the last word is a
        read request whose answer waits at the output when the reset comes."""
        segment = self.segment
        if answered:
            if event != "in" or not is_read(segment.words[-1]):
                raise AssertionError(f"{self.name}: an answered cut needs an input reset after a read request")
        else:
            tail = [word for word in segment.words[-CUT_MARGIN:] if not is_read(word)]
            if any(flags & (CONFIG | 0x04) for flags, _, _ in tail):
                raise AssertionError(f"{self.name}: configuration word or frame start before a cut")
            if len(set(segment.dropping[-CUT_MARGIN:])) > 1:
                raise AssertionError(f"{self.name}: dropping changes before a cut")
        if queued and (answered or event == "both" or segment.dropping[-1]):
            raise AssertionError(f"{self.name}: queued words need a cut of running cells by one reset")
        if event == "core" and len(queued) > 1:
            raise AssertionError(f"{self.name}: a core reset holds back one queued word")
        for word in queued:
            segment.words.append(word)
            segment.dropping.append(segment.dropping[-1])
        segment.queued = len(queued)
        cut = len(segment.words)
        if event == "in":
            outputs = self.model.input_reset()
        elif event == "core":
            outputs = self.model.core_reset()
        else:
            outputs = self.model.both_reset()
        self.segments.append(Segment(event, cut))
        for output in outputs:
            self.segment.outputs.append(output + (-1,))

    def input_words(self):
        return sum(len(segment.words) for segment in self.segments)

    def replay(self, release):
        """Outputs of each segment from a model of another release, on the same input words."""
        model = EgretModel(self.taps, release=release)
        events = {"in": model.input_reset, "core": model.core_reset, "both": model.both_reset}
        replayed = []
        for number, segment in enumerate(self.segments):
            outputs = [output + (-1,) for output in events[segment.event]()] if number else []
            for word, (flags, index, data) in enumerate(segment.words[:len(segment.words) - segment.queued]):
                outputs += [output + (word,) for output in model.feed(flags, index, data)]
            replayed.append(outputs)
        return replayed

    def reports(self, outputs=None):
        if outputs is None:
            outputs = [output for segment in self.segments for output in segment.outputs]
        return [output[3] for output in outputs if output[0] == OUT_STATUS | 1]

    def check_taps(self):
        # The coefficient memory keeps the taps of the case run before, so every
        # delay-spread class that a case uses must have its taps written in it.
        written = set()
        for segment in self.segments:
            written |= {(index - 0x400) >> 5 for flags, index, _ in segment.words
                        if flags & CONFIG and 0x400 <= index < 0x600}
        used = {(report >> shift) & 0xF for report in self.reports() for shift in (4, 12)}
        if not used <= written:
            raise AssertionError(f"{self.name}: taps of delay classes {sorted(used - written)} not written")

    def text(self):
        lines = [
            f"# {self.name}: written by model/generate.py, do not edit",
            f"# TAPS {self.taps}",
        ]
        lines += [f"# {feature}" for feature in self.features]
        lines.append(
            f"# {self.input_words()} input words, {len(self.segments)} segments, "
            f"{self.model.decided_cells} decided cells"
        )
        for segment in self.segments:
            lines.append(f"S {segment.event} {segment.cut}")
            outputs = iter(segment.outputs)
            pending = next(outputs, None)
            while pending is not None and pending[4] < 0:
                lines.append(output_line(pending))
                pending = next(outputs, None)
            for number, (flags, index, data) in enumerate(segment.words):
                lines.append(f"I {flags:02x} {index:03x} {data:06x}")
                while pending is not None and pending[4] == number:
                    lines.append(output_line(pending))
                    pending = next(outputs, None)
        return "\n".join(lines) + "\n"


def is_read(word):
    flags, index, _ = word
    return bool(flags & CONFIG) and bool(index & READ)


def output_line(output):
    flags, index, csi, data, number = output
    return f"O {flags:02x} {index:03x} {csi:02x} {data:06x} {number}"


def program(case, class_tables, waveform, acquisition=2, csi_floor=8, min_terms=32, default_class=0x00,
            tables=True, classes=None):
    if tables:
        for address, value in class_tables.register_writes(classes):
            case.write(address, value)
    case.write(0x000, waveform.mode_register())
    case.write(0x001, waveform.frame_register())
    case.write(0x002, acquisition)
    case.write(0x003, csi_floor)
    case.write(0x004, min_terms)
    case.write(0x005, default_class)


def tables_without_taps(case, class_tables):
    for address, value in class_tables.register_writes(classes=()):
        case.write(address, value)


def frame_tables(taps, fft_4k, nu=0.05):
    return ClassTables(taps=taps, frame_doppler=nu, gap=2048 / ((4096 if fft_4k else 2048) * 1.25))


# cases


def case_frames(taps):
    case = Case("frames", taps, "1.1")
    case.features = [
        "2K frame of 10 symbols: 8 P2 symbols in PP1, a PP1 QPSK data symbol with decisions",
        "and a frame closing symbol in PP2 64-QAM, whose pattern change restarts acquisition;",
        "PN chips of 0 and 1, continual pilots in the data and closing symbols, ACQUISITION 0",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP1, constellation=QPSK, frame_length=10, closing=1)
    program(case, tables, waveform, acquisition=0, default_class=0x53)
    channel = Channel([(0.0, 1.0, 0.02), (0.04, 0.4, 0.02), (0.09, 0.2, 0.02)], seed=11, snr_db=28)
    transmission = Transmission(channel, seed=12)
    chips = [0, 1, 1, 0, 1, 0, 0, 1, 1, 0]
    closing = Waveform(fft_4k=0, pattern=PP2, constellation=QAM64, frame_length=10, closing=1)
    for symbol in range(10):
        words = transmission.symbol(closing if symbol == 9 else waveform, frame_start=symbol == 0,
                                    pn_chip=chips[symbol])
        inserts = {}
        if symbol == 8:
            inserts = {900: [(CONFIG, 0x000, closing.mode_register()), (CONFIG, READ | 0x000, 0)]}
        case.cells(words, inserts)
    return case


def case_pilots(taps):
    case = Case("pilots", taps, "1.1")
    case.features = [
        "2K, 8 P2 symbols in PP1 64-QAM, then one data symbol in each of PP1 (256-QAM),",
        "PP3 (256-QAM), PP2 (64-QAM), PP5 (64-QAM), PP6 (256-QAM), PP7 (64-QAM) and PP8",
        "(256-QAM) equalized on pilots alone; each pattern change restarts acquisition at its",
        "symbol start, so only the PP1 symbol holds and predicts lattice points from the P2",
        "symbols' grid; continual pilots flagged in every data symbol",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP1, constellation=QAM64, frame_length=64)
    program(case, tables, waveform, default_class=0x42)
    channel = Channel([(0.0, 1.0, 0.03), (0.06, 0.5, 0.03)], seed=21, snr_db=30)
    transmission = Transmission(channel, seed=22)
    plan = [(PP1, QAM64)] * 8 + [(PP1, QAM256), (PP3, QAM256), (PP2, QAM64), (PP5, QAM64), (PP6, QAM256),
                                 (PP7, QAM64), (PP8, QAM256)]
    for symbol, (pattern, constellation) in enumerate(plan):
        current = Waveform(fft_4k=0, pattern=pattern, constellation=constellation, frame_length=64)
        inserts = {}
        if symbol + 1 < len(plan) and plan[symbol + 1] != plan[symbol]:
            following = Waveform(fft_4k=0, pattern=plan[symbol + 1][0], constellation=plan[symbol + 1][1],
                                 frame_length=64)
            inserts = {1200: [(CONFIG, 0x000, following.mode_register())]}
        case.cells(transmission.symbol(current, frame_start=symbol == 0), inserts)
    return case


def case_backtoback(taps):
    case = Case("backtoback", taps, "1.1")
    case.features = [
        "two back-to-back 4K PP7 symbols (P2) and the start of a third, through a moving channel,",
        "so that window entries cross both band edges and the predictions of a symbol's",
        "first points wait across the symbol start; meant for the full input rate",
    ]
    tables = frame_tables(taps, 1)
    waveform = Waveform(fft_4k=1, pattern=PP7, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, default_class=0x64)
    channel = Channel([(0.0, 1.0, 0.06), (0.05, 0.6, 0.06), (0.12, 0.3, 0.06)], seed=31, snr_db=26)
    transmission = Transmission(channel, seed=32)
    for symbol in range(3):
        words = transmission.symbol(waveform, frame_start=symbol == 0)
        case.cells(words if symbol < 2 else words[:300])
    return case


REGISTER_ADDRESSES = (
    list(range(0x000, 0x00A)) + list(range(0x010, 0x040))
    + [0x040 + j for j in range(15)] + [0x050 + j for j in range(15)] + [0x060 + j for j in range(15)]
)
EMPTY_ADDRESSES = (0x00A, 0x00F, 0x04F, 0x05F, 0x06F, 0x070, 0x3FF, 0x600, 0x7FF)


def case_config(taps, name="config", release="1.1"):
    case = Case(name, taps, release)
    case.features = [
        "reset values of every register and table read back, then every register, table word,",
        "tap and empty address written with a pattern and read back, undefined bits included",
        "a read of an even tap between its write and the odd tap's write",
        "2K PP1 P2 symbols: tap writes of the next symbol's class before and after their load slots,",
        "time coefficient writes around cell 16, threshold writes just before and just after",
        "a symbol end, a read request right after a symbol end, a register write and read in",
        "mid-symbol, and an FFT size change from 2K to 4K at a symbol start (restart)",
    ]
    tables = frame_tables(taps, 0)

    for address in REGISTER_ADDRESSES + list(EMPTY_ADDRESSES):
        case.read(address)
    for address in REGISTER_ADDRESSES + list(EMPTY_ADDRESSES):
        case.write(address, (0xA5C3 ^ (address * 0x3B1)) & 0xFFFF)
    for address in REGISTER_ADDRESSES + list(EMPTY_ADDRESSES):
        case.read(address)
    for tap in range(0x400, 0x600):
        case.write(tap, (tap * 0x9E37) & 0xFFFF)
    for tap in range(0x400, 0x600):
        case.read(tap)
    case.write(0x402, 0x1234)
    case.read(0x402)
    case.write(0x403, 0x5678)
    case.read(0x402)
    case.read(0x403)

    waveform = Waveform(fft_4k=0, pattern=PP1, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, default_class=0x33, min_terms=16)
    for address in range(0x000, 0x006):
        case.read(address)
    channel = Channel([(0.0, 1.0, 0.02), (0.08, 0.5, 0.05)], seed=41, snr_db=30)
    transmission = Transmission(channel, seed=42)

    # symbol 0 loads class 3 for symbol 1: half of its words before their slots, half after
    words = transmission.symbol(waveform, frame_start=True)
    inserts = {}
    for word in range(16):
        phase, pair = divmod(word, 8)
        taps_of_word = [tables.interpolator[5][phase][2 * pair], tables.interpolator[5][phase][2 * pair + 1]]
        writes = [
            (CONFIG, 0x400 + 32 * 3 + 16 * phase + 2 * pair, taps_of_word[0] & 0xFFFF),
            (CONFIG, 0x400 + 32 * 3 + 16 * phase + 2 * pair + 1, taps_of_word[1] & 0xFFFF),
        ]
        slot = 16 + word
        inserts.setdefault(slot if word % 2 == 0 else slot + 1, []).extend(writes)
    inserts.setdefault(16, []).extend([(CONFIG, 0x033, 0x3000), (CONFIG, READ | 0x033, 0)])
    inserts.setdefault(17, []).extend([(CONFIG, 0x013, 0x3C00), (CONFIG, READ | 0x013, 0)])
    case.cells(words, inserts)

    # threshold writes around the end of symbol 1
    words = transmission.symbol(waveform)
    kmax = waveform.kmax
    before = [(CONFIG, 0x040 + j, 0xFFFF) for j in range(6)] + [(CONFIG, 0x060 + j, 0x0000) for j in range(15)]
    inserts = {kmax: before, 700: [(CONFIG, 0x000, waveform.mode_register() | 0x80), (CONFIG, READ | 0x000, 0)]}
    case.cells(words, inserts)
    for j in range(6):
        case.write(0x040 + j, 0x0000)
    case.read(0x040)
    case.read(0x005)

    # FFT size change: written in symbol 2, restart at symbol 3
    large = Waveform(fft_4k=1, pattern=PP1, constellation=QPSK, frame_length=64)
    words = transmission.symbol(waveform)
    inserts = {1000: [(CONFIG, 0x000, large.mode_register()), (CONFIG, READ | 0x000, 0)]}
    case.cells(words, inserts)
    for j in range(15):
        case.write(0x060 + j, tables.lag3_thresholds[j])
    case.cells(transmission.symbol(large)[:300])
    return case


def case_restart(taps):
    case = Case("restart", taps, "1.1")
    case.features = [
        "acquisition after each kind of restart, 2K: a pattern change (PP2 to PP4) at a",
        "symbol start, an out-of-order cell (index jump), an input reset and a core reset,",
        "each followed by the symbols n = 0 and n = 1; ACQUISITION 0",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP2, constellation=QPSK, frame_length=64)
    changed = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, acquisition=0, default_class=0x42)
    channel = Channel([(0.0, 1.0, 0.03), (0.07, 0.5, 0.03)], seed=51, snr_db=28)
    transmission = Transmission(channel, seed=52)

    case.cells(transmission.symbol(waveform, frame_start=True),
               {1500: [(CONFIG, 0x000, changed.mode_register())]})
    case.cells(transmission.symbol(changed))
    words = transmission.symbol(changed)
    jump = [(flags, index + 7 if index >= 600 else index, data) for flags, index, data in words[:650]]
    case.cells(jump)

    case.cells(transmission.symbol(changed, frame_start=True))
    case.cells(transmission.symbol(changed)[:400])
    case.reset("in")

    case.cells(transmission.symbol(changed, frame_start=True))
    case.cells(transmission.symbol(changed)[:400])
    case.reset("core")

    case.read(0x000)
    program(case, tables, changed, acquisition=0, default_class=0x42, tables=False)
    tables_without_taps(case, tables)
    case.cells(transmission.symbol(changed, frame_start=True))
    case.cells(transmission.symbol(changed)[:400])
    return case


def case_input_reset(taps):
    case = Case("input_reset", taps, "1.1")
    case.features = [
        "2K PP3 16-QAM: an input reset 10 words after a symbol start (the start still in the FIFO)",
        "with the source continuing its frame, so the core drops to the next frame start;",
        "an index jump (cells 601 to 640 missing) and the drop that follows; an input reset",
        "in mid-symbol with the source restarting at once; an input reset while dropping,",
        "which sends no loss report; a symbol without its end, whose next cell has frame",
        "start and is dropped, so that the frame start after it restarts",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP3, constellation=QAM16, frame_length=64)
    program(case, tables, waveform, default_class=0x21, min_terms=0xFFF, classes=[2])
    channel = Channel([(0.0, 1.0, 0.04), (0.05, 0.5, 0.04)], seed=61, snr_db=28)
    transmission = Transmission(channel, seed=62)

    case.cells(transmission.symbol(waveform, frame_start=True))
    words = transmission.symbol(waveform)
    case.cells(words[:10])
    case.reset("in")

    case.read(0x000)
    case.cells(words[10:400])
    case.cells(transmission.symbol(waveform, frame_start=True))
    words = transmission.symbol(waveform)
    case.cells(words[:601] + words[641:741])
    case.cells(transmission.symbol(waveform)[:100])
    case.reset("in")

    case.read(0x000)
    case.cells(transmission.symbol(waveform, frame_start=True))
    case.cells(transmission.symbol(waveform)[:700])
    case.reset("in")

    case.cells(transmission.symbol(waveform, frame_start=True)[:900])
    case.cells(transmission.symbol(waveform, frame_start=True)[:60])
    case.cells(transmission.symbol(waveform, frame_start=True)[:600])
    return case


def case_resets(taps):
    case = Case("resets", taps, "1.1")
    case.features = [
        "2K PP4 QPSK in mid-symbol: a core reset, an input reset and both together,",
        "each followed by a read request as the first word; the tables are written",
        "again after each core reset, the taps are not",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, default_class=0x32, min_terms=0xFFF, classes=[3])
    channel = Channel([(0.0, 1.0, 0.03), (0.05, 0.5, 0.03)], seed=71, snr_db=28)
    transmission = Transmission(channel, seed=72)

    case.cells(transmission.symbol(waveform, frame_start=True)[:500])
    case.reset("core")
    case.read(0x000)
    program(case, tables, waveform, default_class=0x32, min_terms=0xFFF, tables=False)
    tables_without_taps(case, tables)
    case.cells(transmission.symbol(waveform, frame_start=True)[:500])
    case.reset("in")
    case.read(0x005)
    case.cells(transmission.symbol(waveform, frame_start=True)[:500])
    case.reset("both")
    case.read(0x005)
    program(case, tables, waveform, default_class=0x32, min_terms=0xFFF, tables=False)
    tables_without_taps(case, tables)
    case.cells(transmission.symbol(waveform, frame_start=True))
    return case


def case_stagger(taps):
    case = Case("stagger", taps, "1.1")
    case.features = [
        "2K PP4 QPSK: two symbols cut by a reset of both domains, meant for the run that applies",
        "it as a core reset followed by an input reset; a read request first after each, then",
        "the working registers and tables written again (the taps are kept) and a new frame",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, default_class=0x32, min_terms=0xFFF, classes=[3])
    channel = Channel([(0.0, 1.0, 0.03), (0.05, 0.5, 0.03)], seed=111, snr_db=28)
    transmission = Transmission(channel, seed=112)
    for cells in (510, 300):
        case.cells(transmission.symbol(waveform, frame_start=True)[:cells])
        case.reset("both")
        case.read(0x000)
        program(case, tables, waveform, default_class=0x32, min_terms=0xFFF, tables=False)
        tables_without_taps(case, tables)
    case.cells(transmission.symbol(waveform, frame_start=True)[:200])
    return case


def case_random_start(taps):
    case = Case("random_start", taps, "1.1")
    case.features = [
        "reset values read back first, then a 2K PP5 symbol cut by both resets together,",
        "after which every table is written again and a whole symbol follows",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP5, constellation=QPSK, frame_length=64)
    for address in (0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x010, 0x030, 0x040):
        case.read(address)
    program(case, tables, waveform, default_class=0x11, min_terms=0xFFF, classes=[1])
    channel = Channel([(0.0, 1.0, 0.02)], seed=81, snr_db=30)
    transmission = Transmission(channel, seed=82)
    case.cells(transmission.symbol(waveform, frame_start=True)[:600])
    case.reset("both")
    case.read(0x000)
    program(case, tables, waveform, default_class=0x11, min_terms=0xFFF, classes=[1])
    case.cells(transmission.symbol(waveform, frame_start=True))
    return case


def case_doppler(taps):
    case = Case("doppler", taps, "1.1")
    case.features = [
        "2K PP6 with extended carriers, 7 P2 symbols: Doppler rises from 0.01 to 0.12 cycles",
        "per symbol and the delay spread from one path to three at symbol 3; the symbol",
        "reports show both classes follow; MIN_TERMS 24; symbol 5 starts a frame, lag-3",
        "threshold 14 is lowered in it, and a threshold write is compared as 14 is read",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, extended=1, pattern=PP6, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, default_class=0x00, min_terms=24)
    speed = lambda t: 0.01 if t < 2.5 else 0.12
    echo = lambda t: 1e-6 if t < 2.5 else 0.7
    channel = Channel([(0.0, 1.0, speed), (0.1, echo, speed), (0.2, echo, speed)], seed=91, snr_db=30)
    transmission = Transmission(channel, seed=92)
    for symbol in range(5):
        case.cells(transmission.symbol(waveform, frame_start=symbol == 0))

    # Symbol 5 starts a frame, so its end reads the lag-3 thresholds alone.
    # Threshold 14 is lowered to turn its compare false, and a write of
    # threshold 0 just before the end cell is compared as threshold 14 is read.
    # Symbol 6 reports the class.
    inserts = {
        300: [(CONFIG, 0x06E, 0x0000)],
        waveform.kmax: [(CONFIG, READ | 0x060, 0), (CONFIG, 0x060, tables.lag3_thresholds[0])],
    }
    case.cells(transmission.symbol(waveform, frame_start=True), inserts)
    case.cells(transmission.symbol(waveform))
    return case


def case_workload(taps):
    case = Case("workload", taps, "1.1")
    case.features = [
        "sustained 4K PP4 traffic over 9 symbols with the Doppler rising from 0.01 to 0.14",
        "cycles per symbol: a frame of 7 symbols (4 P2, 2 data, closing) and the next",
        "frame's first two symbols (frame coefficients); data symbols in rotated QPSK and",
        "16-QAM, closing in rotated 16-QAM, all with decisions; reads and writes near every",
        "symbol end",
    ]
    tables = frame_tables(taps, 1)
    waveform = Waveform(fft_4k=1, pattern=PP4, constellation=QPSK, rotated=1, frame_length=7, closing=1)
    program(case, tables, waveform, acquisition=0, default_class=0x31)
    speed = lambda t: 0.01 + 0.13 * min(1.0, t / 8)
    channel = Channel([(0.0, 1.0, speed), (0.03, 0.5, speed), (0.07, 0.25, speed)], seed=101, snr_db=28)
    transmission = Transmission(channel, seed=102)
    constellations = [(QPSK, 1)] * 5 + [(QAM16, 0), (QAM16, 1), (QPSK, 1), (QPSK, 1)]
    kmax = waveform.kmax
    for symbol in range(9):
        constellation, rotated = constellations[symbol]
        current = Waveform(fft_4k=1, pattern=PP4, constellation=constellation, rotated=rotated,
                           frame_length=7, closing=1)
        following = constellations[symbol + 1] if symbol + 1 < 9 else constellations[symbol]
        next_mode = Waveform(fft_4k=1, pattern=PP4, constellation=following[0], rotated=following[1],
                             frame_length=7, closing=1).mode_register()
        inserts = {
            kmax - 20: [(CONFIG, 0x000, next_mode), (CONFIG, READ | 0x000, 0)],
            kmax: [(CONFIG, READ | 0x040 + symbol, 0)],
            2000: [(CONFIG, READ | 0x010 + symbol, 0), (CONFIG, 0x003, 8)],
        }
        case.cells(transmission.symbol(current, frame_start=symbol in (0, 7)), inserts)
    return case


def case_pilots_tracking(taps):
    case = Case("pilots_tracking", taps, "1.1")
    case.features = [
        "4K PP7 64-QAM on pilots alone through a moving channel: 4 P2 symbols, two data",
        "symbols and the first 600 cells of a third, so that held lattice points, the",
        "interpolated write-backs that finish in the next symbol and the predictions made",
        "from them are all equalized",
    ]
    tables = frame_tables(taps, 1)
    waveform = Waveform(fft_4k=1, pattern=PP7, constellation=QAM64, frame_length=64)
    program(case, tables, waveform, default_class=0x31)
    channel = Channel([(0.0, 1.0, 0.01), (0.01, 0.5, 0.01)], seed=111, snr_db=30)
    transmission = Transmission(channel, seed=112)
    for symbol in range(7):
        words = transmission.symbol(waveform, frame_start=symbol == 0)
        case.cells(words if symbol < 6 else words[:600])
    return case


def case_sparse_acquisition(taps):
    case = Case("sparse_acquisition", taps, "1.1")
    case.features = [
        "2K acquisition on PP5 pilots up to the first decisions: 8 P2 symbols in PP4, a",
        "change to PP5 QPSK that restarts acquisition at the first data symbol, five",
        "pilots-only data symbols (ACQUISITION 1) and the first 300 cells of the first",
        "symbol with decisions",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    tested = Waveform(fft_4k=0, pattern=PP5, constellation=QPSK, frame_length=64)
    program(case, tables, waveform, acquisition=1, default_class=0x31)
    channel = Channel([(0.0, 1.0, 0.002), (0.02, 0.5, 0.002)], seed=121, snr_db=30)
    transmission = Transmission(channel, seed=122)
    for symbol in range(14):
        current = waveform if symbol < 8 else tested
        words = transmission.symbol(current, frame_start=symbol == 0)
        inserts = {1000: [(CONFIG, 0x000, tested.mode_register())]} if symbol == 7 else {}
        case.cells(words if symbol < 13 else words[:300], inserts)
    return case


def case_config_1_2(taps):
    case = case_config(taps, "config_1_2", "1.2")
    case.features = [
        "the configuration case's input words with release 1.2 expectations, where DEFAULT_CLASS",
        "defines bit 8 (FIXED) and the read of 0xb7b6 returns 0x01b6",
    ] + case.features
    return case


def release_differences(case):
    old = case.replay("1.1")
    new = [segment.outputs for segment in case.segments]
    reports = sum(1 for first, second in zip(new, old)
                  for a, b in zip(case.reports(first), case.reports(second)) if a != b)
    words = sum(1 for first, second in zip(new, old) for a, b in zip(first, second) if a != b)
    return reports, words


def case_fixed_ramp(taps):
    case = Case("fixed_ramp", taps, "1.2")
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, rotated=1, frame_length=64)
    program(case, tables, waveform, acquisition=0, default_class=0x31, min_terms=24)
    speed = lambda t: 0.01 + 0.13 * min(1.0, t / 12)
    channel = Channel([(0.0, 1.0, speed), (0.03, 0.5, speed), (0.07, 0.25, speed)], seed=131, snr_db=28)
    transmission = Transmission(channel, seed=132)

    # DEFAULT_CLASS writes by symbol and cell
    inserts = {
        2: {10: [(CONFIG, 0x005, 0x10F), (CONFIG, READ | 0x005, 0)]},
        4: {1000: [(CONFIG, 0x005, 0x190)]},
        5: {10: [(CONFIG, 0x005, 0x090), (CONFIG, READ | 0x005, 0)]},
        8: {1200: [(CONFIG, 0x005, 0x12C), (CONFIG, READ | 0x005, 0)]},
        10: {10: [(CONFIG, 0x005, 0x02C)]},
    }
    for symbol in range(14):
        case.cells(transmission.symbol(waveform, frame_start=symbol == 0), inserts.get(symbol))
        if symbol == 11:
            case.write(0x005, 0x105)
            case.read(0x005)
    case.check_taps()

    reports, words = release_differences(case)
    case.features = [
        "2K PP4 rotated QPSK, a frame's first 14 symbols (8 P2, 6 with decisions), the Doppler",
        "rising from 0.01 to 0.14 cycles per symbol, MIN_TERMS 24; FIXED set by a write at cell 10",
        "of symbol 2 (classes 15 and 0 from symbol 4), classes changed at cell 1000 of symbol 4",
        "(0 and 9 from symbol 6), FIXED cleared at cell 10 of symbol 5 (selection from symbol 8),",
        "set at cell 1200 of symbol 8 (12 and 2 from symbol 10), cleared at cell 10 of symbol 10",
        "and set in the word after the end cell of symbol 11 (5 and 0 from symbol 13); read-backs",
        f"with bit 8 set and clear; {reports} of 14 symbol reports and {words} output words differ",
        "from release 1.1's on the same input",
    ]
    return case


def case_fixed_resets(taps):
    case = Case("fixed_resets", taps, "1.2")
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP2, constellation=QPSK, frame_length=64)
    changed = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    cut = 100

    # lag-3 thresholds 0 to 4 at their largest, so that a P2 symbol selects delay class 5
    def working_registers(mode):
        case.write(0x000, mode.mode_register())
        case.write(0x001, mode.frame_register())
        for j in range(5):
            case.write(0x060 + j, 0xFFFF)

    tables_without_taps(case, tables)
    for address, value in tables.tap_writes([0, 1, 5]):
        case.write(address, value)
    working_registers(waveform)
    case.write(0x005, 0x112)
    case.read(0x005)
    channel = Channel([(0.0, 1.0, 0.04), (0.05, 0.5, 0.04)], seed=141, snr_db=28)
    transmission = Transmission(channel, seed=142)

    # pattern change from PP2 to PP4 at symbol 1
    case.cells(transmission.symbol(waveform, frame_start=True), {900: [(CONFIG, 0x000, changed.mode_register())]})
    case.cells(transmission.symbol(changed), {500: [(CONFIG, READ | 0x005, 0)]})
    case.cells(transmission.symbol(changed))
    case.cells(transmission.symbol(changed)[:cut])
    case.reset("core")

    case.read(0x005)
    working_registers(changed)
    case.cells(transmission.symbol(changed, frame_start=True))
    case.cells(transmission.symbol(changed), {10: [(CONFIG, 0x005, 0x113), (CONFIG, READ | 0x005, 0)]})
    case.cells(transmission.symbol(changed)[:cut])
    case.reset("in")

    case.read(0x005)
    case.cells(transmission.symbol(changed, frame_start=True))
    case.cells(transmission.symbol(changed))
    case.cells(transmission.symbol(changed)[:cut])
    case.check_taps()

    reports, words = release_differences(case)
    case.features = [
        "2K P2 symbols from a frame start, DEFAULT_CLASS FIXED set (classes 2 and 1) and lag-3",
        "thresholds 0 to 4 at 0xffff, so that every symbol end selects delay class 5; a pattern",
        f"change from PP2 to PP4 restarts symbol 1, and symbols 1, 2 and the first {cut} cells of 3",
        "use the fixed classes; a core reset there clears FIXED, the symbol after the restarted",
        "one reports class 5 as next and the first cells of the third use it; FIXED set at cell 10",
        f"of the second (classes 3 and 1), an input reset {cut} cells into the third, and the",
        f"restarted symbol, the one after it and the first {cut} cells of a third use the fixed",
        f"classes; DEFAULT_CLASS read after each; {reports} symbol reports and {words} output words",
        "differ from release 1.1's on the same input",
    ]
    return case


LOSS_COUNT = 0x00F
LOSS_REPORT = OUT_STATUS | 2
# single-bit neighbours of 0x00F, which a partial decode would alias with it
LOSS_COUNT_ALIASES = (0x00E, 0x00D, 0x00B, 0x007, 0x01F, 0x02F, 0x04F, 0x08F, 0x10F, 0x20F, 0x40F, 0x010)


def order_loss(case, cells, kind):
    """A frame start that restarts the core, then an out-of-order cell: a second symbol start, an
    index jump or a symbol end before Kmax."""
    start, second = cells[0], cells[1]
    case.word(*start)
    if kind == 0:
        case.word(*start)
    elif kind == 1:
        case.word(second[0], 3, second[2])
    else:
        case.word(second[0] | 0x02, 1, second[2])
    if case.segment.outputs[-1][0] != LOSS_REPORT:
        raise AssertionError(f"{case.name}: no loss report from the out-of-order cell")


def expect_count(case, value):
    case.read(LOSS_COUNT)
    answer = case.segment.outputs[-1]
    if answer[:2] != (OUT_STATUS, READ | LOSS_COUNT) or answer[3] != value:
        raise AssertionError(f"{case.name}: LOSS_COUNT reads {answer[3]}, expected {value}")


def loss_count_tables(case, tables, waveform):
    program(case, tables, waveform, default_class=0x00, min_terms=0xFFF, classes=[0])


def case_loss_count(taps):
    case = Case("loss_count", taps, "1.5")
    case.features = [
        "LOSS_COUNT (0x00f): reset value; losses by each kind of out-of-order cell; a write and a",
        "loss in neighbouring stream positions both ways round, a read just after a loss and just",
        "before one; reads and writes of every single-bit neighbour of 0x00f (0x00e, 0x00d, 0x00b,",
        "0x007, 0x01f, 0x02f, 0x04f, 0x08f, 0x10f, 0x20f, 0x40f) and of 0x010, with the count at 6;",
        "2K PP2 symbols with reads around a symbol end and start, and around a pattern change and",
        "the restart that it causes; eight input resets 48 cells into a symbol, each cut after a read",
        "request, so that over the phases the read is answered before the loss report or lost in",
        "the FIFO, and a read as the first word after each; an input reset while dropping; a clear",
        "by 0xffff, 300 losses with a read after each (saturation at 255), a clear by 0x0000; a core",
        "reset, an input reset and both together, each with a read first after it",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP2, constellation=QPSK, frame_length=64)
    changed = Waveform(fft_4k=0, pattern=PP4, constellation=QPSK, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.02), (0.05, 0.5, 0.02)], seed=151, snr_db=30)
    transmission = Transmission(channel, seed=152)

    expect_count(case, 0)
    loss_count_tables(case, tables, waveform)
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    for kind in range(3):
        order_loss(case, cells, kind)
        expect_count(case, kind + 1)

    # a loss then a write, a write then a loss
    order_loss(case, cells, 0)
    case.write(LOSS_COUNT, 0x0000)
    expect_count(case, 0)
    case.word(*cells[0])
    case.write(LOSS_COUNT, 0xFFFF)
    case.word(*cells[0])
    expect_count(case, 1)

    # a read just before a loss and just after it
    case.word(*cells[0])
    expect_count(case, 1)
    case.word(*cells[0])
    expect_count(case, 2)
    expect_count(case, 2)
    for kind in range(4):
        order_loss(case, cells, kind % 3)
    expect_count(case, 6)

    # partial decodes
    for address in LOSS_COUNT_ALIASES:
        case.read(address)
        case.write(address, 0xFFFF)
        case.read(address)
        case.write(address, 0x0000)
        case.read(address)
        expect_count(case, 6)
    expect_count(case, 6)
    loss_count_tables(case, tables, waveform)

    # symbol start and configuration change between reads
    kmax = waveform.kmax
    read = [(CONFIG, READ | LOSS_COUNT, 0)]
    case.cells(transmission.symbol(waveform, frame_start=True), {100: read, kmax: read})
    expect_count(case, 6)
    inserts = {10: read, 1200: [(CONFIG, 0x000, changed.mode_register())] + read,
               1300: [(CONFIG, 0x003, 0x0010)] + read}
    case.cells(transmission.symbol(waveform), inserts)
    expect_count(case, 6)

    # input resets, each after a read
    count = 6
    case.cells(transmission.symbol(changed)[:60], {5: read})
    for number in range(8):
        if number:
            case.cells(transmission.symbol(changed, frame_start=True)[:48])
        expect_count(case, count)
        case.reset("in")
        count += 1
        expect_count(case, count)

    # an input reset while dropping sends no loss report
    cells = transmission.symbol(changed, frame_start=True)[:64]
    order_loss(case, cells, 1)
    count += 1
    case.cells(cells[4:48])
    case.reset("in")
    expect_count(case, count)

    # saturation
    case.write(LOSS_COUNT, 0xFFFF)
    expect_count(case, 0)
    for loss in range(300):
        order_loss(case, cells, loss % 3)
        expect_count(case, min(255, loss + 1))
    case.write(LOSS_COUNT, 0x0000)
    expect_count(case, 0)
    order_loss(case, cells, 2)
    expect_count(case, 1)

    # core reset, input reset, both
    for kind in range(3):
        order_loss(case, cells, kind)
    expect_count(case, 4)
    case.cells(transmission.symbol(changed, frame_start=True)[:48])
    case.reset("core")
    expect_count(case, 0)
    loss_count_tables(case, tables, changed)
    tables_without_taps(case, tables)
    cells = transmission.symbol(changed, frame_start=True)[:64]
    order_loss(case, cells, 0)
    order_loss(case, cells, 1)
    case.cells(transmission.symbol(changed, frame_start=True)[:48])
    case.reset("in")
    expect_count(case, 3)
    case.cells(transmission.symbol(changed, frame_start=True)[:48])
    case.reset("both")
    expect_count(case, 0)
    loss_count_tables(case, tables, changed)
    tables_without_taps(case, tables)
    cells = transmission.symbol(changed, frame_start=True)[:64]
    order_loss(case, cells, 2)
    expect_count(case, 1)
    case.cells(transmission.symbol(changed, frame_start=True)[:200])
    expect_count(case, 1)
    case.check_taps()
    return case


def case_loss_count_fifo(taps):
    case = Case("loss_count_fifo", taps, "1.5")
    case.features = [
        "LOSS_COUNT and words that an input reset discards, for the run that fills the input FIFO",
        "before each cut: 2K PP2, three losses, then a write of 0x00f sent as the last word before an",
        "input reset 100 cells into a symbol, which the reset discards (the count reads 4 after the",
        "reset's loss report), a read request discarded in the same way, which is not answered, and",
        "a write 20 cells into a symbol that is carried out before the input reset (the count reads 1)",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP2, constellation=QPSK, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.02), (0.05, 0.5, 0.02)], seed=161, snr_db=30)
    transmission = Transmission(channel, seed=162)

    loss_count_tables(case, tables, waveform)
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    for kind in range(3):
        order_loss(case, cells, kind)
    expect_count(case, 3)
    case.cells(transmission.symbol(waveform, frame_start=True)[:100])
    case.reset("in", queued=[(CONFIG, LOSS_COUNT, 0x0000)])
    expect_count(case, 4)
    case.cells(transmission.symbol(waveform, frame_start=True)[:100])
    case.reset("in", queued=[(CONFIG, READ | LOSS_COUNT, 0)])
    expect_count(case, 5)
    case.cells(transmission.symbol(waveform, frame_start=True)[:100], {20: [(CONFIG, LOSS_COUNT, 0xFFFF)]})
    case.reset("in")
    expect_count(case, 1)
    case.cells(transmission.symbol(waveform, frame_start=True)[:100])
    case.check_taps()
    return case


def case_loss_count_resets(taps):
    case = Case("loss_count_resets", taps, "1.5")
    case.features = [
        "LOSS_COUNT across resets, for the run that holds the answer of a read at the output while",
        "an input reset comes and offers a word in the in_clk edges just after core_rst_n falls:",
        "2K PP2; four losses, a write of 0x00f and a read request as the last two words before an",
        "input reset (the held answer reads 0, the count 1 after the loss report); three losses and",
        "a read as the last word (answer 3, then 4); a write of 0x00f accepted just after core_rst_n",
        "falls, which the reset discards; two losses and a read request accepted in the same way,",
        "which is not answered; a read first after each reset",
    ]
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP2, constellation=QPSK, frame_length=64)
    channel = Channel([(0.0, 1.0, 0.02), (0.05, 0.5, 0.02)], seed=171, snr_db=30)
    transmission = Transmission(channel, seed=172)

    loss_count_tables(case, tables, waveform)
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    for kind in range(4):
        order_loss(case, cells, kind % 3)
    case.cells(transmission.symbol(waveform, frame_start=True)[:60])
    case.write(LOSS_COUNT, 0x0000)
    expect_count(case, 0)
    case.reset("in", answered=True)
    expect_count(case, 1)
    for kind in range(2):
        order_loss(case, cells, kind)
    case.cells(transmission.symbol(waveform, frame_start=True)[:60])
    expect_count(case, 3)
    case.reset("in", answered=True)
    expect_count(case, 4)

    case.cells(transmission.symbol(waveform, frame_start=True)[:60])
    case.reset("core", queued=[(CONFIG, LOSS_COUNT, 0x0000)])
    expect_count(case, 0)
    loss_count_tables(case, tables, waveform)
    tables_without_taps(case, tables)
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    for kind in range(2):
        order_loss(case, cells, kind)
    expect_count(case, 2)
    case.cells(transmission.symbol(waveform, frame_start=True)[:60])
    case.reset("core", queued=[(CONFIG, READ | LOSS_COUNT, 0)])
    expect_count(case, 0)
    loss_count_tables(case, tables, waveform)
    tables_without_taps(case, tables)
    cells = transmission.symbol(waveform, frame_start=True)[:64]
    order_loss(case, cells, 2)
    expect_count(case, 1)
    case.cells(transmission.symbol(waveform, frame_start=True)[:100])
    case.check_taps()
    return case


def case_closing_pp1(taps):
    case = Case("closing_pp1", taps, "1.5")
    tables = frame_tables(taps, 0)
    waveform = Waveform(fft_4k=0, pattern=PP1, constellation=QAM64, frame_length=9, closing=1)
    program(case, tables, waveform, default_class=0x31, classes=[3])
    channel = Channel([(0.0, 1.0, 0.02), (0.03, 0.5, 0.02)], seed=181, snr_db=30)
    transmission = Transmission(channel, seed=182)
    next_cells = 400
    for symbol in range(11):
        words = transmission.symbol(waveform, frame_start=symbol in (0, 9))
        case.cells(words if symbol < 10 else words[:next_cells])
    case.check_taps()
    case.features = [
        "2K PP1 64-QAM, MODE 0x0040 and FRAME 0x1009: a frame of 8 P2 symbols and the closing",
        "symbol (n = 8, pilots only), then the next frame's symbol 0 and the first",
        f"{next_cells} cells of its symbol 1; in the closing symbol every point g = 3i + 1 has its",
        "pilot on carrier 6i + 3, so it is not held and its observation starts from the estimate",
        "at carrier 6i + 2; the next frame predicts from the closing symbol's grid",
    ]
    return case


CASES = (
    case_frames,
    case_pilots,
    case_backtoback,
    case_config,
    case_restart,
    case_input_reset,
    case_resets,
    case_stagger,
    case_random_start,
    case_doppler,
    case_workload,
    case_pilots_tracking,
    case_sparse_acquisition,
    case_config_1_2,
    case_fixed_ramp,
    case_fixed_resets,
    case_loss_count,
    case_loss_count_fifo,
    case_loss_count_resets,
    case_closing_pp1,
)


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--folder", default=CASE_FOLDER)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    total = 0
    for make in CASES:
        name = make.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = make(arguments.taps)
        with open(os.path.join(arguments.folder, f"{name}.vec"), "w") as handle:
            handle.write(case.text())
        words = case.input_words()
        total += words
        print(f"{name:14s} {words:6d} words {case.model.decided_cells:6d} decided {case.model.symbols:3d} symbols")
    print(f"{'total':14s} {total:6d} words")


if __name__ == "__main__":
    main()
