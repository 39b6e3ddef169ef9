import json
import math

import numpy as np
import pytest

from awg_model import dither as lfsr
from awg_model import lane_a, scenario, tables, vectors
from conftest import CASES

# REFERENCE
# A plain per-sample reading of the variant A arithmetic, sharing nothing with the model but the
# filter coefficients.

QUARTER = [int(math.floor(131071 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5)) for i in range(1024)]


def ref_quarter(p):
    p %= 4096
    q, i = p >> 10, p & 1023
    value = QUARTER[i] if q in (0, 2) else QUARTER[1023 - i]
    return value if q < 2 else -value


def ref_sine_cosine(theta):
    p = theta >> 20
    u = (theta >> 12) & 255
    big_s, big_c = ref_quarter(p), ref_quarter(p + 1024)
    w = 201 * (2 * u - 255)
    s = max(-131071, min(131071, big_s + ((big_c * w + (1 << 25)) >> 26)))
    c = max(-131071, min(131071, big_c - ((big_s * w + (1 << 25)) >> 26)))
    return s, c


def ref_bits(lane, count):
    seed = (0xA5A5A5A5 + (lane + 1) * 0x100000001) % (1 << 41)
    bits = [(seed >> j) & 1 for j in range(41)]
    for j in range(41, count):
        bits.append(bits[j - 41] ^ bits[j - 38])
    return bits[:count]


def ref_dither(lane, count):
    bits = ref_bits(lane, 16 * count)
    values = []
    for t in range(count):
        r1 = sum(bits[16 * t + i] << i for i in range(8))
        r2 = sum(bits[16 * t + 8 + i] << i for i in range(8))
        values.append(r1 - r2)
    return values


def ref_steps(source):
    steps, start = [], 0
    for entry in source["program"][:1024]:
        duration = max(int(entry["duration"]), 32)
        steps.append((start, duration, int(entry["index"]), int(entry.get("markers", 0))))
        start += duration
        if entry.get("last", False):
            break
    return steps


def ref_signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def ref_fields(source, lane, key="lanes"):
    """Per-sample (ftw, phase, amp, seg, offset in step) straight from the scenario text."""
    entry = source[key][lane]
    rows = {int(k): v for k, v in entry.get("table", {}).items()}
    out = []
    for start, duration, index, _ in ref_steps(source):
        ftw, phase, amp, seg = rows.get(index, [0, 0, 0, 0])
        for k in range(duration):
            out.append((int(ftw) & 0xFFFFFFFF, int(phase) & 0xFFFF, ref_signed16(amp), int(seg) & 0xFF, k))
    return out


def ref_envelope(source, lane):
    memory = [0] * 8192
    for block, samples in source["lanes"][lane].get("envelope", {}).items():
        for k, value in enumerate(samples):
            memory[32 * int(block) + k] = ref_signed16(value)
    return memory


def ref_delay(xs, corr, late_half, n_out):
    corr = ((corr + 1024) & 2047) - 1024
    d64 = max(192, min(1215, 512 + corr + 32 * late_half))
    dint, f = (d64 >> 6) - 3, d64 & 63
    z = []
    for t in range(n_out):
        total = 0
        for j in range(8):
            n = t - dint - j
            if 0 <= n < len(xs):
                total += int(tables.FRACDELAY[f][j]) * xs[n]
        z.append(total)
    return z


def ref_output(v, lane, use_dither=True):
    dith = ref_dither(lane, len(v)) if use_dither else [0] * len(v)
    out = []
    for t, value in enumerate(v):
        value = max(-8192 * 256, min(8191 * 256, value))
        d = 0 if value == 0 else dith[t]
        out.append(max(-8192, min(8191, (value + d + 128) >> 8)))
    return out


def ref_lane(source, lane, shot, use_dither=True):
    entry = source["lanes"][lane]
    late_half = int(source["shots"][shot].get("late_half", 0))
    nco = int(entry.get("nco", [0, 0])[late_half]) & 0xFFFF
    envelope = ref_envelope(source, lane)
    acc, xs = 0, []
    for ftw, phase, amp, seg, k in ref_fields(source, lane):
        theta = (acc + (phase << 16) + (nco << 16)) % (1 << 32)
        s, _ = ref_sine_cosine(theta)
        e = envelope[(32 * seg + k) % 8192]
        g = (e * amp) >> 14
        xs.append((g * s) >> 16)
        acc = (acc + ftw) % (1 << 32)
    n_out = len(xs) + scenario.OUTPUT_TAIL
    z = ref_delay(xs, int(entry.get("delay", 0)), late_half, n_out)
    return ref_output([value >> 12 for value in z], lane, use_dither)


