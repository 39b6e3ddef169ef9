import argparse
import importlib
import json
import multiprocessing
import os
import sys
import time

import numpy as np

import fracdelay
from awg_model import analog, calibration, correlator, ddc, tables

LANES = calibration.LANES
SAMPLE_RATE = ddc.SAMPLE_RATE

# SCORING
SKEW_LIMIT = 1 / 32                    # samples
PHASE_LIMIT = 0.2                      # degrees
PASS_FRACTION = 0.95
BAND_TOP = 0.35 * SAMPLE_RATE
SKEW_CARRIERS = np.linspace(2.5e6, BAND_TOP, 12)
SCORE_START = 64
SCORE_LENGTH = 2048
CAL_BAND = (1.0e6, BAND_TOP)
MAX_WORKERS = 6


def ftw_of(freq):
    return int(round(freq / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def freq_of(ftw):
    return ftw * SAMPLE_RATE / 2 ** 32


# LANE RENDERING
class Lanes:
    """Calibration-mode DAC codes of every lane from the bit-exact lane models."""

    def __init__(self, variant, module_name=None):
        self.variant = variant
        if module_name is None:
            module_name = "awg_model.lane_a" if variant == "A" else "awg_model.pair_b"
        self.module = importlib.import_module(module_name)
        self.cache = {}

    def design_phase(self, lane):
        """Phase of a lane's carrier against the sine of its exported phase, in 2^-24 turn.
        Variant B plays cosine on the I lane and sine on the Q lane."""
        if self.variant == "A" or lane % 2:
            return 0
        return calibration.TURN >> 2

    def nominal(self):
        """Design phase of each lane against lane 0 in 2^-24 turn."""
        return [self.design_phase(lane) - self.design_phase(0) for lane in range(LANES)]

    def owner(self, lane):
        return lane if self.variant == "A" else lane // 2

    def codes(self, lane, ftw, amp, half, corrections, count):
        owner = self.owner(lane)
        nco = tuple(corrections.nco[owner])
        if self.variant == "A":
            key = (lane, ftw, amp, half, corrections.delay[lane], nco, count)
            if key not in self.cache:
                self.cache[key] = np.asarray(self.module.render_cal(
                    lane, ftw, amp, corrections.delay[lane], half, nco, count), dtype=np.int64)
            return self.cache[key]
        delays = (corrections.delay[2 * owner], corrections.delay[2 * owner + 1])
        skew = tuple(corrections.cal_skew[owner])
        key = (owner, ftw, amp, half, delays, nco, skew, count)
        if key not in self.cache:
            lane_i, lane_q = self.module.render_cal(owner, ftw, amp, delays, half, nco, skew, count)
            self.cache[key] = (np.asarray(lane_i, dtype=np.int64), np.asarray(lane_q, dtype=np.int64))
        return self.cache[key][lane % 2]

    def theta_nco(self, lane, half, corrections):
        return corrections.nco[self.owner(lane)][half]


# LOOPBACK BENCH
class Bench:
    """One board on the loopback: lanes, analog paths, both ADCs, both DDCs and the correlator."""

    def __init__(self, board, lanes, settings, rng, adc_phase=0):
        self.board = board
        self.lanes = lanes
        self.settings = settings
        self.rng = rng
        self.adc_phase = adc_phase
        outputs = settings.settle + settings.count
        self.adc_count = ddc.CIC_DECIMATION * (ddc.FIR_DECIMATION * (outputs - 1) + ddc.FIR_TAPS)
        self.dac_count = 2 * self.adc_count + analog.KERNEL_HALF + 8

    def adc_outputs(self, lane, adc, ftw, half, corrections):
        codes = self.lanes.codes(lane, ftw, self.settings.cal_amp, half, corrections, self.dac_count)
        samples = analog.sample(self.board, codes, lane, adc, self.adc_count, self.rng, self.adc_phase)
        instants = ddc.adc_instants(self.adc_count, self.adc_phase)
        theta = ddc.lo_theta(ftw, self.lanes.theta_nco(lane, half, corrections), instants)
        return ddc.downconvert(samples, theta)

    def measure(self, sel, ftw, half, corrections):
        a_i, a_q = self.adc_outputs(0, 0, ftw, half, corrections)
        b_i, b_q = self.adc_outputs(sel, 1, ftw, half, corrections)
        return correlator.correlate(a_i, a_q, b_i, b_q, self.settings.settle, self.settings.count)


# FRONT-PANEL SCORING
def tone_phasor(codes, ftw):
    """Complex amplitude of a tone of known frequency by least squares over the score window."""
    n = np.arange(SCORE_START, SCORE_START + SCORE_LENGTH)
    window = np.asarray(codes[SCORE_START:SCORE_START + SCORE_LENGTH], dtype=float)
    omega = 2 * np.pi * ftw / 2 ** 32
    basis = np.column_stack((np.sin(omega * n), np.cos(omega * n), np.ones(n.size)))
    (in_phase, quadrature, _), *_ = np.linalg.lstsq(basis, window, rcond=None)
    return in_phase + 1j * quadrature


def front_phasor(board, lanes, lane, ftw, half, corrections, amp):
    count = SCORE_START + SCORE_LENGTH
    codes = lanes.codes(lane, ftw, amp, half, corrections, count)
    return tone_phasor(codes, ftw) * analog.front_panel(board, lane, freq_of(ftw))


def phase_delay(board, lanes, lane, ftw, half, corrections, amp):
    """Delay of a carrier through a lane (samples): digital path from the DAC codes against the
    lane's own phase, plus the analog path delay. Only DELAY is applied, because the NCO offset
    and the quadrature term are constant phases, not delays."""
    delay_only = calibration.Corrections(corrections.variant, delay=list(corrections.delay))
    count = SCORE_START + SCORE_LENGTH
    codes = lanes.codes(lane, ftw, amp, half, delay_only, count)
    omega = 2 * np.pi * ftw / 2 ** 32
    design = 2 * np.pi * lanes.design_phase(lane) / calibration.TURN
    raw = -np.angle(tone_phasor(codes, ftw) * np.exp(-1j * design)) / omega
    period = 2 * np.pi / omega
    expected = np.clip(512 + corrections.delay[lane] + 32 * half, 192, 1215) / 64
    digital = raw + period * np.round((expected - raw) / period)
    return digital + board.lane_delay[lane]


def group_skew(board, corrections):
    """Worst group-delay difference against lane 0 over the skew carriers (samples), from the
    delay filter coefficients. Reported only, the bar is on phase delay."""
    table = tables.FRACDELAY
    worst = np.zeros(LANES)
    for half in (0, 1):
        delay = np.empty((LANES, SKEW_CARRIERS.size))
        for lane in range(LANES):
            d64 = int(np.clip(512 + corrections.delay[lane] + 32 * half, 192, 1215))
            _, group = fracdelay.response(table[d64 & 63], SKEW_CARRIERS / SAMPLE_RATE)
            delay[lane] = (d64 >> 6) - 3 + group + board.lane_delay[lane]
        worst = np.maximum(worst, np.abs(delay - delay[0]).max(axis=1))
    return worst


def late_jump(board, lanes, corrections, cal_ftw, amp):
    """Lane 0's late-half phase against its early-half phase moved by half a sample (degrees)."""
    early = front_phasor(board, lanes, 0, cal_ftw, 0, corrections, amp)
    late = front_phasor(board, lanes, 0, cal_ftw, 1, corrections, amp)
    half_sample = np.pi * cal_ftw / 2 ** 32
    return float(np.degrees(np.angle(late / early * np.exp(1j * half_sample))))


def score(board, lanes, corrections, cal_ftw, amp):
    """Residual skew (samples) per carrier and half, and phase (degrees) at cal_ftw per half."""
    nominal = np.array(lanes.nominal()) * 2 * np.pi / calibration.TURN
    skew = np.zeros((2, SKEW_CARRIERS.size, LANES))
    phase = np.zeros((2, LANES))
    for half in (0, 1):
        for index, carrier in enumerate(SKEW_CARRIERS):
            delay = np.array([phase_delay(board, lanes, lane, ftw_of(carrier), half, corrections, amp)
                              for lane in range(LANES)])
            skew[half, index] = delay - delay[0]
        reference = front_phasor(board, lanes, 0, cal_ftw, half, corrections, amp)
        for lane in range(LANES):
            ratio = front_phasor(board, lanes, lane, cal_ftw, half, corrections, amp) / reference
            phase[half, lane] = np.degrees(np.angle(ratio * np.exp(-1j * nominal[lane])))
    return skew, phase


# ONE BOARD
def draw_cal_ftw(rng):
    while True:
        freq = rng.uniform(*CAL_BAND)
        if not ddc.excluded(freq):
            return ftw_of(freq)


def run_board(job):
    variant, seed, index, settings_fields, lane_module = job
    rng = np.random.default_rng([seed, index])
    board = analog.draw_board(rng, variant)
    settings = calibration.Settings(**settings_fields)
    settings.cal_ftw = draw_cal_ftw(rng)
    lanes = Lanes(variant, lane_module)
    bench = Bench(board, lanes, settings, rng)
    outcome = calibration.calibrate(bench.measure, variant, settings, lanes.nominal())
    lanes.cache.clear()
    skew, phase = score(board, lanes, outcome.corrections, settings.cal_ftw, settings.cal_amp)
    return {
        "index": index,
        "valid": bool(outcome.valid),
        "cal_freq": freq_of(settings.cal_ftw),
        "skew_worst": np.abs(skew).max(axis=(0, 1)).tolist(),
        "phase_worst": np.abs(phase).max(axis=0).tolist(),
        "group_skew_worst": group_skew(board, outcome.corrections).tolist(),
        "late_jump": late_jump(board, lanes, outcome.corrections, settings.cal_ftw, settings.cal_amp),
        "delay": outcome.corrections.delay,
    }


# SUMMARY
def summarize(variant, boards, seed, seconds, settings):
    skew = np.array([board["skew_worst"] for board in boards])
    phase = np.array([board["phase_worst"] for board in boards])
    passed = (skew < SKEW_LIMIT) & (phase < PHASE_LIMIT) & np.array([[b["valid"]] * LANES for b in boards])
    fraction = passed.mean(axis=0)
    scored = range(1, LANES)
    worst_lane = min(scored, key=lambda lane: fraction[lane])
    return {
        "variant": variant,
        "boards": len(boards),
        "seed": seed,
        "seconds": round(seconds, 1),
        "settings": {"count": settings.count, "settle": settings.settle,
                     "tones": [settings.tone_1, settings.tone_2, settings.tone_3],
                     "cal_amp": settings.cal_amp},
        "calibration_samples": calibration.duration_samples(settings),
        "invalid_boards": int(sum(not board["valid"] for board in boards)),
        "pass_fraction": fraction.tolist(),
        "worst_lane": worst_lane,
        "worst_fraction": float(fraction[worst_lane]),
        "skew_p95": np.percentile(skew, 95, axis=0).tolist(),
        "phase_p95": np.percentile(phase, 95, axis=0).tolist(),
        "skew_max": skew.max(axis=0).tolist(),
        "group_skew_p95": np.percentile([b["group_skew_worst"] for b in boards], 95, axis=0).tolist(),
        "phase_max": phase.max(axis=0).tolist(),
        "late_jump_p95": float(np.percentile([abs(b["late_jump"]) for b in boards], 95)),
        "late_jump_max": float(max(abs(b["late_jump"]) for b in boards)),
        "pass": bool(fraction[1:].min() >= PASS_FRACTION),
        "per_board": boards,
    }


def run(variant, boards, seed, workers=MAX_WORKERS, settings=None, lane_module=None):
    settings = settings or calibration.Settings()
    fields = {name: getattr(settings, name) for name in settings.__dataclass_fields__}
    jobs = [(variant, seed, index, fields, lane_module) for index in range(boards)]
    start = time.time()
    if workers > 1 and boards > 1:
        with multiprocessing.get_context("fork").Pool(min(workers, MAX_WORKERS)) as pool:
            results = pool.map(run_board, jobs, chunksize=1)
    else:
        results = [run_board(job) for job in jobs]
    return summarize(variant, results, seed, time.time() - start, settings)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--boards", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=min(MAX_WORKERS, os.cpu_count() or 1))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if args.boards < 1:
        parser.error("at least one board")

    summary = run(args.variant, args.boards, args.seed, args.workers)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=1)

    print("variant %s, %d boards, seed %d, %.1f s" % (args.variant, args.boards, args.seed, summary["seconds"]))
    print("lane  pass    skew p95   skew max  phase p95  phase max")
    for lane in range(LANES):
        print("%4d  %5.3f  %9.5f  %9.5f  %9.4f  %9.4f" % (
            lane, summary["pass_fraction"][lane], summary["skew_p95"][lane], summary["skew_max"][lane],
            summary["phase_p95"][lane], summary["phase_max"][lane]))
    print("group-delay skew p95, reported only: %s"
          % " ".join("%.4f" % value for value in summary["group_skew_p95"]))
    print("lane 0 late against early half, reported only: p95 %.4f, max %.4f degrees"
          % (summary["late_jump_p95"], summary["late_jump_max"]))
    print("worst lane %d at %.3f, invalid boards %d, calibration %d samples"
          % (summary["worst_lane"], summary["worst_fraction"], summary["invalid_boards"],
             summary["calibration_samples"]))
    print("PASS" if summary["pass"] else "FAIL")
    return 0 if summary["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
