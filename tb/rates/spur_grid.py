import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import warnings

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from awg_model import lane_a, pair_b, spurs  # noqa: E402

LANES = 8
COMMON_SLOT = 13
LENGTH = spurs.SETTLE + spurs.FFT_LENGTH
SPACING = 100                   # idle cycles between shots, more than the delay-line tail
SIM_TIMEOUT = 3000


def lat_region():
    match = re.search(r"LAT_REGION\s*=\s*(\d+)", (ROOT / "rtl/common/awg_pkg.sv").read_text())
    if not match:
        raise SystemExit("LAT_REGION not found in rtl/common/awg_pkg.sv")
    return int(match.group(1))


def region(slot, offset):
    return 0x80000 | (slot << 15) | offset


# GRID
def grid():
    """Every point of the model's spur grid: lane, tuning word, amplitude and half, in its order."""
    points = []
    for name, ftw in spurs.CARRIERS:
        for dbfs in spurs.LEVELS_DBFS:
            for late in spurs.LATE_HALF:
                points.append({"index": len(points), "lane": len(points) % LANES, "carrier": name, "ftw": ftw,
                               "dbfs": dbfs, "amp": spurs.amplitude(dbfs), "late_half": late})
    return points


def shots(points):
    """Points of one half on distinct lanes share a shot. The grid alternates the halves and
    steps the lane with every point, so each half fills four lanes a shot."""
    found = []
    for late in spurs.LATE_HALF:
        own = [p for p in points if p["late_half"] == late]
        for first in range(0, len(own), 4):
            group = own[first:first + 4]
            assert len({p["lane"] for p in group}) == len(group)
            found.append({"late_half": late, "points": group})
    return found