def load(name):
    return json.loads((CASES / name).read_text())


# BROKEN MODELS

def _accumulator_cleared_at_hops(ftw):
    ftw = np.asarray(ftw, dtype=np.int64)
    acc = np.zeros(len(ftw), dtype=np.int64)
    for n in range(1, len(ftw)):
        acc[n] = 0 if ftw[n] != ftw[n - 1] else (acc[n - 1] + ftw[n - 1]) & 0xFFFFFFFF
    return acc


def _wrapping_dac_code(v, lane, dither=True, mute=None):
    dith = np.where(v == 0, 0, lfsr.dither(lane, len(v))) if dither else 0
    out = (v + dith + 128) >> 8
    return ((out + 8192) & 0x3FFF) - 8192


def _late_fields(original):
    def fields(self, channel):
        result = original(self, channel)
        for key in ("amp", "phase", "env"):
            if key in result:
                result[key] = np.concatenate([result[key][:1], result[key][:-1]])
        return result
    return fields


def _lane_skewed_render(original):
    def render(fields, lane, delay_corr, late_half, nco, n_out, dither=True, mute=None):
        return original(fields, lane, delay_corr + (lane == 5), late_half, nco, n_out, dither=dither, mute=mute)
    return render


def _plant(monkeypatch, fault):
    if fault == "accumulator":
        monkeypatch.setattr(lane_a, "accumulator", _accumulator_cleared_at_hops)
    elif fault == "wrap":
        monkeypatch.setattr(lane_a, "dac_code", _wrapping_dac_code)
    elif fault == "late_fields":
        monkeypatch.setattr(scenario.Scenario, "channel_fields", _late_fields(scenario.Scenario.channel_fields))
    elif fault == "lane_delay":
        monkeypatch.setattr(lane_a, "render", _lane_skewed_render(lane_a.render))
    elif fault == "lfsr_tap":
        monkeypatch.setattr(lfsr, "LFSR_TAP", 37)
        lfsr._values.cache_clear()
    elif fault is not None:
        raise ValueError(fault)


FAULTS = [None, "accumulator", "late_fields", "lane_delay", "lfsr_tap"]


# CHECKS

def check_bit_exact(name, lanes=range(8)):
    source = load(name)
    for shot in range(len(source["shots"])):
        for lane in lanes:
            model = lane_a.render_shot(source, lane, shot)
            reference = ref_lane(source, lane, shot)
            assert len(model) == len(reference)
            mismatch = np.flatnonzero(np.asarray(model) != np.asarray(reference))
            assert len(mismatch) == 0, f"{name} lane {lane} shot {shot} differs from t = {mismatch[:5]}"


def hop_source(ftws, phases, amps, duration=32):
    """One lane, one row per step, constant full-scale envelope, nominal delay."""
    rows = {str(k): [f, p, a, 0] for k, (f, p, a) in enumerate(zip(ftws, phases, amps))}
    lane = {"table": rows, "envelope": {"0": [32767] * 32}, "delay": 0, "nco": [0, 0]}
    empty = {"table": {}, "envelope": {}, "delay": 0, "nco": [0, 0]}
    program = [{"index": k, "duration": duration, "markers": 0, "last": k == len(ftws) - 1} for k in range(len(ftws))]
    return {"variant": "A", "lanes": [lane] + [empty] * 7, "program": program, "shots": [{"late_half": 0}]}


def check_phase_continuity():
    """Codes follow the ideal carrier whose phase is the running sum of every tuning word so far."""
    rng = np.random.default_rng(7)
    ftws = [int(v) for v in rng.integers(0, 1 << 31, 24)]
    source = hop_source(ftws, [0] * 24, [32767] * 24)
    codes = lane_a.render_shot(source, 0, 0, dither=False)
    acc, phases = 0, []
    for ftw in ftws:
        for _ in range(32):
            phases.append(acc)
            acc = (acc + ftw) % (1 << 32)
    expected = 131071 / 16 * 65534 / 65536 * np.sin(2 * np.pi * np.asarray(phases) / 2 ** 32)
    got = codes[lane_a.NOMINAL_DELAY:lane_a.NOMINAL_DELAY + len(phases)]
    assert np.abs(got - expected).max() <= 1.5


