#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from awg_model import analog, calibration, correlator, montecarlo  # noqa: E402

LANES = calibration.LANES
TURN = calibration.TURN
COMMON_SLOT = 13

# REGION REGISTER OFFSETS
DELAY, NCO_OFFSET, CAL_FTW, CAL_AMP = 0x1000, 0x1001, 0x1002, 0x1003
DELAY_Q, GAIN, OFFSET, SKEW, CAL_SKEW = 0x1008, 0x1009, 0x100A, 0x100B, 0x100C
REGION_ID, CAL_MODE = 0x0000, 0x0001

SETTING_NAMES = ("tone_1", "tone_2", "tone_3", "freq", "level", "count", "settle")
SETTING_WIDTHS = (32, 32, 32, 32, 16, 16, 8)
DEFAULTS = (calibration.TONE_1, calibration.TONE_2, calibration.TONE_3, calibration.CAL_FTW_DEFAULT,
            calibration.CAL_AMP_DEFAULT, calibration.COUNT_DEFAULT, calibration.SETTLE_DEFAULT)

EVENT_KINDS = {"none": 0, "abort": 1, "reset": 2}
ADC_BITS = {"A": 1, "B": 2, "AB": 3}
EVENT_PLACES = {"setup": 0, "measure": 1, "final": 2}

# DDC output magnitude per unit of CAL_AMP at unit loop gain: half scale gives about 2^15
DDC_PER_LEVEL = 2.0


def region_address(slot, offset):
    return 0x80000 | (slot << 15) | offset


def resolve(raw):
    values = [raw.get(name, 0) for name in SETTING_NAMES]
    for value, width, name in zip(values, SETTING_WIDTHS, SETTING_NAMES):
        if not 0 <= value < (1 << width):
            raise SystemExit("setting %s = %d does not fit %d bits" % (name, value, width))
    resolved = [value or default for value, default in zip(values, DEFAULTS)]
    settings = calibration.Settings(*resolved[:3], cal_ftw=resolved[3], cal_amp=resolved[4],
                                    count=resolved[5], settle=resolved[6])
    return values, resolved, settings


def nominal_phases(variant):
    if variant == "A":
        return [0] * LANES
    return [0 if lane % 2 == 0 else -(TURN >> 2) for lane in range(LANES)]


# SYNTHETIC BOARD
def draw_board(rng, variant, spec):
    board = analog.draw_board(rng, variant)
    spread = spec.get("spread")
    if spread is not None:
        board.lane_delay[1:] = board.lane_delay[0] + rng.uniform(-spread, spread, LANES - 1)
    for lane, offset in spec.get("lane_delay", {}).items():
        board.lane_delay[int(lane)] = board.lane_delay[0] + offset
    return board


def exact_healthy(result):
    if result.power_a < calibration.LEVEL_MIN or result.power_b < calibration.LEVEL_MIN:
        return False
    left = calibration.COHERENCE_DEN * (result.cross_re ** 2 + result.cross_im ** 2)
    return left >= calibration.COHERENCE_NUM * result.power_a * result.power_b


def coherence_edge(result, want_truncated):
    """Cross term near the 63/64 bound where the 18-bit test and exact arithmetic disagree, with
    the truncated test giving want_truncated. None if the angle puts Im above Re in width."""
    re, im = result.cross_re, result.cross_im
    if abs(im).bit_length() > abs(re).bit_length():
        return None
    angle = math.atan2(im, re)
    bound = math.sqrt(63 / 64 * result.power_a * result.power_b)
    for step in range(1, 200000):
        for sign in (1, -1):
            magnitude = bound * (1 + sign * step * 1e-8)
            trial = correlator.Result(int(round(magnitude * math.cos(angle))),
                                      int(round(magnitude * math.sin(angle))),
                                      result.power_a, result.power_b)
            if abs(trial.cross_im).bit_length() > abs(trial.cross_re).bit_length():
                continue
            truncated = calibration.healthy(trial)
            if truncated == want_truncated and exact_healthy(trial) != truncated:
                return trial
    raise SystemExit("no coherence edge found")


