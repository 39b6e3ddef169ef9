import json
import pathlib
from dataclasses import dataclass, field

import numpy as np

LANES = 8
PAIRS = 4
TABLE_ROWS = 512
ENV_DEPTH = 8192
BLOCK = 32
PROGRAM_STEPS = 1024
MIN_STEP = 32
OUTPUT_TAIL = 24            # covers the longest delay, 15 + 7 samples
LAST_STEP = PROGRAM_STEPS - 1
WINDOW_CLOSE = 27           # the window takes edges up to t_{k+1} - 27
PLAYED_STEPS_CAP = 65536    # a loop fed by symbols longer than this is refused


def signed16(value):
    return ((int(value) + 0x8000) & 0xFFFF) - 0x8000


def signed11(value):
    return ((int(value) + 0x400) & 0x7FF) - 0x400


@dataclass
class Step:
    start: int
    duration: int
    index: int
    markers: int
    stretched: bool


@dataclass
class Channel:
    """Table and envelope memory of one lane (variant A) or one pair (variant B)."""
    rows: dict
    envelope: np.ndarray    # A: (8192,), B: (8192, 2) with I and Q
    delay: tuple
    nco: tuple
    gain: tuple = (16384, 16384)
    offset: tuple = (0, 0)
    skew: int = 0
    cal_skew: tuple = (0, 0)
    cal_ftw: int = 0
    cal_amp: int = 0

    def row(self, index):
        return self.rows.get(index, (0, 0, 0, 0))


@dataclass
class Symbol:
    at: int                 # shot cycle of the edge at the decoder
    width: int              # cycles the line is high, in the half of the edge

    def opened(self):
        return self.width > 2

    def malformed(self):
        return self.opened() and not (3 <= self.width <= 6 or 11 <= self.width <= 14)

    def bit(self):
        return int(self.width > 8)


@dataclass
class Feedback:
    """Path played and the feedback counters of one shot."""
    path: list
    decisions: list         # (step, symbol or None for a timeout, bit)
    missed: int             # symbols that decided nothing
    rejected: int
    malformed: int

    @property
    def timeouts(self):
        return sum(symbol is None for _, symbol, _ in self.decisions)

    @property
    def branches(self):
        return len(self.decisions) - self.timeouts

    def status(self):
        """FB_STATUS: bit of the last decision, and the timeout flag."""
        last = self.decisions[-1][2] if self.decisions else 0
        return last | (int(self.timeouts > 0) << 1)


@dataclass
class Shot:
    late_half: int
    symbols: list = field(default_factory=list)


@dataclass
class Scenario:
    variant: str
    channels: list
    steps: list
    shots: list
    cal_mode: bool = False
    source: dict = field(default_factory=dict)
    feedback: Feedback = None

    @property
    def lanes(self):
        return self.channels

    @property
    def pairs(self):
        return self.channels

    def length(self):
        last = self.steps[-1]
        return last.start + last.duration

    def output_length(self):
        return self.length() + OUTPUT_TAIL

    def stretched(self):
        return any(step.stretched for step in self.steps)

    def channel_fields(self, channel):
        """Per-sample fields of one lane or pair for n = 0..length-1."""
        setup = self.channels[channel]
        total = self.length()
        ftw = np.zeros(total, dtype=np.int64)
        phase = np.zeros(total, dtype=np.int64)
        amp = np.zeros(total, dtype=np.int64)
        address = np.zeros(total, dtype=np.int64)
        for step in self.steps:
            word, offset, gain, block = setup.row(step.index)
            span = slice(step.start, step.start + step.duration)
            ftw[span] = word
            phase[span] = offset
            amp[span] = gain
            address[span] = (BLOCK * block + np.arange(step.duration)) % ENV_DEPTH
        fields = {"ftw": ftw, "phase": phase, "amp": amp, "play": np.ones(total, dtype=bool)}
        envelope = setup.envelope[address]
        if self.variant == "A":
            fields["env"] = envelope
        else:
            fields["env_i"] = envelope[:, 0]
            fields["env_q"] = envelope[:, 1]
        return fields

    def lane_fields(self, lane):
        return self.channel_fields(lane)

    def for_shot(self, index):
        """The scenario as shot index plays it, alone in its shot list."""
        shot = self.shots[index]
        steps, feedback = _steps(self.source["program"], shot.symbols)
        return Scenario(self.variant, self.channels, steps, [shot], self.cal_mode, self.source, feedback)


# PARSING

def _rows(table):
    rows = {}
    for key, value in table.items():
        index = int(key)
        if not 0 <= index < TABLE_ROWS:
            raise ValueError(f"table index {index} out of range")
        ftw, phase, amp, block = value
        rows[index] = (int(ftw) & 0xFFFFFFFF, int(phase) & 0xFFFF, signed16(amp), int(block) & 0xFF)
    return rows


def _envelope(blocks, variant):
    shape = (ENV_DEPTH,) if variant == "A" else (ENV_DEPTH, 2)
    memory = np.zeros(shape, dtype=np.int64)
    for key, samples in blocks.items():
        block = int(key)
        if not 0 <= block < ENV_DEPTH // BLOCK:
            raise ValueError(f"envelope block {block} out of range")
        values = np.asarray(samples, dtype=np.int64)
        if values.shape != shape[:0] + (BLOCK,) + shape[1:]:
            raise ValueError(f"envelope block {block} must hold {BLOCK} samples")
        memory[BLOCK * block:BLOCK * (block + 1)] = ((values + 0x8000) & 0xFFFF) - 0x8000
    return memory


