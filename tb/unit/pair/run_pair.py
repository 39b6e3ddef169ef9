#!/usr/bin/env python3
import argparse
import dataclasses
import json
import pathlib
import random
import re
import subprocess
import sys
import time
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from awg_model import dither, lane_a, pair_b, tables  # noqa: E402
from awg_model import scenario as scen  # noqa: E402

MASK32 = 0xFFFFFFFF
LANES = 8
COMMON_SLOT = 13
HOP_LEAD = 16
READ_DELAY = 7          # bus_read to bus_rvalid at the region ports, both variants
RESET_CYCLES = 4
QUIET_CYCLES = 40
ZERO_HOLD = 32          # zero code for this many cycles after rst_sample is released
HOLD_SLACK = 48         # the offset code must be back this many cycles after the release
TAIL_GAP = 8            # cycles after the drained tail of a shot before the next write
SIM_TIMEOUT = 300

PACKAGES_FIRST = ["rtl/common/*_pkg.sv"]
SOURCES = ["tb/prims/*.v", "rtl/common/*.sv", "rtl/region/*.sv"]
BENCH = ROOT / "tb/unit/pair/tb_pair.sv"
REFERENCE_CASE = ROOT / "tests/cases/lane_mute_a.json"

# CONTROL BITS OF A VECTOR LINE
RST, WRITE, READ, LOAD, APPLY, PLAY, START, LATE, MUTE = (1 << b for b in range(9))
RVALID = 1 << 12
THETA = 1 << 13
NO_CHECK = 1 << 14
HOP = 1 << 16

# KINDS OF EXPECTED CODE
FREE, EXACT, LOOSE = 0, 1, 2


@dataclasses.dataclass(frozen=True)
class Variant:
    name: str
    key: str
    channels: int
    region_id: int
    registers: dict         # offset to mask of the defined bits
    cleared: tuple          # registers cleared by rst_sample
    envelope_words: int
    empty_slot: int


VARIANT_A = Variant("A", "lanes", 8, 0xA, {0x1000: 0x7FF, 0x1001: MASK32, 0x1002: MASK32, 0x1003: 0xFFFF},
                    (0x1000, 0x1001, 0x1002, 0x1003), 4096, 9)
VARIANT_B = Variant("B", "pairs", 4, 0xB, {0x1000: 0x7FF, 0x1001: MASK32, 0x1002: MASK32, 0x1003: 0xFFFF,
                                          0x1008: 0x7FF, 0x1009: MASK32, 0x100A: MASK32, 0x100B: 0xFFFF,
                                          0x100C: MASK32},
                    (0x1000, 0x1001, 0x1002, 0x1003, 0x1008), 8192, 5)
CAL_SKEW = 0x100C
DEFAULTS_B = {"delay": [0, 0], "nco": [0, 0], "cal_ftw": 0, "cal_amp": 0, "gain": [16384, 16384],
              "offset": [0, 0], "skew": 0, "cal_skew": [0, 0]}
DEFAULTS_A = {"delay": 0, "nco": [0, 0], "cal_ftw": 0, "cal_amp": 0}


@dataclasses.dataclass
class Figures:
    """Cycle offsets at the region ports, measured on region A with this testbench."""
    dac: int                # shot_start to output t = 0 on dac_lane
    theta: int              # hop_apply of sample n to theta[n] on lo_phase
    mute: int               # mute to zero code on dac_lane
    read: int               # bus_read to bus_rvalid


def region_address(slot, offset):
    return 0x80000 | (slot << 15) | offset


def halves(pair):
    return ((int(pair[1]) & 0xFFFF) << 16) | (int(pair[0]) & 0xFFFF)


def register_words(variant, entry):
    """Register words of one channel for the scenario keys present in entry."""
    words = {}
    if "delay" in entry:
        if variant.name == "A":
            words[0x1000] = int(entry["delay"]) & 0x7FF
        else:
            words[0x1000] = int(entry["delay"][0]) & 0x7FF
            words[0x1008] = int(entry["delay"][1]) & 0x7FF
    if "nco" in entry:
        words[0x1001] = halves(entry["nco"])
    if "cal_ftw" in entry:
        words[0x1002] = int(entry["cal_ftw"]) & MASK32
    if "cal_amp" in entry:
        words[0x1003] = int(entry["cal_amp"]) & 0xFFFF
    if variant.name == "B":
        for name, offset in (("gain", 0x1009), ("offset", 0x100A), ("cal_skew", 0x100C)):
            if name in entry:
                words[offset] = halves(entry[name])
        if "skew" in entry:
            words[0x100B] = int(entry["skew"]) & 0xFFFF
    return words