class SyntheticBench:
    """Correlator results of a drawn board: B conj(A) turned by the path difference, powers from
    the loop gains with a little noise."""

    def __init__(self, board, variant, settings, rng, faults, tweaks=None):
        self.board = board
        self.tweaks = tweaks or {}
        self.nominal = nominal_phases(variant)
        self.settings = settings
        self.rng = rng
        self.faults = faults
        self.calls = 0
        self.pending_edges = [dict(fault) for fault in faults if "coherence_edge" in fault]

    def path(self, lane, ftw, half, corrections):
        digital = calibration.filter_phase(corrections.delay[lane], half, ftw) / TURN
        return (-ftw / 2 ** 32 * self.board.lane_delay[lane] + self.board.lane_phase[lane] / (2 * np.pi)
                + self.nominal[lane] / TURN + digital)

    def magnitude(self, lane):
        scale = 1.0
        for fault in self.faults:
            if fault.get("lane") == lane and "scale" in fault:
                scale = fault["scale"]
        return DDC_PER_LEVEL * self.settings.cal_amp * self.board.lane_gain[lane] * scale

    def measure(self, sel, ftw, half, corrections):
        call = self.calls
        self.calls += 1
        turns = -ftw / 2 ** 32 * self.board.adc_delay[1] + self.board.adc_phase[1] / (2 * np.pi)
        if sel:
            turns += self.path(sel, ftw, half, corrections) - self.path(0, ftw, half, corrections)
        turns += self.tweaks.get(call, 0) / TURN
        count = self.settings.count
        level_a, level_b = self.magnitude(0), self.magnitude(sel)
        power_a = count * level_a ** 2 * (1 + self.rng.uniform(1e-5, 1e-3))
        power_b = count * level_b ** 2 * (1 + self.rng.uniform(1e-5, 1e-3))
        cross = count * level_a * level_b

        for fault in self.faults:
            if fault.get("call") != call:
                continue
            if "power_a" in fault:
                power_a = fault["power_a"]
                cross = 0.999 * math.sqrt(power_a * power_b)
            if "power_b" in fault:
                power_b = fault["power_b"]
                cross = 0.999 * math.sqrt(power_a * power_b)
            if "coherence" in fault:
                cross = fault["coherence"] * math.sqrt(power_a * power_b)

        result = correlator.Result(int(round(cross * math.cos(2 * np.pi * turns))),
                                   int(round(cross * math.sin(2 * np.pi * turns))),
                                   int(round(power_a)), int(round(power_b)))
        for fault in self.pending_edges:
            if call >= fault["from_call"] and not fault.get("done"):
                edge = coherence_edge(result, fault["coherence_edge"] == "pass")
                if edge is not None:
                    fault["done"] = True
                    fault["call"] = call
                    result = edge
        return result


# ONE CALIBRATION
def run_model(variant, board, settings, rng, description, tweaks=None):
    calls = []
    if description.get("bench"):
        lanes = montecarlo.Lanes(variant)
        bench = montecarlo.Bench(board, lanes, settings, rng)
        source = bench.measure
        nominal = lanes.nominal()
        edges = []
    else:
        faults = [fault for fault in description.get("faults", []) if "tie" not in fault]
        bench = SyntheticBench(board, variant, settings, rng, faults, tweaks)
        source = bench.measure
        nominal = bench.nominal
        edges = bench.pending_edges

    def measure(sel, ftw, half, corrections):
        result = source(sel, ftw, half, corrections)
        calls.append((sel, ftw, half, list(corrections.delay), [list(pair) for pair in corrections.nco],
                      [list(pair) for pair in corrections.cal_skew], result))
        return result

    outcome = calibration.calibrate(measure, variant, settings, nominal)
    for edge in edges:
        if not edge.get("done"):
            raise SystemExit("coherence edge not placed")
    return calls, outcome, edges


# ROUNDING TIES
# A tie is placed by turning one measurement's cross term by a few 2^-24 turn until the rounded
# step of the sequence lands exactly on a half, with the sign asked for.
def call_index(lane, tone):
    return 4 + 3 * (lane - 1) + tone


def phase_call(lane, half):
    return 4 + 3 * (LANES - 1) + (LANES - 1) * half + lane - 1