def first_difference(a, b):
    diff = np.flatnonzero(np.asarray(a) != np.asarray(b))
    return int(diff[0]) if len(diff) else None


def check_hop_timing():
    """A change of each field in step 3 shows first at its own sample at the DAC."""
    base = ([0x1234567, 0x2345678, 0x3456789, 0x0456789, 0x5678901],
            [0x1000, 0x2000, 0x3000, 0x4000, 0x5000],
            [20000, 21000, 22000, 23000, 24000])
    reference = lane_a.render_shot(hop_source(*base), 0, 0, dither=False)
    start = 3 * 32
    changes = {"ftw": (0, 0x40000000, 1), "phase": (1, 0x9000, 0), "amp": (2, -15000, 0)}
    for field, (position, value, lag) in changes.items():
        varied = [list(v) for v in base]
        varied[position][3] = value
        codes = lane_a.render_shot(hop_source(*varied), 0, 0, dither=False)
        assert first_difference(reference, codes) == start + lane_a.NOMINAL_DELAY + lag, field

    source = hop_source(*base)
    source["lanes"][0]["envelope"]["1"] = [-32768] * 32
    source["lanes"][0]["table"]["3"][3] = 1
    codes = lane_a.render_shot(source, 0, 0, dither=False)
    assert first_difference(reference, codes) == start + lane_a.NOMINAL_DELAY, "segment"


def check_lane_latency():
    source = load("basic_a.json")
    fields = scenario.load(source).lane_fields(2)
    plain = [lane_a.render(fields, lane, -23, 0, (0x1000, 0), 400, dither=False) for lane in range(8)]
    dithered = [lane_a.render(fields, lane, -23, 0, (0x1000, 0), 400) for lane in range(8)]
    for lane in range(8):
        assert np.array_equal(plain[lane], plain[0]), f"lane {lane}"
        assert np.abs(dithered[lane] - plain[0]).max() <= 1, f"lane {lane}"


def check_saturation():
    """hops_a drives the filter past full scale both ways, and every such sample stays at the rail."""
    source = load("hops_a.json")
    parsed = scenario.load(source)
    over = under = 0
    for shot, entry in enumerate(parsed.shots):
        for lane in range(8):
            fields = parsed.lane_fields(lane)
            s = lane_a.carrier(fields, parsed.lanes[lane].nco, entry.late_half)
            x = lane_a.modulate(fields["env"], fields["amp"], fields["play"], s)
            z = lane_a.delay_filter(x, parsed.lanes[lane].delay, entry.late_half, parsed.output_length())
            v = z >> 12
            codes = lane_a.render_shot(source, lane, shot)
            high, low = v > lane_a.V_MAX, v < lane_a.V_MIN
            over += high.sum()
            under += low.sum()
            assert np.all(codes[high] >= 8190), f"lane {lane} shot {shot} wraps above full scale"
            assert np.all(codes[low] <= -8191), f"lane {lane} shot {shot} wraps below full scale"
    assert over > 0 and under > 0, "case does not reach saturation"


def check_dither_stream():
    for lane in range(8):
        assert list(lfsr.dither(lane, 1500)) == ref_dither(lane, 1500), f"lane {lane}"
    assert len({lfsr.seed(lane) for lane in range(8)}) == 8


# PASSING CASES AND PLANTED FAULTS