def _pair16(value):
    return tuple(signed16(v) for v in value)


def _channel(entry, variant):
    rows = _rows(entry.get("table", {}))
    envelope = _envelope(entry.get("envelope", {}), variant)
    nco = tuple(int(v) & 0xFFFF for v in entry.get("nco", [0, 0]))
    cal_ftw = int(entry.get("cal_ftw", 0)) & 0xFFFFFFFF
    cal_amp = signed16(entry.get("cal_amp", 0))
    if variant == "A":
        return Channel(rows, envelope, signed11(entry.get("delay", 0)), nco, cal_ftw=cal_ftw, cal_amp=cal_amp)
    delay = entry.get("delay", [0, 0])
    return Channel(
        rows, envelope, (signed11(delay[0]), signed11(delay[1])), nco, cal_ftw=cal_ftw, cal_amp=cal_amp,
        gain=_pair16(entry.get("gain", [16384, 16384])),
        offset=_pair16(entry.get("offset", [0, 0])),
        skew=signed16(entry.get("skew", 0)),
        cal_skew=_pair16(entry.get("cal_skew", [0, 0])),
    )


def _symbols(entries):
    symbols = []
    for entry in entries:
        symbol = Symbol(int(entry["at"]), int(entry["width"]))
        if symbol.at < 0 or symbol.width < 1:
            raise ValueError(f"symbol {entry} needs a shot cycle of 0 or more and a width of 1 or more")
        if "bit" in entry and symbol.opened() and int(entry["bit"]) != symbol.bit():
            raise ValueError(f"symbol {entry}: a width of {symbol.width} cycles reads as bit {symbol.bit()}")
        symbols.append(symbol)
    symbols.sort(key=lambda symbol: symbol.at)

    # The decoder takes no new edge until the pulse before is judged, and a
    # second edge needs the line low in between.
    for before, after in zip(symbols, symbols[1:]):
        busy = 15 if before.opened() else 3
        if after.at <= before.at + max(busy, before.width):
            raise ValueError(f"symbol at {after.at} falls into the pulse at {before.at}")
    return symbols


def _entry(program, k):
    if k >= len(program):
        raise ValueError(f"step {k} is played but the program holds {len(program)} steps")
    entry = program[k]
    target = int(entry.get("target", 0))
    if not 0 <= target <= LAST_STEP:
        raise ValueError(f"target {target} of step {k} out of range")
    return entry, target


def resolve(program, symbols=(), judged_after=3):
    """Steps of one shot as played, with the decisions and counters of its branch steps.

    judged_after is W + 3, the cycles the decoder goes on judging after the
    last sample. Symbols later than that fall in the guard.
    """
    symbols = _symbols(symbols)
    opened = [symbol for symbol in symbols if symbol.opened()]
    steps, path, decisions, deciders = [], [], [], set()
    start = 0
    k = 0
    while True:
        entry, target = _entry(program, k)
        duration = int(entry["duration"]) & 0xFFFFFFFF
        played = max(duration, MIN_STEP)
        steps.append(Step(start, played, int(entry["index"]) & 0x1FF, int(entry.get("markers", 0)) & 0xFF,
                          duration < MIN_STEP))
        path.append(k)
        if len(steps) > PLAYED_STEPS_CAP:
            raise ValueError(f"more than {PLAYED_STEPS_CAP} steps played, the loop does not end")
        end = start + played
        last = bool(entry.get("last", False)) or k == LAST_STEP or k + 1 >= len(program)
        following = None if last else k + 1

        # branch: first symbol in the window decides, none is a timeout
        if entry.get("branch", False):
            window = [symbol for symbol in opened if start <= symbol.at <= end - WINDOW_CLOSE]
            if window:
                decisions.append((k, window[0], window[0].bit()))
                deciders.add(id(window[0]))
            else:
                decisions.append((k, None, 0))
            if decisions[-1][2]:
                following = target

        start = end
        if following is None:
            break
        k = following

    judged_until = start + judged_after
    judged = [symbol for symbol in symbols if symbol.at < judged_until]
    rejected = sum(not symbol.opened() for symbol in judged)
    malformed = sum(symbol.malformed() for symbol in judged)
    missed = len(symbols) - rejected - len(deciders)
    return steps, Feedback(path, decisions, missed, rejected, malformed)


def _steps(program, symbols=()):
    if not program:
        raise ValueError("program is empty")
    return resolve(program, symbols)


def parse(source):
    variant = source.get("variant", "A")
    if variant not in ("A", "B"):
        raise ValueError(f"unknown variant {variant!r}")
    key, count = ("lanes", LANES) if variant == "A" else ("pairs", PAIRS)
    entries = source[key]
    if len(entries) != count:
        raise ValueError(f"variant {variant} needs {count} entries in {key!r}")
    channels = [_channel(entry, variant) for entry in entries]
    # Symbols of the scenario serve every shot that has none of its own.
    common = source.get("symbols", [])
    shots = [Shot(int(bool(shot.get("late_half", 0))), shot.get("symbols", common))
             for shot in source.get("shots", [{"late_half": 0}])]
    cal_mode = bool(int(source.get("cal_mode", 0)))
    steps, feedback = _steps(source["program"], shots[0].symbols)
    return Scenario(variant, channels, steps, shots, cal_mode, source, feedback)


def load(scenario):
    if isinstance(scenario, Scenario):
        return scenario
    if isinstance(scenario, dict):
        return parse(scenario)
    return parse(json.loads(pathlib.Path(scenario).read_text()))