def intermediates(calls, outcome, settings):
    angles = [calibration.cordic_angle(call[-1].cross_re, call[-1].cross_im) for call in calls]
    tones = (settings.tone_1, settings.tone_2, settings.tone_3)
    mismatch = dict(zip(tones + (settings.cal_ftw,), angles[:4]))
    slope, measured = [0] * LANES, [0] * LANES
    span = settings.tone_3 - settings.tone_1
    for lane in range(1, LANES):
        p1, p2, p3 = (calibration.wrap_phase(angles[call_index(lane, tone)] - mismatch[ftw])
                      for tone, ftw in enumerate(tones))
        slope[lane] = calibration.wrap_phase(p2 - p1)
        coarse = calibration.coarse_delay(p1, p2, settings.tone_1, settings.tone_2)
        predicted = calibration.div_round(-coarse * span, 1 << 20)
        value = calibration.wrap_phase(p3 - p1)
        measured[lane] = value + TURN * calibration.div_round(predicted - value, TURN)
    total = sum(outcome.delay_estimate)
    target = calibration.div_round(total, LANES << 6) << 6
    return {"slope": slope, "measured": measured, "total": total, "target": target,
            "delay": outcome.delay_estimate, "phase": outcome.phase_estimate}


def tie_value(tie, lane, values, settings):
    """Numerator and divisor of the rounded step a tie aims at."""
    kind = tie["tie"]
    if kind == "coarse":
        return -values["slope"][lane] << 20, settings.tone_2 - settings.tone_1
    if kind == "fine":
        return -values["measured"][lane] << 20, settings.tone_3 - settings.tone_1
    if kind == "target":
        return values["total"], LANES << 6
    if kind == "delay":
        return values["target"] - values["delay"][lane], 64
    if kind == "nco":
        return -values["phase"][lane][tie.get("half", 0)], 256
    raise SystemExit("unknown tie %s" % kind)


def on_delay_edge(delays, lane):
    """True when moving the lane's delay estimate one unit toward zero changes a DELAY value."""
    moved = list(delays)
    moved[lane] -= 1 if delays[lane] > 0 else -1
    return calibration.delay_registers(delays) != calibration.delay_registers(moved)


def tie_holds(tie, lane, values, settings):
    numerator, divisor = tie_value(tie, lane, values, settings)
    sign = 1 if numerator > 0 else -1
    if tie.get("edge") and not on_delay_edge(values["delay"], lane):
        return False
    return divisor % 2 == 0 and abs(numerator) % divisor == divisor // 2 and sign == tie["sign"]


def tie_call(tie, lane):
    if tie["tie"] == "coarse":
        return call_index(lane, 1)
    if tie["tie"] == "nco":
        return phase_call(lane, tie.get("half", 0))
    return call_index(lane, 2)