# COMMANDS
# Variant A plays calibration mode, CAL_FTW and CAL_AMP with the constant
# full-scale envelope. The RTL takes GAIN and SKEW of variant B as 1.0 and 0 in
# calibration mode, so variant B plays table row 0 over an envelope memory
# filled with 32767 + j0 instead, which gives the same fields with the mixer
# correction in force.
def setup_commands(variant):
    lines = []
    if variant == "A":
        for lane in range(LANES):
            lines += ["w %x 0" % region(lane, 0x1000), "w %x 0" % region(lane, 0x1001)]
        lines.append("w %x 1" % region(COMMON_SLOT, 1))
        return lines
    gain = (spurs.PAIR_GAIN[0] & 0xFFFF) | ((spurs.PAIR_GAIN[1] & 0xFFFF) << 16)
    for pair in range(LANES // 2):
        for word in range(8192):
            lines.append("w %x 7fff" % region(pair, 0x4000 + word))
        for offset, value in ((0x1000, 0), (0x1001, 0), (0x1008, 0), (0x1009, gain), (0x100A, 0),
                              (0x100B, spurs.PAIR_SKEW & 0xFFFF), (0x100C, 0)):
            lines.append("w %x %x" % (region(pair, offset), value))
    lines.append("w %x 0" % region(COMMON_SLOT, 1))
    return lines


def shot_commands(variant, shot, dump):
    lines = []
    by_lane = {p["lane"]: p for p in shot["points"]}
    if variant == "A":
        for lane in range(LANES):
            point = by_lane.get(lane)
            ftw, amp = (point["ftw"], point["amp"]) if point else (0, 0)
            lines += ["w %x %x" % (region(lane, 0x1002), ftw), "w %x %x" % (region(lane, 0x1003), amp & 0xFFFF)]
    else:
        for pair in range(LANES // 2):
            point = by_lane.get(2 * pair) or by_lane.get(2 * pair + 1)
            ftw, amp = (point["ftw"], point["amp"]) if point else (0, 0)
            lines += ["w %x %x" % (region(pair, 0), ftw), "w %x %x" % (region(pair, 1), amp & 0xFFFF),
                      "w %x 0" % region(pair, 2)]
    lines += ["i %d" % SPACING, "s %d %d %d" % (shot["late_half"], LENGTH, dump)]
    return lines


def expected(variant, shot):
    """Model codes [lane, t] of one shot, zero on lanes that carry no point."""
    codes = np.zeros((LANES, LENGTH), dtype=np.int64)
    late = shot["late_half"]
    for point in shot["points"]:
        lane = point["lane"]
        if variant == "A":
            codes[lane] = lane_a.render_cal(lane, point["ftw"], point["amp"], 0, late, (0, 0), LENGTH)
        else:
            pair = lane // 2
            codes[2 * pair:2 * pair + 2] = pair_b.render_cal(pair, point["ftw"], point["amp"], (0, 0), late, (0, 0),
                                                            (0, 0), LENGTH, gain=spurs.PAIR_GAIN,
                                                            skew=spurs.PAIR_SKEW)
    return codes


# BUILD AND RUN
def build(variant, out):
    unit = "awg_region_%s" % variant.lower()
    sources = sorted((ROOT / "tb/prims").glob("*.v")) + sorted((ROOT / "rtl/common").glob("*.sv")) + \
        sorted((ROOT / "rtl/region").glob("*.sv"))
    objdir = out / ("obj_%s" % variant)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "3", "-O3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-USERFATAL", "-Werror-USERERROR",
               "-DUNIT=%s" % unit, "--top-module", "tb_spurs", "-Mdir", str(objdir), "-o", "tb_spurs",
               *map(str, sources), str(ROOT / "tb/rates/tb_spurs.sv")]
    log = out / ("build_%s.log" % variant)
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise RuntimeError("build of %s failed, see %s" % (unit, log))
    return objdir / "tb_spurs"


def read_codes(path):
    text = path.read_bytes()
    with warnings.catch_warnings():
        warnings.simplefilter("ignore", DeprecationWarning)
        return np.fromstring(text, dtype=np.int64, sep=" ")


def run(variant, out, binary=None, plant=None, simulate=True):
    """Replay the grid of one variant. Returns the points with their spur figure, and the problems.
    Without simulate the codes of the last run are judged again, for a planted fault."""
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if binary is None and simulate:
        binary = build(variant, out)
    lat = lat_region()
    first = lat - 1
    dump = first + LENGTH + 8
    plan = shots(grid())
    commands = setup_commands(variant)
    for shot in plan:
        commands += shot_commands(variant, shot, dump)
    command_file = out / ("commands_%s.txt" % variant)
    code_file = out / ("codes_%s.txt" % variant)
    sim_out = out / ("sim_%s.out" % variant)
    if simulate:
        command_file.write_text("\n".join(commands) + "\n")
        for stale in (code_file, sim_out):
            if stale.exists():
                stale.unlink()
        result = subprocess.run([str(binary), "+commands=%s" % command_file, "+codes=%s" % code_file],
                                capture_output=True, text=True, timeout=SIM_TIMEOUT)
        sim_out.write_text(result.stdout + result.stderr)
    simulated = time.time() - started

    problems = []
    said = sim_out.read_text() if sim_out.exists() else ""
    if not re.search(r"^shots %d$" % len(plan), said, re.M):
        problems.append("simulator did not report %d shots: %s" % (len(plan), said.strip()[-200:]))
    values = read_codes(code_file) if code_file.exists() else np.zeros(0, dtype=np.int64)
    if plant == "truncate":
        values = values[:values.size * 2 // 3]
    if values.size != len(plan) * dump * LANES:
        problems.append("%d codes written, %d expected" % (values.size, len(plan) * dump * LANES))
        return [], problems, simulated
    rows = values.reshape(len(plan), dump, LANES)

    points = []
    for number, shot in enumerate(plan):
        want = expected(variant, shot)
        if plant == "code" and number == len(plan) // 2:
            want[shot["points"][0]["lane"], LENGTH // 2] += 1
        got = rows[number, first:first + LENGTH].T
        before = rows[number, :first]
        if before.any():
            problems.append("shot %d: output before t = 0" % number)
        bad = np.argwhere(got != want)
        if len(bad):
            lane, t = bad[0]
            problems.append("shot %d: %d codes differ, first lane %d t=%d got %d expected %d" %
                            (number, len(bad), lane, t, got[lane, t], want[lane, t]))
        for point in shot["points"]:
            dbc, worst = spurs.spur_dbc(got[point["lane"]], point["ftw"])
            points.append(dict(point, variant=variant, spur_dbc=round(float(dbc), 2),
                               spur_freq_hz=worst * spurs.SAMPLE_RATE / spurs.FFT_LENGTH,
                               peak_code=int(np.abs(got[point["lane"]]).max()), exact=not len(bad)))
    points.sort(key=lambda p: p["index"])
    return points, problems, simulated


def main():
    parser = argparse.ArgumentParser(description="Replay the spur grid through a channel region.")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--binary", type=pathlib.Path, help="a testbench already built")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--plant", choices=("code", "truncate"),
                        help="judge the codes of the last run again with a wrong expected code or cut short")
    args = parser.parse_args()
    started = time.time()
    if args.build_only:
        args.out.mkdir(parents=True, exist_ok=True)
        try:
            build(args.variant, args.out)
        except (RuntimeError, OSError) as error:
            print("FAIL spurs %s: %s" % (args.variant, error))
            return 1
        return 0
    try:
        points, problems, simulated = run(args.variant, args.out, args.binary, args.plant, args.plant is None)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        points, problems, simulated = [], ["%s" % error], 0.0
    expected_count = len(spurs.CARRIERS) * len(spurs.LEVELS_DBFS) * len(spurs.LATE_HALF)
    if len(points) != expected_count:
        problems.append("%d points measured, %d in the grid" % (len(points), expected_count))
    below = [p for p in points if p["spur_dbc"] < spurs.BAR_DBC]
    worst = min(points, key=lambda p: p["spur_dbc"]) if points else None
    summary = {"variant": args.variant, "points": points, "problems": problems, "worst": worst,
               "below_bar": len(below), "bar_dbc": spurs.BAR_DBC, "simulated_s": round(simulated, 1),
               "seconds": round(time.time() - started, 1)}
    name = "spurs_%s.json" % args.variant if args.plant is None else "spurs_%s_%s.json" % (args.variant, args.plant)
    (args.out / name).write_text(json.dumps(summary, indent=1) + "\n")
    for problem in problems:
        print("FAIL spurs %s: %s" % (args.variant, problem))
    for point in below:
        print("FAIL spurs %s: lane %d %s %d dBFS late half %d at %.2f dBc" % (
            args.variant, point["lane"], point["carrier"], point["dbfs"], point["late_half"], point["spur_dbc"]))
    if worst:
        print("spurs %s: %d points, every code %s, worst %.2f dBc (%s, %d dBFS, late half %d, lane %d), "
              "%d below %.0f dBc, %.0f s" % (args.variant, len(points),
                                             "identical to the model" if not problems else "NOT identical",
                                             worst["spur_dbc"], worst["carrier"], worst["dbfs"], worst["late_half"],
                                             worst["lane"], len(below), spurs.BAR_DBC, time.time() - started))
    return 1 if problems or below or not points else 0


if __name__ == "__main__":
    sys.exit(main())
