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
class Shot:
    late_half: int


@dataclass
class Scenario:
    variant: str
    channels: list
    steps: list
    shots: list
    cal_mode: bool = False
    source: dict = field(default_factory=dict)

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


def _steps(program):
    steps = []
    start = 0
    for k, entry in enumerate(program[:PROGRAM_STEPS]):
        duration = int(entry["duration"]) & 0xFFFFFFFF
        played = max(duration, MIN_STEP)
        steps.append(Step(start, played, int(entry["index"]) & 0x1FF, int(entry.get("markers", 0)) & 0xFF,
                          duration < MIN_STEP))
        start += played
        if entry.get("last", False):
            break
    if not steps:
        raise ValueError("program is empty")
    return steps


def parse(source):
    variant = source.get("variant", "A")
    if variant not in ("A", "B"):
        raise ValueError(f"unknown variant {variant!r}")
    key, count = ("lanes", LANES) if variant == "A" else ("pairs", PAIRS)
    entries = source[key]
    if len(entries) != count:
        raise ValueError(f"variant {variant} needs {count} entries in {key!r}")
    channels = [_channel(entry, variant) for entry in entries]
    shots = [Shot(int(bool(shot.get("late_half", 0)))) for shot in source.get("shots", [{"late_half": 0}])]
    cal_mode = bool(int(source.get("cal_mode", 0)))
    return Scenario(variant, channels, _steps(source["program"]), shots, cal_mode, source)


def load(scenario):
    if isinstance(scenario, Scenario):
        return scenario
    if isinstance(scenario, dict):
        return parse(scenario)
    return parse(json.loads(pathlib.Path(scenario).read_text()))