def tie_steps(tie, lane, values, settings, placed):
    """Angle changes to try, in 2^-24 turn, nearest first."""
    numerator, divisor = tie_value(tie, lane, values, settings)
    if tie["tie"] in ("coarse", "fine", "nco"):
        # the numerator moves by -scale per unit of angle and must reach D/2 modulo D
        scale = 1 if tie["tie"] == "nco" else 1 << 20
        common = math.gcd(scale, divisor)
        if (numerator - divisor // 2) % common:
            return []
        period = divisor // common
        first = (numerator - divisor // 2) // common * pow(scale // common, -1, period) % period
        first -= period if first >= period // 2 else 0
        steps = sorted((first + k * period for k in range(-2, 3)), key=abs)
        if tie.get("edge"):
            # A fine tie whose rounding is seen in DELAY: one period moves the estimate by one unit.
            steps = []
            for k in sorted(range(-100, 101), key=abs):
                step = first + k * period
                delays = list(values["delay"])
                delays[lane] = calibration.div_round(-(values["measured"][lane] + step) << 20, divisor)
                if on_delay_edge(delays, lane):
                    steps.append(step)
        return [step + jitter for step in steps[:6] for jitter in (0, 1, -1, 2, -2, 3, -3)]
    # Delay and target ties: pick the lane's new delay estimate arithmetically, then turn its F3
    # result to the middle of the angle range that gives it.
    span = settings.tone_3 - settings.tone_1
    choices = []
    for change in sorted(range(-400, 401), key=abs):
        trial = dict(values)
        trial["delay"] = list(values["delay"])
        trial["delay"][lane] += change
        trial["total"] = sum(trial["delay"])
        trial["target"] = calibration.div_round(trial["total"], LANES << 6) << 6
        if tie_holds(tie, lane, trial, settings) and all(
                tie_holds(old, old_lane, trial, settings) for old, old_lane in placed):
            wanted = -trial["delay"][lane] * span / (1 << 20)
            choices.append(int(round(wanted)) - values["measured"][lane])
        if len(choices) == 4:
            break
    return choices


def place_ties(variant, board, settings, seed, description):
    ties = [fault for fault in description.get("faults", []) if "tie" in fault]
    tweaks, placed = {}, []
    if not ties:
        return tweaks, []

    def attempt(trial):
        calls, outcome, _ = run_model(variant, board, settings, np.random.default_rng(seed), description, trial)
        return calls, outcome, intermediates(calls, outcome, settings)

    calls, outcome, values = attempt(tweaks)
    for tie in ties:
        lanes = [tie["lane"]] if "lane" in tie else list(range(1, LANES))
        if variant == "B" and tie["tie"] == "nco":
            lanes = [lane for lane in lanes if lane % 2 == 0]
        found = False
        for lane in lanes:
            if any(call == tie_call(tie, lane) for call in tweaks):
                continue
            for step in tie_steps(tie, lane, values, settings, placed):
                trial = dict(tweaks)
                trial[tie_call(tie, lane)] = step
                trial_calls, trial_outcome, trial_values = attempt(trial)
                if tie_holds(tie, lane, trial_values, settings) and all(
                        tie_holds(old, old_lane, trial_values, settings) for old, old_lane in placed):
                    tweaks, values = trial, trial_values
                    placed.append((tie, lane))
                    found = True
                    break
            if found:
                break
        if not found:
            raise SystemExit("tie %s not placed" % tie)
    return tweaks, ["%s%+d@%d" % (tie["tie"], tie["sign"], lane) for tie, lane in placed]


# OVERRANGE
# Counted output j is formed from samples 64 j to 64 j + 735 of the measurement.
def overrange_window(settings):
    first = 64 * settings.settle
    return first, 64 * (settings.settle + settings.count - 1) + 735


def overrange_plants(run, settings, measurements, name):
    first, last = overrange_window(settings)
    places = {"first": first, "last": last, "before": first - 1, "after": last + 1}
    plants = []
    for plant in run.get("overrange", []):
        sample = places[plant["sample"]] if isinstance(plant["sample"], str) else plant["sample"]
        sample += plant.get("offset", 0)
        if not 0 <= plant["measurement"] < measurements or sample < 0:
            raise SystemExit("%s: overrange sample %s outside the sequence" % (name, plant))
        plants.append((plant["measurement"], sample, ADC_BITS[plant["adc"]]))
    inside = any(first <= sample <= last for _, sample, _ in plants)
    return plants, inside


def packed(pair):
    return ((pair[1] & 0xFFFF) << 16) | (pair[0] & 0xFFFF)


def correction_fields(delay, nco, cal_skew):
    owners = [packed(pair) for pair in nco] + [0] * (LANES - len(nco))
    return ([value & 0x7FF for value in delay] + owners + [packed(pair) for pair in cal_skew])


def hex_line(keyword, values):
    return keyword + " " + " ".join("%x" % value for value in values)


# INITIAL REGISTER FILE
def initial_registers(rng, variant, description):
    slots = LANES if variant == "A" else LANES // 2
    fixed = description.get("registers", "random")
    registers = {}
    for slot in range(slots):
        def value(bits):
            return 0 if fixed == "zero" else int(rng.integers(0, 1 << bits))
        registers[region_address(slot, DELAY)] = value(11)
        registers[region_address(slot, NCO_OFFSET)] = value(32)
        registers[region_address(slot, CAL_FTW)] = value(32)
        registers[region_address(slot, CAL_AMP)] = value(16)
        if variant == "B":
            registers[region_address(slot, DELAY_Q)] = value(11)
            registers[region_address(slot, CAL_SKEW)] = value(32)
            registers[region_address(slot, GAIN)] = int(rng.integers(0, 1 << 32))
            registers[region_address(slot, OFFSET)] = int(rng.integers(0, 1 << 32))
            registers[region_address(slot, SKEW)] = int(rng.integers(0, 1 << 16))
        registers[region_address(slot, 0)] = int(rng.integers(0, 1 << 32))
    registers[region_address(COMMON_SLOT, REGION_ID)] = 0xA if variant == "A" else 0xB
    registers[region_address(COMMON_SLOT, CAL_MODE)] = 0
    return registers


def build_case(path, out_dir):
    description = json.loads(path.read_text())
    name = path.stem.replace("cal_engine_", "")
    variant = description["variant"]
    if variant not in ("A", "B"):
        raise SystemExit("%s: variant must be A or B" % path)
    rng = np.random.default_rng(description["seed"])
    board = draw_board(rng, variant, description.get("board", {}))
    bus = description.get("bus", {})

    lines = ["case %s" % name,
             hex_line("variant", [0xA if variant == "A" else 0xB]),
             hex_line("bus", [bus.get("ready", 70), bus.get("bursts", 10), *bus.get("read_latency", [7, 12]),
                              *bus.get("rx_delay", [40, 160]), description["seed"] & 0xFFFFFFFF | 1]),
             hex_line("pokes", [1 if description.get("idle_pokes") else 0]),
             hex_line("receiver", [1 if description.get("rx_after_window") else 0])]
    for address, value in initial_registers(rng, variant, description).items():
        lines.append(hex_line("register", [address, value]))

    summary = []
    for index, run in enumerate(description["runs"]):
        raw, resolved, settings = resolve(run.get("settings", {}))
        merged = {**description, **run}
        run_seed = [description["seed"], index]
        tweaks, ties = {}, []
        if not merged.get("bench"):
            tweaks, ties = place_ties(variant, board, settings, run_seed, merged)
        calls, outcome, edges = run_model(variant, board, settings, np.random.default_rng(run_seed), merged,
                                          tweaks)
        event = run.get("event", {"kind": "none"})
        kind = EVENT_KINDS[event["kind"]]
        if event.get("at") == "measure" and event.get("offset", 0) < 1:
            raise SystemExit("%s: an event in a measurement needs an offset of at least 1" % path.name)
        place = EVENT_PLACES.get(event.get("at", "setup"), 0)
        lines.append(hex_line("run", [run.get("gap", 20), kind, place, event.get("index", 0),
                                      event.get("offset", 0), event.get("length", 4)]))
        lines.append(hex_line("settings", raw))
        lines.append(hex_line("expect", resolved))
        for sel, ftw, half, delay, nco, cal_skew, result in calls:
            lines.append(hex_line("measure", [sel, ftw, half,
                                              result.cross_re & ((1 << 54) - 1), result.cross_im & ((1 << 54) - 1),
                                              result.power_a, result.power_b]
                                  + correction_fields(delay, nco, cal_skew)))
        corrections = outcome.corrections
        plants, inside = overrange_plants(run, settings, len(calls), path.name)
        if plants and not description.get("rx_after_window"):
            raise SystemExit("%s: overrange samples need rx_after_window" % path.name)
        cause = 2 if inside else 0 if outcome.valid else 1
        lines.append(hex_line("flood", [1 if run.get("flood") else 0]))
        for plant in plants:
            lines.append(hex_line("overrange", plant))
        lines.append(hex_line("cause", [cause]))
        lines.append(hex_line("outcome", [int(outcome.valid)]
                              + correction_fields(corrections.delay, corrections.nco, corrections.cal_skew)))
        summary.append("%s %s%s" % ("valid" if outcome.valid else "invalid", event["kind"],
                                   "".join(" edge@%d" % edge["call"] for edge in edges)
                                   + "".join(" " + tie for tie in ties) + " cause %d" % cause))
        expected_valid = run.get("expect_valid")
        if expected_valid is not None and expected_valid != outcome.valid:
            raise SystemExit("%s: the model gives valid=%s, the case expects %s"
                             % (path.name, outcome.valid, expected_valid))
        expected_cause = run.get("expect_cause")
        if expected_cause is not None and expected_cause != cause:
            raise SystemExit("%s: the cause is %d, the case expects %d" % (path.name, cause, expected_cause))
    lines.append("end")
    out = out_dir / (name + ".txt")
    out.write_text("\n".join(lines) + "\n")
    return name, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/unit_cal/cases")
    args = parser.parse_args()
    cases = args.cases or sorted((ROOT / "tests/cases").glob("cal_engine_*.json"))
    if not cases:
        raise SystemExit("no cal_engine_*.json cases")
    args.out.mkdir(parents=True, exist_ok=True)
    for path in cases:
        name, summary = build_case(path, args.out)
        print("%-14s %s" % (name, ", ".join(summary)))


if __name__ == "__main__":
    main()
