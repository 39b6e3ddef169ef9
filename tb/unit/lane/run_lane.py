#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
COMMON_SLOT = 13
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from awg_model import lane_a  # noqa: E402
from awg_model import scenario as scen  # noqa: E402

LANES = 8
READ_DELAY = 7          # bus_read at the ports to bus_rvalid at the ports
THETA_DELAY = 7         # hop_apply of sample n at the ports to theta[n] on lo_phase
HOP_LEAD = 16
RESET_CYCLES = 4
QUIET_CYCLES = 40
IDLE_GROUP = 1

RTL = [
    "tb/prims/MULT18X18D.v",
    "tb/prims/DP16KD.v",
    "rtl/common/awg_pkg.sv",
    "rtl/common/awg_fracdelay_pkg.sv",
    "rtl/common/awg_mult18.sv",
    "rtl/common/awg_bram.sv",
    "rtl/common/awg_sine_rom.sv",
    "rtl/region/awg_lane_input.sv",
    "rtl/region/awg_lane_flush.sv",
    "rtl/region/awg_hop_table.sv",
    "rtl/region/awg_nco.sv",
    "rtl/region/awg_carrier.sv",
    "rtl/region/awg_envelope.sv",
    "rtl/region/awg_scale.sv",
    "rtl/region/awg_lane_output.sv",
    "rtl/region/awg_lane_real.sv",
    "rtl/region/awg_region_boundary.sv",
    "rtl/region/awg_region_a.sv",
]

# CONTROL BITS OF A VECTOR LINE
RST, WRITE, READ, LOAD, APPLY, PLAY, START, LATE, MUTE = (1 << b for b in range(9))
RVALID = 1 << 12
THETA_CHECK = 1 << 13
NO_CHECK = 1 << 14