class Channel:
    """What the bus has written into one lane or pair."""

    def __init__(self, variant):
        self.variant = variant
        self.table = {}
        self.envelope = {}
        self.registers = {offset: None for offset in variant.registers}

    def write(self, offset, data):
        if offset < 0x0800:
            row, word = divmod(offset, 4)
            if word < 3:
                self.table.setdefault(row, [None, None, None])[word] = data
        elif 0x4000 <= offset < 0x4000 + self.variant.envelope_words:
            self.envelope[offset - 0x4000] = data
        elif offset in self.registers:
            self.registers[offset] = data & self.variant.registers[offset]

    def read(self, offset):
        if offset < 0x0800:
            row, word = divmod(offset, 4)
            return 0 if word == 3 else self.table[row][word]
        if 0x4000 <= offset < 0x4000 + self.variant.envelope_words:
            return self.envelope[offset - 0x4000]
        if offset in self.registers:
            return self.registers[offset]
        return 0

    def reset(self):
        for offset in self.variant.cleared:
            self.registers[offset] = 0
        # The interface does not say whether a reset clears CAL_SKEW, so it is known afterwards only when it was 0.
        if self.variant.name == "B" and self.registers[CAL_SKEW] != 0:
            self.registers[CAL_SKEW] = None

    def register(self, offset):
        value = self.registers[offset]
        if value is None:
            raise ValueError(f"register {offset:#x} is not known to the testbench at this point")
        return value

    def model(self):
        """The channel as the model sees it, with the written samples marked."""
        rows = {index: (words[0], (words[1] >> 16) & 0xFFFF, scen.signed16(words[1]), words[2] & 0xFF)
                for index, words in self.table.items() if None not in words}
        written = np.zeros(scen.ENV_DEPTH, dtype=bool)
        if self.variant.name == "A":
            envelope = np.zeros(scen.ENV_DEPTH, dtype=np.int64)
            for word, data in self.envelope.items():
                envelope[2 * word] = scen.signed16(data)
                envelope[2 * word + 1] = scen.signed16(data >> 16)
                written[2 * word:2 * word + 2] = True
            return scen.Channel(rows, envelope, scen.signed11(self.register(0x1000)), self.nco(),
                                cal_ftw=self.register(0x1002), cal_amp=scen.signed16(self.register(0x1003))), written
        envelope = np.zeros((scen.ENV_DEPTH, 2), dtype=np.int64)
        for word, data in self.envelope.items():
            envelope[word] = (scen.signed16(data), scen.signed16(data >> 16))
            written[word] = True
        return scen.Channel(
            rows, envelope, (scen.signed11(self.register(0x1000)), scen.signed11(self.register(0x1008))), self.nco(),
            gain=self.pair16(0x1009), offset=self.pair16(0x100A), skew=scen.signed16(self.register(0x100B)),
            cal_skew=self.pair16(CAL_SKEW), cal_ftw=self.register(0x1002),
            cal_amp=scen.signed16(self.register(0x1003))), written

    def nco(self):
        word = self.register(0x1001)
        return word & 0xFFFF, word >> 16

    def pair16(self, offset):
        word = self.register(offset)
        return scen.signed16(word), scen.signed16(word >> 16)

    def idle_offsets(self, cal_mode):
        if self.variant.name == "A":
            return [0]
        if cal_mode:
            return [0, 0]
        return list(self.pair16(0x100A))


