import numpy as np

from awg_model import dither as lfsr
from awg_model import scenario as scen
from awg_model import tables

MASK32 = 0xFFFFFFFF
NOMINAL_D64 = 512
D64_MIN = 192
D64_MAX = 1215
NOMINAL_DELAY = NOMINAL_D64 // 64
CODE_MIN = -8192
CODE_MAX = 8191
V_MIN = CODE_MIN * 256
V_MAX = CODE_MAX * 256
ENVELOPE_FULL = 32767


# PHASE

def accumulator(ftw):
    """acc[n] for n = 0..len(ftw)-1, cleared at sample 0."""
    ftw = np.asarray(ftw, dtype=np.uint64) & np.uint64(MASK32)
    acc = np.zeros(len(ftw), dtype=np.uint64)
    # uint64 wraps modulo 2^64, which keeps the low 32 bits exact
    np.cumsum(ftw[:-1], out=acc[1:])
    return (acc & np.uint64(MASK32)).astype(np.int64)


def theta(ftw, phase, nco_word):
    """Output phase word per sample: accumulator, table phase and NCO offset."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFF
    return (accumulator(ftw) + (phase << 16) + ((int(nco_word) & 0xFFFF) << 16)) & MASK32


def nco_word(nco, late_half):
    return int(nco[1] if late_half else nco[0]) & 0xFFFF


# PRODUCTS

def gain(env, amp):
    return (np.asarray(env, dtype=np.int64) * np.asarray(amp, dtype=np.int64)) >> 14


def modulate(env, amp, play, s):
    """x = ((e * amp) >> 14) * s >> 16 with e forced to 0 outside play."""
    e = np.where(np.asarray(play, dtype=bool), np.asarray(env, dtype=np.int64), 0)
    return (gain(e, amp) * s) >> 16


# DELAY AND OUTPUT

def delay_setting(corr, late_half):
    d64 = min(max(NOMINAL_D64 + scen.signed11(corr) + 32 * int(bool(late_half)), D64_MIN), D64_MAX)
    return (d64 >> 6) - 3, d64 & 63


def delay_filter(x, corr, late_half, n_out, coef=None):
    """z[t] = sum_j h[f][j] x[t - Dint - j] for t = 0..n_out-1."""
    if coef is None:
        coef = tables.FRACDELAY
    dint, f = delay_setting(corr, late_half)
    taps = np.asarray(coef[f], dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    padded = np.zeros(n_out + dint + len(taps), dtype=np.int64)
    offset = dint + len(taps) - 1
    count = min(len(x), n_out)
    padded[offset:offset + count] = x[:count]
    z = np.zeros(n_out, dtype=np.int64)
    for j, h in enumerate(taps):
        if h:
            start = offset - dint - j
            z += h * padded[start:start + n_out]
    return z


def output_stage(z, lane, dither=True, mute=None):
    """Saturation, dither, rounding to 14 bits and mute, t = 0 at the reseed."""
    return dac_code(np.asarray(z, dtype=np.int64) >> 12, lane, dither=dither, mute=mute)


def dac_code(v, lane, dither=True, mute=None):
    v = np.clip(v, V_MIN, V_MAX)
    if dither:
        dith = np.where(v == 0, 0, lfsr.dither(lane, len(v)))
    else:
        dith = 0
    out = np.clip((v + dith + 128) >> 8, CODE_MIN, CODE_MAX)
    if mute is not None:
        out = np.where(np.broadcast_to(np.asarray(mute, dtype=bool), out.shape), 0, out)
    return out


# LANE

def carrier(fields, nco, late_half):
    return tables.sine(theta(fields["ftw"], fields["phase"], nco_word(nco, late_half)))


def render(fields, lane, delay_corr, late_half, nco, n_out, dither=True, mute=None):
    """DAC codes of one variant A lane for t = 0..n_out-1.

    fields holds per-sample arrays ftw, phase, amp, env, play for n = 0.. of one shot.
    """
    s = carrier(fields, nco, late_half)
    x = modulate(fields["env"], fields["amp"], fields["play"], s)
    z = delay_filter(x, delay_corr, late_half, n_out)
    return output_stage(z, lane, dither=dither, mute=mute)


def cal_fields(cal_ftw, cal_amp, count):
    return {
        "ftw": np.full(count, int(cal_ftw) & MASK32, dtype=np.int64),
        "phase": np.zeros(count, dtype=np.int64),
        "amp": np.full(count, scen.signed16(cal_amp), dtype=np.int64),
        "env": np.full(count, ENVELOPE_FULL, dtype=np.int64),
        "play": np.ones(count, dtype=bool),
    }


def render_cal(lane, cal_ftw, cal_amp, delay_corr, late_half, nco, n_out, n_play=None, dither=True):
    """Calibration mode: CAL_FTW and CAL_AMP with a full-scale envelope, play high for n < n_play."""
    fields = cal_fields(cal_ftw, cal_amp, n_out if n_play is None else n_play)
    return render(fields, lane, delay_corr, late_half, nco, n_out, dither=dither)


# SCENARIO

def render_shot(scenario, lane, shot_index, dither=True):
    """Codes of one lane for a shot, in calibration mode when the scenario sets cal_mode."""
    scenario = scen.load(scenario)
    shot = scenario.shots[shot_index]
    setup = scenario.lanes[lane]
    if scenario.cal_mode:
        return render_cal(lane, setup.cal_ftw, setup.cal_amp, setup.delay, shot.late_half, setup.nco,
                          scenario.output_length(), n_play=scenario.length(), dither=dither)
    fields = scenario.lane_fields(lane)
    return render(fields, lane, setup.delay, shot.late_half, setup.nco, scenario.output_length(), dither=dither)


def markers_shot(scenario, shot_index):
    """Marker byte per t, each step's markers aligned with its samples at the nominal delay."""
    scenario = scen.load(scenario)
    markers = np.zeros(scenario.output_length(), dtype=np.int64)
    for step in scenario.steps:
        start = step.start + NOMINAL_DELAY
        markers[start:start + step.duration] = step.markers
    return markers