def lat_region():
    text = (ROOT / "rtl/common/awg_pkg.sv").read_text()
    match = re.search(r"LAT_REGION\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("LAT_REGION not found in awg_pkg.sv")
    return int(match.group(1))


def region_address(slot, offset):
    return 0x80000 | (slot << 15) | offset


class Vectors:
    """Cycle-indexed inputs and expectations, grown on demand."""

    def __init__(self):
        self.rows = []

    def row(self, cycle):
        while len(self.rows) <= cycle:
            self.rows.append({"ctrl": 0, "addr": 0, "wdata": 0, "index": 0, "mask": 0, "group": 0,
                              "rexp": 0, "theta": (0, 0), "dac": [0] * LANES, "lo": 0})
        return self.rows[cycle]

    def set(self, cycle, bits):
        self.row(cycle)["ctrl"] |= bits

    def write(self, cycle, address, data):
        row = self.row(cycle)
        row["ctrl"] |= WRITE
        row["addr"] = address
        row["wdata"] = data & 0xFFFFFFFF

    def read(self, cycle, address, expected):
        row = self.row(cycle)
        row["ctrl"] |= READ
        row["addr"] = address
        answer = self.row(cycle + READ_DELAY)
        answer["ctrl"] |= RVALID
        answer["rexp"] = expected & 0xFFFFFFFF

    def expect(self, cycle, lane, code, group):
        row = self.row(cycle)
        row["mask"] |= 1 << lane
        row["dac"][lane] = int(code) & 0x3FFF
        row["group"] = group

    def dump(self, path):
        lines = []
        for row in self.rows:
            lo = row["lo"] << 9
            fields = [row["ctrl"] | lo, row["addr"], row["wdata"], row["index"], row["mask"], row["group"],
                      row["rexp"], row["theta"][0], row["theta"][1], *row["dac"]]
            lines.append(" ".join(f"{v:x}" for v in fields))
        path.write_text("\n".join(lines) + "\n")


def table_words(row):
    ftw, phase, amp, block = row
    return [ftw & 0xFFFFFFFF, ((phase & 0xFFFF) << 16) | (amp & 0xFFFF), block & 0xFF]


def envelope_words(envelope):
    low = envelope[0::2] & 0xFFFF
    high = envelope[1::2] & 0xFFFF
    return ((high << 16) | low).astype(np.int64)


def upload(vectors, scenario, cycle, rng):
    """Write every lane's table, envelope and registers, with read-after-write checks."""
    shadow = {}
    for lane, setup in enumerate(scenario.lanes):
        for index in sorted(setup.rows):
            words = table_words(setup.row(index))
            base = region_address(lane, 4 * index)
            # A stale word first, then the three words in a shuffled order, all back to back,
            # so every write merges into a row that is still in flight.
            vectors.write(cycle, base + 1, rng.getrandbits(32))
            cycle += 1
            for word in rng.sample(range(3), 3):
                vectors.write(cycle, base + word, words[word])
                cycle += 1
            vectors.write(cycle, base + 3, rng.getrandbits(32))
            cycle += 1
            for word in range(4):
                vectors.read(cycle, base + word, words[word] if word < 3 else 0)
                cycle += 1
            shadow[(lane, index)] = words
            cycle += rng.randrange(3)

        words = envelope_words(setup.envelope)
        used = np.flatnonzero(words)
        blocks = sorted({int(w) // 16 for w in used})
        for block in blocks:
            for k in range(16):
                w = 16 * block + k
                vectors.write(cycle, region_address(lane, 0x4000 + w), int(words[w]))
                cycle += 1
            w = 16 * block + rng.randrange(16)
            vectors.read(cycle, region_address(lane, 0x4000 + w), int(words[w]))
            cycle += 1

        cal_ftw, cal_amp = calibration_setting(scenario, lane)
        registers = [(0x1000, setup.delay & 0x7FF), (0x1001, (setup.nco[1] << 16) | setup.nco[0]),
                     (0x1002, cal_ftw), (0x1003, cal_amp & 0xFFFF)]
        for offset, value in registers:
            vectors.write(cycle, region_address(lane, offset), value)
            cycle += 1
        for offset, value in registers:
            vectors.read(cycle, region_address(lane, offset), value)
            cycle += 1

    cal_mode = int(scenario.source.get("cal_mode", 0))
    vectors.write(cycle, region_address(COMMON_SLOT, 1), cal_mode)
    cycle += 1

    # Unlisted offsets, other slots and the common slot
    for address, value in [(region_address(0, 0x0800), 0), (region_address(3, 0x1004), 0),
                           (region_address(5, 0x1009), 0), (region_address(2, 0x5000), 0),
                           (region_address(9, 0), 0), (region_address(COMMON_SLOT, 0), 0xA),
                           (region_address(COMMON_SLOT, 1), cal_mode), (region_address(COMMON_SLOT, 2), 0)]:
        vectors.read(cycle, address, value)
        cycle += 1
    return cycle + 8, shadow


def calibration_setting(scenario, lane):
    entry = scenario.source["lanes"][lane]
    return int(entry.get("cal_ftw", 0)) & 0xFFFFFFFF, scen.signed16(entry.get("cal_amp", 0))


def play_shot(vectors, scenario, shot, start, group, lat, shadow, rng):
    """Drive one shot from its first hop_apply and expect every lane's codes and LO phases."""
    late = scenario.shots[shot].late_half
    lo_select = (3 + shot) % LANES
    length = scenario.length()

    for step in scenario.steps:
        load = vectors.row(start + step.start - HOP_LEAD)
        load["ctrl"] |= LOAD
        load["index"] = step.index
        vectors.set(start + step.start, APPLY)
    vectors.set(start, START | (LATE if late else 0))
    for n in range(length):
        vectors.set(start + n, PLAY)

    # Table reads while playing, one of them in the same cycle as a hop_load
    for step in scenario.steps[1:4]:
        lane = rng.randrange(LANES)
        cycle = start + step.start - HOP_LEAD
        vectors.read(cycle, region_address(lane, 4 * step.index), shadow.get((lane, step.index), [0])[0])

    calibrating = bool(scenario.source.get("cal_mode", 0))
    codes = []
    thetas = []
    for lane in range(LANES):
        setup = scenario.lanes[lane]
        if calibrating:
            cal_ftw, cal_amp = calibration_setting(scenario, lane)
            codes.append(lane_a.render_cal(lane, cal_ftw, cal_amp, setup.delay, late, setup.nco,
                                           scenario.output_length(), n_play=length))
            fields = lane_a.cal_fields(cal_ftw, cal_amp, length)
        else:
            codes.append(lane_a.render_shot(scenario, lane, shot))
            fields = scenario.lane_fields(lane)
        thetas.append(lane_a.theta(fields["ftw"], fields["phase"], lane_a.nco_word(setup.nco, late)))

    for lane in range(LANES):
        for t, code in enumerate(codes[lane]):
            vectors.expect(start + lat - 1 + t, lane, code, group)

    # Mute acts at once: a cycle of mute at the ports zeroes the codes three cycles later.
    for first, count in scenario.source.get("mute", []):
        for cycle in range(start + first, start + first + count):
            vectors.set(cycle, MUTE)
            for lane in range(LANES):
                vectors.expect(cycle + 3, lane, 0, group)
    for n in range(length):
        row = vectors.row(start + n + THETA_DELAY)
        row["ctrl"] |= THETA_CHECK
        row["theta"] = (int(thetas[0][n]), int(thetas[lo_select][n]))
    for cycle in range(start - 2, start + length + THETA_DELAY + 2):
        vectors.row(cycle)["lo"] = lo_select

    return start + lat + len(codes[0]) + 8


def idle_checks(vectors, first):
    for cycle in range(first, len(vectors.rows)):
        row = vectors.rows[cycle]
        if row["mask"] == 0:
            for lane in range(LANES):
                vectors.expect(cycle, lane, 0, IDLE_GROUP)


def build_vectors(scenario_path, out, lat, seed):
    scenario = scen.load(scenario_path)
    rng = random.Random(seed)
    vectors = Vectors()
    for cycle in range(RESET_CYCLES):
        vectors.set(cycle, RST)
    # Outputs are unknown until the reset has passed the boundary register.
    for cycle in range(2):
        vectors.set(cycle, NO_CHECK)
    cycle, shadow = upload(vectors, scenario, RESET_CYCLES + QUIET_CYCLES, rng)

    for shot in range(len(scenario.shots)):
        start = cycle + HOP_LEAD + 4
        cycle = play_shot(vectors, scenario, shot, start, IDLE_GROUP + 1 + shot, lat, shadow, rng)
    vectors.row(cycle + 16)
    idle_checks(vectors, RESET_CYCLES + 4)
    vectors.dump(out)


def build_binary(out, override, simulator):
    sources = [ROOT / f for f in RTL]
    if override:
        sources = [override / s.name if (override / s.name).exists() else s for s in sources]
    for source in sources:
        if not source.exists():
            raise SystemExit(f"missing {source}")
    bench = ROOT / "tb/unit/lane/tb_region_a.sv"

    if simulator == "icarus":
        image = out / "tb_region_a.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), *[str(s) for s in sources], str(bench)],
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", str(image)]

    objdir = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_region_a", "-Mdir", str(objdir), "-o", "tb_region_a",
               *[str(s) for s in sources], str(bench)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(objdir / "tb_region_a")]


def main():
    parser = argparse.ArgumentParser(description="Run the region A unit testbench against the model.")
    parser.add_argument("scenarios", nargs="*", type=pathlib.Path,
                        default=[ROOT / "tests/cases/basic_a.json", ROOT / "tests/cases/hops_a.json",
                                 *sorted((ROOT / "tests/cases").glob("lane_*.json"))])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/lane/unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs four-state, so an unknown output after reset fails")
    parser.add_argument("--override", type=pathlib.Path,
                        help="folder of RTL files that replace those of the same name, for planted faults")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    started = time.time()
    binary = build_binary(args.out, args.override, args.simulator)
    lat = lat_region()
    print(f"built in {time.time() - started:.0f} s, LAT_REGION {lat}")

    passed = failed = 0
    for path in args.scenarios:
        vector_file = args.out / f"{path.stem}.vec"
        try:
            build_vectors(path, vector_file, lat, args.seed)
            result = subprocess.run([*binary, f"+vectors={vector_file}"], capture_output=True, text=True,
                                    timeout=600)
            output = result.stdout + result.stderr
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            output = f"error: {error}"
        closing = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
        for line in output.splitlines():
            if line.startswith(("MISMATCH", "cycles", "FAIL", "error", "%Error")):
                print(f"  {path.stem}: {line}")
        if not closing:
            print(f"{path.stem}: no closing line, counted as failed")
            failed += 1
            continue
        ok, bad = (int(v) for v in closing[-1])
        print(f"{path.stem}: {ok} passed, {bad} failed")
        passed += ok
        failed += bad

    print(f"run time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