@pytest.mark.parametrize("fault", FAULTS)
def test_basic_case_bit_exact(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_bit_exact("basic_a.json")
    else:
        with pytest.raises(AssertionError):
            check_bit_exact("basic_a.json")


@pytest.mark.parametrize("fault", [None, "accumulator", "wrap"])
def test_hops_case_bit_exact(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_bit_exact("hops_a.json")
    else:
        with pytest.raises(AssertionError):
            check_bit_exact("hops_a.json")


@pytest.mark.parametrize("fault", [None, "accumulator"])
def test_phase_continuous_across_hops(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_phase_continuity()
    else:
        with pytest.raises(AssertionError):
            check_phase_continuity()


@pytest.mark.parametrize("fault", [None, "late_fields"])
def test_hop_fields_land_on_named_sample(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_hop_timing()
    else:
        with pytest.raises(AssertionError):
            check_hop_timing()


@pytest.mark.parametrize("fault", [None, "lane_delay"])
def test_latency_independent_of_lane(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_lane_latency()
    else:
        with pytest.raises(AssertionError):
            check_lane_latency()


@pytest.mark.parametrize("fault", [None, "wrap"])
def test_full_scale_step_saturates(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_saturation()
    else:
        with pytest.raises(AssertionError):
            check_saturation()


@pytest.mark.parametrize("fault", [None, "lfsr_tap"])
def test_dither_matches_bitwise_lfsr(monkeypatch, fault):
    _plant(monkeypatch, fault)
    if fault is None:
        check_dither_stream()
    else:
        with pytest.raises(AssertionError):
            check_dither_stream()


def test_lfsr_blocks_match_bitwise():
    for count in (41, 42, 79, 80, 1000, 4321):
        assert list(lfsr.lfsr_bits(lfsr.seed(3), count)) == ref_bits(3, count)


def test_calibration_mode_matches_single_step():
    source = hop_source([0x2468ACE1], [0], [-21000], duration=300)
    source["lanes"][0]["delay"] = 77
    source["lanes"][0]["nco"] = [0x1357, 0x2468]
    source["lanes"][0]["envelope"] = {str(b): [32767] * 32 for b in range(10)}
    for late_half in (0, 1):
        source["shots"] = [{"late_half": late_half}]
        expected = ref_lane(source, 0, 0)
        got = lane_a.render_cal(0, 0x2468ACE1, -21000, 77, late_half, (0x1357, 0x2468), len(expected), n_play=300)
        assert np.array_equal(got, expected)


@pytest.mark.parametrize("cal_mode", [1, 0])
def test_scenario_calibration_mode(cal_mode):
    source = hop_source([0x11111111, 0x22222222], [0x4000, 0x8000], [9000, -9000], duration=100)
    source["cal_mode"] = cal_mode
    source["lanes"][0].update({"cal_ftw": 0x0ABCDEF1, "cal_amp": -30000, "delay": -45})
    equivalent = hop_source([0x0ABCDEF1] * 2, [0, 0], [-30000] * 2, duration=100)
    equivalent["lanes"][0]["delay"] = -45
    equivalent["lanes"][0]["envelope"] = {str(b): [32767] * 32 for b in range(8)}
    same = np.array_equal(lane_a.render_shot(source, 0, 0), ref_lane(equivalent, 0, 0))
    assert same == bool(cal_mode)


def test_mute_forces_zero():
    fields = lane_a.cal_fields(1 << 29, 30000, 200)
    mute = np.zeros(200, dtype=bool)
    mute[100:150] = True
    codes = lane_a.render(fields, 4, 0, 0, (0, 0), 200)
    muted = lane_a.render(fields, 4, 0, 0, (0, 0), 200, mute=mute)
    assert np.all(muted[100:150] == 0) and np.any(codes[100:150] != 0)
    assert np.array_equal(muted[~mute], codes[~mute])


def test_markers_follow_steps():
    source = load("basic_a.json")
    markers = lane_a.markers_shot(source, 0)
    for start, duration, _, value in ref_steps(source):
        assert np.all(markers[start + 8:start + 8 + duration] == value)
    assert np.all(markers[:8] == 0)


def read_hex(path, bits, signed=True):
    values = [int(line, 16) for line in path.read_text().split()]
    if not signed:
        return values
    return [v - (1 << bits) if v >> (bits - 1) else v for v in values]


@pytest.mark.parametrize("corrupt", [False, True])
def test_vectors_round_trip(tmp_path, corrupt):
    summary = vectors.write_vectors(CASES / "basic_a.json", tmp_path)
    if corrupt:
        path = tmp_path / "lane6_shot1.hex"
        lines = path.read_text().splitlines()
        lines[40] = f"{(int(lines[40], 16) + 1) & 0x3FFF:04x}"
        path.write_text("\n".join(lines) + "\n")
    source = load("basic_a.json")

    def check():
        assert summary["output_length"] == scenario.load(source).output_length()
        assert summary["step_start"] == [s[0] for s in ref_steps(source)]
        for shot in range(2):
            for lane in range(8):
                assert read_hex(tmp_path / f"lane{lane}_shot{shot}.hex", 14) == ref_lane(source, lane, shot)
            assert read_hex(tmp_path / f"markers_shot{shot}.hex", 8, signed=False) == list(
                lane_a.markers_shot(source, shot))

    if corrupt:
        with pytest.raises(AssertionError):
            check()
    else:
        check()