class Bench:
    """Vectors of one case: the inputs of every cycle and what the outputs must show."""

    def __init__(self, source, variant, figures, seed, lo_first):
        self.source = source
        self.variant = variant
        self.figures = figures
        self.rng = random.Random(seed)
        self.lo_first = lo_first
        self.program = scen.parse(source)
        self.steps = self.program.steps
        self.length = self.program.length()
        self.rows = []
        self.channels = [Channel(variant) for _ in range(variant.channels)]
        self.cal_mode = 0
        self.offsets = [0] * LANES
        self.origin = None
        self.regimes = []
        self.free = []
        self.zero = []
        self.shots = []
        self.lo_selects = []
        self.read_cycles = []
        self.cycle = 0
        self.last_shot = None
        self.last_change = 0
        # A write that changes the idle output, and the start of a shot after another, must wait until
        # the samples already on their way have left the delay lines.
        self.settle = figures.dac + scen.OUTPUT_TAIL + TAIL_GAP

    # ROWS

    def row(self, cycle):
        while len(self.rows) <= cycle:
            self.rows.append({"ctrl": 0, "addr": None, "wdata": None, "index": None, "lo": None, "rexp": 0,
                              "theta": (0, 0)})
        return self.rows[cycle]

    def set(self, cycle, bits):
        self.row(cycle)["ctrl"] |= bits

    def free_slot(self, cycle):
        return not self.row(cycle)["ctrl"] & (WRITE | READ)

    def write(self, cycle, address, data, accepted=True):
        row = self.row(cycle)
        if row["ctrl"] & (WRITE | READ):
            raise ValueError(f"two bus accesses in cycle {cycle}")
        row["ctrl"] |= WRITE
        row["addr"] = address
        row["wdata"] = data & MASK32
        if accepted and address & 0x80000:
            slot, offset = (address >> 15) & 15, address & 0x7FFF
            if slot < self.variant.channels:
                self.channels[slot].write(offset, data & MASK32)
            elif slot == COMMON_SLOT and offset == 1:
                self.cal_mode = data & 1
            self.idle_change(cycle)

    def read(self, cycle, address, answered=True):
        row = self.row(cycle)
        if row["ctrl"] & (WRITE | READ):
            raise ValueError(f"two bus accesses in cycle {cycle}")
        row["ctrl"] |= READ
        row["addr"] = address
        if not answered:
            return
        answer = self.row(cycle + self.figures.read)
        answer["ctrl"] |= RVALID
        answer["rexp"] = self.expected_read(address)
        self.read_cycles.append(cycle)

    def expected_read(self, address):
        slot, offset = (address >> 15) & 15, address & 0x7FFF
        if slot < self.variant.channels:
            value = self.channels[slot].read(offset)
        elif slot == COMMON_SLOT:
            value = {0: self.variant.region_id, 1: self.cal_mode}.get(offset, 0)
        else:
            value = 0
        if value is None:
            raise ValueError(f"read of {address:#07x} whose content is not known")
        return value & MASK32

    # EXPECTED CODES

    def idle_change(self, cycle):
        offsets = self.current_offsets()
        if offsets != self.offsets:
            self.offsets = offsets
            self.last_change = cycle
            self.free.append((cycle, cycle + self.settle))
            self.regimes.append(("idle", cycle, list(offsets), self.origin))

    def current_offsets(self):
        offsets = []
        for channel in self.channels:
            if channel.registers.get(0x100A) is None and self.variant.name == "B":
                offsets.extend([0, 0])
            else:
                offsets.extend(channel.idle_offsets(self.cal_mode))
        return offsets

    def reset(self, first, cycles):
        """rst_sample for cycles, from first. Returns the first cycle after it."""
        if cycles < 3:
            raise ValueError("a reset must last at least 3 cycles here")
        release = first + cycles
        for cycle in range(first, release):
            self.set(cycle, RST)
        for channel in self.channels:
            channel.reset()
        self.cal_mode = 0
        self.origin = None
        self.offsets = self.current_offsets()
        self.regimes.append(("idle", first + 2, list(self.offsets), None))
        self.free.append((first + 2, first + self.figures.mute))
        self.zero.append((first + self.figures.mute, release + ZERO_HOLD))
        self.free.append((release + ZERO_HOLD, release + HOLD_SLACK))

        # A write and a read while in reset are not accepted.
        channel = self.channels[0]
        row = min(channel.table)
        self.write(first + 1, region_address(0, 4 * row), ~channel.table[row][0], accepted=False)
        self.read(first + 2, region_address(0, 4 * row), answered=False)
        return release

    # UPLOAD

    def upload(self):
        cycle = self.cycle
        defaults = DEFAULTS_A if self.variant.name == "A" else DEFAULTS_B
        for slot, entry in enumerate(self.source[self.variant.key]):
            for index in sorted(int(key) for key in entry.get("table", {})):
                ftw, phase, amp, block = entry["table"][str(index)]
                words = [int(ftw) & MASK32, ((int(phase) & 0xFFFF) << 16) | (int(amp) & 0xFFFF), int(block) & 0xFF]
                base = region_address(slot, 4 * index)
                # A stale word first, then the three words shuffled and a write of word 3, all back to back
                self.write(cycle, base + 1, self.rng.getrandbits(32))
                cycle += 1
                for word in self.rng.sample(range(3), 3):
                    self.write(cycle, base + word, words[word])
                    cycle += 1
                self.write(cycle, base + 3, self.rng.getrandbits(32))
                cycle += 1
                for word in range(4):
                    self.read(cycle, base + word)
                    cycle += 1
                cycle += self.rng.randrange(3)

            for key in sorted(entry.get("envelope", {}), key=int):
                words = self.envelope_words(entry["envelope"][key])
                first = len(words) * int(key)
                for k, data in enumerate(words):
                    self.write(cycle, region_address(slot, 0x4000 + first + k), data)
                    cycle += 1
                self.read(cycle, region_address(slot, 0x4000 + first + self.rng.randrange(len(words))))
                cycle += 1

            words = register_words(self.variant, {**defaults, **entry})
            for offset, data in words.items():
                self.write(cycle, region_address(slot, offset), data)
                cycle += 1
            for offset in words:
                self.read(cycle, region_address(slot, offset))
                cycle += 1

        self.write(cycle, region_address(COMMON_SLOT, 1), int(self.source.get("cal_mode", 0)))
        cycle += 1
        for address in (region_address(COMMON_SLOT, 0), region_address(COMMON_SLOT, 1),
                        region_address(COMMON_SLOT, 2), region_address(0, 0x1004),
                        region_address(self.variant.empty_slot, 0x1001)):
            self.read(cycle, address)
            cycle += 1
        self.cycle = cycle + 8

    def envelope_words(self, samples):
        values = np.asarray(samples, dtype=np.int64) & 0xFFFF
        if self.variant.name == "A":
            return [int(low | (high << 16)) for low, high in zip(values[0::2], values[1::2])]
        return [int(i | (q << 16)) for i, q in values]

    # ADDRESS MAP

    def address_map(self):
        """Reads of every region and every hole, and writes that must not alias into the listed words."""
        cycle = self.cycle
        rng = self.rng
        channels = self.variant.channels

        # Envelope words across the whole range
        for slot in range(channels):
            span = self.variant.envelope_words
            for word in sorted({0, 1, span // 2, span - 2, span - 1, *rng.sample(range(span), 24)}):
                address = region_address(slot, 0x4000 + word)
                if word not in self.channels[slot].envelope:
                    self.write(cycle, address, rng.getrandbits(32))
                    cycle += 1
                self.read(cycle, address)
                cycle += 1

        # Table rows over the whole index range, every word read back
        for slot in range(channels):
            for row in (0, 1, 255, 256, 510, 511):
                if row in self.channels[slot].table:
                    continue
                for word in range(4):
                    data = rng.getrandbits(8 if word == 2 else 32)
                    self.write(cycle, region_address(slot, 4 * row + word), data)
                    cycle += 1
                for word in range(4):
                    self.read(cycle, region_address(slot, 4 * row + word))
                    cycle += 1

        # Writes into holes and other slots, and two outside the region space
        holes = [0x0800, 0x0801, 0x0FFF, 0x1004, 0x1005, 0x1006, 0x1007, 0x100D, 0x100E, 0x100F, 0x1010,
                 0x1011, 0x1019, 0x101A, 0x1400, 0x1801, 0x2000, 0x3FFF, 0x6000, 0x7FFF]
        if self.variant.name == "A":
            holes += [0x1008, 0x1009, 0x100A, 0x100B, 0x100C, 0x5000]
        targets = [(slot, offset) for slot in range(channels) for offset in holes]
        targets += [(slot, offset) for slot in range(channels, COMMON_SLOT)
                    for offset in (0, 1, 2, 0x1000, 0x1001, 0x1009, 0x100A, 0x4000)]
        targets += [(COMMON_SLOT, offset) for offset in (0, 2, 0x0001 | 0x1000, 0x4001, 0x0801)]
        for slot, offset in targets:
            self.write(cycle, region_address(slot, offset), rng.getrandbits(32) | 1)
            cycle += 1
        self.write(cycle, (1 << 15) | 0x100A, 0x12345678, accepted=False)
        cycle += 1
        self.write(cycle, 0x0001, MASK32, accepted=False)
        cycle += 1
        for slot, offset in targets:
            self.read(cycle, region_address(slot, offset))
            cycle += 1

        # Everything listed is unchanged
        for slot in range(channels):
            channel = self.channels[slot]
            for offset in channel.registers:
                self.read(cycle, region_address(slot, offset))
                cycle += 1
            for row in sorted(channel.table):
                for word in range(4):
                    self.read(cycle, region_address(slot, 4 * row + word))
                    cycle += 1
            for word in sorted(channel.envelope)[::7]:
                self.read(cycle, region_address(slot, 0x4000 + word))
                cycle += 1
        for offset in (0, 1):
            self.read(cycle, region_address(COMMON_SLOT, offset))
            cycle += 1

        # Back-to-back writes and reads of CAL_MODE
        for value in (1, 0):
            self.write(cycle, region_address(COMMON_SLOT, 1), value)
            self.read(cycle + 1, region_address(COMMON_SLOT, 1))
            cycle += 2
        self.cycle = cycle + self.settle

    # SHOTS

    def apply_settings(self, shot):
        cycle = self.cycle
        overrides = shot.get(self.variant.key, {})
        if isinstance(overrides, list):
            overrides = dict(enumerate(overrides))
        for slot, entry in sorted((int(k), v) for k, v in overrides.items()):
            words = register_words(self.variant, entry)
            for offset, data in words.items():
                self.write(cycle, region_address(slot, offset), data)
                cycle += 1
            for offset in words:
                self.read(cycle, region_address(slot, offset))
                cycle += 1
        if "cal_mode" in shot:
            self.write(cycle, region_address(COMMON_SLOT, 1), int(shot["cal_mode"]))
            self.read(cycle + 1, region_address(COMMON_SLOT, 1))
            cycle += 2
        self.cycle = cycle

    def play(self, index, shot):
        late = int(bool(shot.get("late_half", 0)))
        chained = (self.last_shot is not None and self.last_shot["reset"] is None
                   and not any(key in shot for key in (self.variant.key, "cal_mode", "reset_before", "lead")))
        steps = self.steps
        first_load = None

        if chained:
            previous = self.last_shot
            first_load = previous["start"] + self.length - HOP_LEAD
            gap = int(shot.get("gap", self.settle))
            if gap < self.settle:
                raise ValueError(f"shot {index} starts {gap} samples after the previous one, under {self.settle}")
            start = previous["start"] + self.length + gap
        else:
            if self.last_shot is not None:
                self.cycle = max(self.cycle, self.last_shot["drained"] + TAIL_GAP)
            if "reset_before" in shot:
                if self.variant.key in shot or "cal_mode" in shot:
                    raise ValueError("no write can come between reset_before and the arm")
                release = self.reset(self.cycle, int(shot["reset_before"]))
                first_load = release
                # The first cycle after the reset carries the load and a read of the row being loaded.
                self.read(release, region_address(0, 4 * steps[0].index))
            else:
                self.apply_settings(shot)
                first_load = max(self.cycle + 4, self.last_change + self.settle - self.figures.dac)
            start = first_load + int(shot.get("lead", HOP_LEAD + (8 if "reset_before" in shot else 0)))
            if start - first_load < HOP_LEAD:
                raise ValueError("step 0 must be loaded at least 16 cycles before the shot")

        reset = shot.get("reset")
        cut = start + int(reset["at"]) if reset else None

        def driven(cycle):
            return cut is None or cycle < cut

        # Hop path
        loads = [(first_load, steps[0].index)] + [(start + step.start - HOP_LEAD, step.index) for step in steps[1:]]
        for cycle, table_index in loads:
            if driven(cycle):
                row = self.row(cycle)
                row["ctrl"] |= LOAD
                row["index"] = table_index
        for step in steps:
            if driven(start + step.start):
                self.set(start + step.start, APPLY)
        self.set(start, START | (LATE if late else 0))
        self.row(start)["late"] = late
        for n in range(self.length):
            if driven(start + n):
                self.set(start + n, PLAY)

        # A table read in the cycle of each load, on a pair chosen in turn
        for k, (cycle, table_index) in enumerate(loads):
            slot = k % self.variant.channels
            if driven(cycle + self.figures.read + 2) and self.free_slot(cycle) \
                    and table_index in self.channels[slot].table:
                self.read(cycle, region_address(slot, 4 * table_index + k % 3))

        # Model
        channels = []
        for slot, channel in enumerate(self.channels):
            model, written = channel.model()
            channels.append(model)
            if not self.cal_mode:
                for step in steps:
                    if step.index not in model.rows:
                        raise ValueError(f"shot {index} plays row {step.index} that slot {slot} never got")
                    block = model.rows[step.index][3]
                    used = (scen.BLOCK * block + np.arange(step.duration)) % scen.ENV_DEPTH
                    if not written[used].all():
                        raise ValueError(f"shot {index} plays envelope words of slot {slot} that were never written")
        model = scen.Scenario(self.variant.name, channels, steps, [scen.Shot(late)], bool(self.cal_mode))
        fields = [self.fields(model, slot) for slot in range(self.variant.channels)]
        thetas = [lane_a.theta(f["ftw"], f["phase"], lane_a.nco_word(c.nco, late)) for f, c in zip(fields, channels)]

        # LO phases
        lo_select = int(shot["lo_select"]) if "lo_select" in shot else (self.lo_first + 3 * index) % LANES
        lo_channel = lo_select if self.variant.name == "A" else lo_select // 2
        self.lo_selects.append(lo_select)
        hop_samples = {step.start for step in steps[1:]}
        for cycle in range(start - 20, start + self.length + self.figures.theta + 2):
            self.row(cycle)["lo"] = lo_select
        for n in range(self.length):
            cycle = start + self.figures.theta + n
            if cut is not None and cycle >= cut + 2:
                break
            row = self.row(cycle)
            row["ctrl"] |= THETA | (HOP if n in hop_samples else 0)
            row["theta"] = (int(thetas[0][n]), int(thetas[lo_channel][n]))

        # DAC codes
        begin = start + self.figures.dac
        self.regimes.append(("shot", begin, model, fields, late, bool(self.cal_mode)))
        self.origin = begin
        for first, count in shot.get("mute", []):
            for cycle in range(start + int(first), start + int(first) + int(count)):
                self.set(cycle, MUTE)
                self.zero.append((cycle + self.figures.mute, cycle + self.figures.mute + 1))

        self.shots.append({"start": start, "fields": fields, "thetas": thetas, "lo": lo_channel, "model": model,
                           "late": late, "cal": bool(self.cal_mode), "mute": shot.get("mute", []), "cut": cut})
        drained = begin + self.program.output_length()
        self.last_shot = {"start": start, "reset": reset, "drained": drained}
        self.cycle = max(self.cycle, start + self.length)

        if reset:
            if cut + 2 <= begin:
                self.regimes.pop()
            release = self.reset(cut, int(reset["cycles"]))
            self.after_reset(release)
            self.last_shot["drained"] = release

    def after_reset(self, release):
        """An access in the first cycle after the reset, then every register read back."""
        cycle = release
        if self.variant.name == "B":
            address, data = region_address(1, 0x1009), 0x2A5A1FF0
        else:
            address, data = region_address(1, 0x1003), 0x00005A5A
        self.write(cycle, address, data)
        self.read(cycle + 1, address)
        cycle += 2
        for slot, channel in enumerate(self.channels):
            for offset, value in channel.registers.items():
                if value is not None:
                    self.read(cycle, region_address(slot, offset))
                    cycle += 1
        for offset in (0, 1):
            self.read(cycle, region_address(COMMON_SLOT, offset))
            cycle += 1
        channel = self.channels[0]
        self.read(cycle, region_address(0, 4 * min(channel.table)))
        self.cycle = max(self.cycle, cycle + 1, release + HOLD_SLACK)

    def fields(self, model, slot):
        setup = model.channels[slot]
        if not model.cal_mode:
            return model.channel_fields(slot)
        if self.variant.name == "A":
            return lane_a.cal_fields(setup.cal_ftw, setup.cal_amp, self.length)
        return pair_b.cal_fields(setup.cal_ftw, setup.cal_amp, self.length)

    def render(self, model, fields, late, calibrating, n_out):
        """Codes of all eight lanes for t = 0..n_out-1 of one shot."""
        codes = []
        for slot, setup in enumerate(model.channels):
            if self.variant.name == "A":
                codes.append(lane_a.render(fields[slot], slot, setup.delay, late, setup.nco, n_out))
            elif calibrating:
                codes.extend(pair_b.render_pair(fields[slot], slot, setup.delay, late, setup.nco, n_out,
                                                cal_skew=setup.cal_skew))
            else:
                codes.extend(pair_b.render_pair(fields[slot], slot, setup.delay, late, setup.nco, n_out,
                                                gain=setup.gain, offset=setup.offset, skew=setup.skew,
                                                cal_skew=setup.cal_skew))
        return codes

    # OUTPUT

    def finish(self):
        # The trace runs on past the last shot by the output latency, so its tail is in the trace.
        self.row(self.cycle + 64 + self.figures.dac)
        for cycle in range(RESET_CYCLES):
            self.set(cycle, RST)
        self.set(0, NO_CHECK)
        self.set(1, NO_CHECK)

    def expectations(self):
        total = len(self.rows)
        values = np.zeros((LANES, total), dtype=np.int64)
        kinds = np.full((LANES, total), EXACT, dtype=np.int64)
        for regime in sorted(self.regimes, key=lambda r: r[1]):
            begin = regime[1]
            if begin >= total:
                continue
            if regime[0] == "idle":
                offsets, origin = regime[2], regime[3]
                for lane in range(LANES):
                    offset = offsets[lane]
                    if offset == 0:
                        values[lane, begin:] = 0
                        kinds[lane, begin:] = EXACT
                    elif origin is None:
                        values[lane, begin:] = offset
                        kinds[lane, begin:] = LOOSE
                    else:
                        codes = pair_b.output_stage(np.zeros(total - origin, dtype=np.int64), offset, lane)
                        values[lane, begin:] = codes[begin - origin:]
                        kinds[lane, begin:] = EXACT
            else:
                model, fields, late, calibrating = regime[2:]
                for lane, codes in enumerate(self.render(model, fields, late, calibrating, total - begin)):
                    values[lane, begin:] = codes
                    kinds[lane, begin:] = EXACT
        for first, end in self.free:
            kinds[:, first:end] = FREE
        for first, end in self.zero:
            values[:, first:end] = 0
            kinds[:, first:end] = EXACT
        kinds[:, :2] = FREE
        return values, kinds

    def dump(self, path, checks=True):
        values, kinds = self.expectations()
        rng = random.Random(self.rng.random())
        lines = []
        counts = {"samples": 0, "reads": 0, "phases": 0, "hops": 0}
        for cycle, row in enumerate(self.rows):
            ctrl = row["ctrl"]
            # Fields that carry nothing in this cycle get random values.
            late = row.get("late", rng.getrandbits(1))
            ctrl = (ctrl & ~LATE) | (LATE if late else 0)
            lo = row["lo"] if row["lo"] is not None else rng.randrange(LANES)
            ctrl |= lo << 9
            addr = row["addr"] if row["addr"] is not None else rng.getrandbits(20)
            wdata = row["wdata"] if row["wdata"] is not None else rng.getrandbits(32)
            index = row["index"] if row["index"] is not None else rng.getrandbits(9)
            mask = sum(1 << lane for lane in range(LANES) if kinds[lane, cycle] != FREE)
            loose = sum(1 << lane for lane in range(LANES) if kinds[lane, cycle] == LOOSE)
            if not checks:
                ctrl = (ctrl & ~(RVALID | THETA | HOP)) | NO_CHECK
                mask = loose = 0
            counts["samples"] += bin(mask).count("1")
            counts["reads"] += bool(ctrl & RVALID)
            counts["phases"] += bool(ctrl & THETA)
            counts["hops"] += bool(ctrl & THETA and ctrl & HOP)
            fields = [ctrl, addr, wdata, index, mask, loose, row["rexp"], *row["theta"],
                      *(int(values[lane, cycle]) & 0x3FFF for lane in range(LANES))]
            lines.append(" ".join(f"{v:x}" for v in fields))
        path.write_text("\n".join(lines) + "\n")
        return counts


def build_bench(source, variant, figures, seed, lo_first):
    bench = Bench(source, variant, figures, seed, lo_first)
    bench.cycle = RESET_CYCLES + QUIET_CYCLES
    bench.upload()
    if source.get("address_map"):
        bench.address_map()
    for index, shot in enumerate(source.get("shots", [{"late_half": 0}])):
        bench.play(index, shot)
    bench.finish()
    return bench


# CLAMP COVERAGE

def clamp_hits(bench):
    """Samples that reach each saturation point of the pair arithmetic, both signs, over every shot."""
    hits = {}

    def count(name, value, low, high):
        value = np.asarray(value, dtype=np.int64)
        hits[name + "+"] = hits.get(name + "+", 0) + int(np.sum(value > high))
        hits[name + "-"] = hits.get(name + "-", 0) + int(np.sum(value < low))

    for shot in bench.shots:
        if shot["cal"]:
            continue
        model = shot["model"]
        for slot, setup in enumerate(model.channels):
            fields = shot["fields"][slot]
            theta = shot["thetas"][slot]
            p, u = theta >> 20, (theta >> 12) & 255
            big_s, big_c = tables.quarter(p), tables.quarter(p + 1024)
            w = 201 * (2 * u - 255)
            s = big_s + ((big_c * w + (1 << 25)) >> 26)
            c = big_c - ((big_s * w + (1 << 25)) >> 26)
            count("sine", s, -131071, 131071)
            count("cosine", c, -131071, 131071)
            s, c = np.clip(s, -131071, 131071), np.clip(c, -131071, 131071)
            g_i = (fields["env_i"] * fields["amp"]) >> 14
            g_q = (fields["env_q"] * fields["amp"]) >> 14
            y_i = (g_i * c - g_q * s + (1 << 15)) >> 16
            y_q = (g_i * s + g_q * c + (1 << 15)) >> 16
            count("yI", y_i, -131071, 131071)
            count("yQ", y_q, -131071, 131071)
            y_i, y_q = np.clip(y_i, -131071, 131071), np.clip(y_q, -131071, 131071)
            k = setup.skew + setup.cal_skew[shot["late"]]
            count("k", [k], -32768, 32767)
            k = min(max(k, -32768), 32767)
            q = y_q + ((k * y_i + (1 << 14)) >> 15)
            count("q", q, -131071, 131071)
            q = np.clip(q, -131071, 131071)
            x_i = (setup.gain[0] * y_i + (1 << 13)) >> 14
            x_q = (setup.gain[1] * q + (1 << 13)) >> 14
            count("xI", x_i, -131071, 131071)
            count("xQ", x_q, -131071, 131071)
            for side, x in enumerate((np.clip(x_i, -131071, 131071), np.clip(x_q, -131071, 131071))):
                z = lane_a.delay_filter(x, setup.delay[side], shot["late"], bench.program.output_length())
                v = (z >> 12) + (setup.offset[side] << 8)
                count("v", v, -8192 * 256, 8191 * 256)
                v = np.clip(v, -8192 * 256, 8191 * 256)
                dith = np.where(v == 0, 0, dither.dither(2 * slot + side, len(v)))
                count("out", (v + dith + 128) >> 8, -8192, 8191)
    return hits


# MEASUREMENT ON REGION A

def read_trace(path):
    dac, lo_a, lo_b, rvalid = [], [], [], []
    for line in path.read_text().split("\n"):
        if not line:
            continue
        fields = line.split()
        word = int(fields[0], 16)
        codes = [(word >> (14 * lane)) & 0x3FFF for lane in range(LANES)]
        dac.append([code - ((code & 0x2000) << 1) for code in codes])
        lo_a.append(int(fields[1], 16))
        lo_b.append(int(fields[2], 16))
        rvalid.append(int(fields[3], 16))
    return np.array(dac, dtype=np.int64), np.array(lo_a), np.array(lo_b), np.array(rvalid)


def unique(candidates, what):
    if len(candidates) != 1:
        raise ValueError(f"{what}: {len(candidates)} offsets fit ({candidates[:6]})")
    return candidates[0]


def measure(bench, trace):
    """Offsets of region A at its ports, found from the trace alone."""
    dac, lo_a, lo_b, rvalid = read_trace(trace)
    total = len(dac)
    length = bench.length
    n_out = bench.program.output_length()

    def theta_fits(d):
        for shot in bench.shots:
            first = shot["start"] + d
            if first + length > total:
                return False
            if not (np.array_equal(lo_a[first:first + length], shot["thetas"][0])
                    and np.array_equal(lo_b[first:first + length], shot["thetas"][shot["lo"]])):
                return False
        return True

    muted = set()
    for shot in bench.shots:
        for first, count in shot["mute"]:
            muted.update(range(shot["start"] + first, shot["start"] + first + count))
    near_mute = {c + k for c in muted for k in range(-2, 12)}
    codes = [np.array(bench.render(s["model"], s["fields"], s["late"], s["cal"], n_out)) for s in bench.shots]

    def dac_fits(d):
        for shot, expected in zip(bench.shots, codes):
            first = shot["start"] + d
            if first + n_out > total:
                return False
            keep = np.array([first + t not in near_mute for t in range(n_out)])
            if not np.array_equal(dac[first:first + n_out][keep], expected.T[keep]):
                return False
        return True

    theta = unique([d for d in range(64) if theta_fits(d)], "lo_phase")
    latency = unique([d for d in range(96) if dac_fits(d)], "dac_lane")

    def mute_fits(m):
        for shot, expected in zip(bench.shots, codes):
            first = shot["start"] + latency
            for cycle in range(first, first + n_out):
                if cycle in near_mute:
                    want = 0 if cycle - m in muted else expected[:, cycle - first]
                    if not np.all(dac[cycle] == want):
                        return False
        return True

    mute = unique([m for m in range(1, 12) if mute_fits(m)], "mute")
    answered = set(np.flatnonzero(rvalid))
    read = unique([d for d in range(1, 24) if answered == {c + d for c in bench.read_cycles}], "bus_rvalid")
    if not muted:
        raise ValueError("the reference case has no mute")
    return Figures(dac=latency, theta=theta, mute=mute, read=read)


# BUILD AND RUN

def lat_region(override):
    package = next(f for f in source_files(override) if f.name == "awg_pkg.sv")
    match = re.search(r"LAT_REGION\s*=\s*(\d+)", package.read_text())
    if not match:
        raise SystemExit("LAT_REGION not found in awg_pkg.sv")
    return int(match.group(1))


def source_files(override):
    packages = sorted(p for pattern in PACKAGES_FIRST for p in ROOT.glob(pattern))
    files = packages + sorted(p for pattern in SOURCES for p in ROOT.glob(pattern) if p not in packages)
    if override:
        files = [override / f.name if (override / f.name).exists() else f for f in files]
    return files


def build(unit, out, override, jobs):
    objdir = out / f"obj_{unit}"
    log = out / f"build_{unit}.log"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-lint", "-Wno-style",
               f"-DUNIT={unit}", "--top-module", "tb_pair", "-Mdir", str(objdir), "-o", f"tb_{unit}", *map(str, source_files(override)), str(BENCH)]
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        return None, f"cannot run verilator: {error}"
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        return None, (errors[0] if errors else f"verilator exit {result.returncode}") + f", see {log}"
    return objdir / f"tb_{unit}", None


def simulate(binary, vectors, trace=None):
    command = [str(binary), f"+vectors={vectors}"] + ([f"+trace={trace}"] if trace else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    output = result.stdout + result.stderr
    summary = re.search(r"^cycles (\d+) samples (\d+) bad (\d+) reads (\d+) bad (\d+) rvalid bad (\d+) "
                        r"phases (\d+) bad (\d+) hops (\d+) bad (\d+)$", output, re.M)
    mismatches = [line for line in output.splitlines() if line.startswith(("MISMATCH", "FAIL", "%Error"))]
    if not summary:
        raise ValueError("no summary line from the testbench" + (f": {mismatches[0]}" if mismatches else ""))
    names = ["cycles", "samples", "sample_bad", "reads", "read_bad", "rvalid_bad", "phases", "phase_bad", "hops",
             "hop_bad"]
    return dict(zip(names, map(int, summary.groups()))), mismatches


def judge(result, counts, cycles):
    """Failure reason, or None when every check ran and passed."""
    got, mismatches = result
    if got["cycles"] != cycles:
        return f"testbench read {got['cycles']} of {cycles} cycles"
    for name in ("samples", "reads", "phases", "hops"):
        if got[name] != counts[name]:
            return f"testbench made {got[name]} {name} checks, {counts[name]} were written"
    bad = {name: got[name] for name in ("sample_bad", "read_bad", "rvalid_bad", "phase_bad", "hop_bad") if got[name]}
    if bad:
        return ", ".join(f"{k} {v}" for k, v in bad.items()) + (f"; first {mismatches[0]}" if mismatches else "")
    if counts["samples"] == 0:
        return "no sample was checked"
    return None


def reference(binary, out, lat):
    """Measure the offsets of region A, then check region A with them through the same testbench."""
    source = json.loads(REFERENCE_CASE.read_text())
    mute = source.pop("mute", [[40, 25], [150, 3]])
    source["shots"] = [{"late_half": 0, "mute": mute}, {"late_half": 1, "lo_select": 6}]
    guess = Figures(dac=lat - 1, theta=7, mute=3, read=READ_DELAY)

    bench = build_bench(source, VARIANT_A, guess, 1, 3)
    vectors, trace = out / "region_a_trace.vec", out / "region_a.trace"
    bench.dump(vectors, checks=False)
    simulate(binary, vectors, trace)
    figures = measure(bench, trace)

    bench = build_bench(source, VARIANT_A, figures, 1, 3)
    vectors = out / "region_a.vec"
    counts = bench.dump(vectors)
    failure = judge(simulate(binary, vectors), counts, len(bench.rows))
    if failure is None and figures.dac != lat - 1:
        failure = f"shot_start to dac_lane is {figures.dac} cycles, LAT_REGION - 1 is {lat - 1}"
    if failure is None and figures.read != READ_DELAY:
        failure = f"read latency {figures.read}, the interface fixes {READ_DELAY}"
    return figures, counts, failure


def main():
    parser = argparse.ArgumentParser(description="Run the region B unit testbench against the model.")
    parser.add_argument("cases", nargs="*", type=pathlib.Path,
                        default=sorted((ROOT / "tests/cases").glob("pair_*_b.json")))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/unit_pair")
    parser.add_argument("--override", type=pathlib.Path,
                        help="folder of RTL files that replace those of the same name, for planted faults")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lat = lat_region(args.override)
    covered = set()
    passed = failed = 0

    if not args.cases:
        print("no cases found")
        print("0 passed, 1 failed")
        return 1

    # REGION A REFERENCE
    figures = None
    binary, error = build("awg_region_a", args.out, args.override, args.jobs)
    if binary is None:
        print(f"region_a_reference: failed, build: {error}")
        failed += 1
    else:
        try:
            figures, counts, failure = reference(binary, args.out, lat)
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as problem:
            failure = f"error: {problem}"
        if failure:
            print(f"region_a_reference: failed, {failure}")
            failed += 1
        else:
            print(f"region_a_reference: passed, dac_lane {figures.dac}, lo_phase {figures.theta}, "
                  f"mute {figures.mute}, bus_rvalid {figures.read} cycles, {counts['samples']} samples, "
                  f"{counts['reads']} reads, {counts['phases']} phases")
            passed += 1
    if figures is not None and (figures.dac != lat - 1 or figures.read != READ_DELAY):
        figures = None

    # REGION B
    binary, error = build("awg_region_b", args.out, args.override, args.jobs)
    print(f"built in {time.time() - started:.0f} s, LAT_REGION {lat}")
    for path in args.cases:
        name = path.stem
        if binary is None:
            print(f"{name}: failed, build: {error}")
            failed += 1
            continue
        if figures is None:
            print(f"{name}: failed, no offsets from region A")
            failed += 1
            continue
        try:
            source = json.loads(path.read_text())
            if source.get("variant") != "B":
                raise ValueError("not a variant B case")
            # Each case starts lo_select from its own name, so the value does not depend on the other cases run.
            bench = build_bench(source, VARIANT_B, figures, args.seed, zlib.crc32(name.encode()) % LANES)
            covered.update(bench.lo_selects)
            vectors = args.out / f"{name}.vec"
            counts = bench.dump(vectors)
            failure = judge(simulate(binary, vectors), counts, len(bench.rows))
            note = ""
            if source.get("clamps"):
                hits = clamp_hits(bench)
                missed = [k for k in source["clamps"] if not hits.get(k)]
                if missed and failure is None:
                    failure = "saturation never reached at " + ", ".join(missed)
                note = ", clamps " + " ".join(f"{k}:{v}" for k, v in sorted(hits.items()) if v)
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as problem:
            failure = f"error: {problem}"
        if failure:
            print(f"{name}: failed, {failure}")
            failed += 1
        else:
            print(f"{name}: passed, {counts['samples']} samples, {counts['reads']} reads, "
                  f"{counts['phases']} phases of which {counts['hops']} at hops{note}")
            passed += 1

    print(f"lo_select values played: {' '.join(map(str, sorted(covered)))}")
    print(f"run time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
