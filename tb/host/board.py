import json
import math

import numpy as np

import model_bridge  # noqa: F401  (puts model/ on the path)
from awg_model import analog, calibration, ddc, montecarlo

LANES = 8

# LOOPBACK PATH
# Every loopback path also holds a common stretch of CABLE samples, so that
# the windowed kernel can reach KERNEL_HALF samples ahead of the sampling
# instant and still use only DAC codes latched before the ADC presents the
# sample. The calibration cannot see a delay that every path shares.
KERNEL_HALF = 80
KERNEL_BETA = 12.0
CABLE = 80
ENCODE_OFFSET = 0.5          # samples from a DAC latch edge to the next encode edge
ADC_LATENCY = 7              # encode periods from sampling to the data pins, assumed part figure

# KERNEL LIMITS
# The kernel must stay well inside 0.01 degree and 0.001 sample at every tone
# the calibration measures.
KERNEL_PHASE_LIMIT = 0.001   # degree
KERNEL_DELAY_LIMIT = 0.0001  # sample
KERNEL_GAIN_LIMIT = 1e-4

DEFAULT_TONES = (calibration.TONE_1, calibration.TONE_2, calibration.CAL_FTW_DEFAULT, calibration.TONE_3)
CAL_FREQ_BAND = (4.0e6, 0.35 * ddc.SAMPLE_RATE)


# DRAW
def draw(variant, seed, index, force=False, cal_freq=False, gain=1.0):
    """A board of the model's Monte Carlo draw, seed and index as there.

    With force, four lanes are redrawn so that one lags lane 0 and one leads
    it by more than a sample, and one lags and one leads by a fraction. Every
    loopback gain is multiplied by gain. At 2.5 the half-scale calibration
    tone of any lane drives the ADCs into overrange.
    """
    rng = np.random.default_rng([seed, index])
    board = analog.draw_board(rng, variant)
    delay = board.lane_delay.copy()
    if force:
        picked = rng.permutation(np.arange(1, LANES))[:4]
        offsets = [rng.uniform(1.1, 1.45), -rng.uniform(1.1, 1.45), rng.uniform(0.2, 0.8), -rng.uniform(0.2, 0.8)]
        for lane, offset in zip(picked, offsets):
            delay[lane] = delay[0] + offset
    cal_ftw = calibration.CAL_FTW_DEFAULT
    if cal_freq:
        while True:
            freq = rng.uniform(*CAL_FREQ_BAND)
            if not ddc.excluded(freq):
                cal_ftw = montecarlo.ftw_of(freq)
                break
    return {
        "variant": variant, "seed": seed, "index": index, "forced": bool(force),
        "lane_delay": delay.tolist(), "lane_phase": board.lane_phase.tolist(),
        "lane_gain": (board.lane_gain * gain).tolist(), "adc_delay": board.adc_delay.tolist(),
        "adc_phase": board.adc_phase.tolist(), "noise_rms": board.noise_rms,
        "noise_seed": int(rng.integers(1, 2 ** 31)), "cal_ftw": int(cal_ftw),
        "kernel_half": KERNEL_HALF, "kernel_beta": KERNEL_BETA, "cable": CABLE,
    }


def load(path):
    return json.loads(open(path).read())


# KERNELS
def kernel(tau, phase, half, beta):
    """Band-limited path of a constant phase at offsets tau. The quadrature part is the
    band-limited Hilbert kernel, so positive frequencies turn by +phase."""
    tau = np.asarray(tau, dtype=float)
    window = np.i0(beta * np.sqrt(np.clip(1 - (tau / half) ** 2, 0, 1))) / np.i0(beta)
    window[np.abs(tau) >= half] = 0.0
    safe = np.where(np.abs(tau) < 1e-12, 1.0, tau)
    quadrature = np.where(np.abs(tau) < 1e-12, 0.0, (np.cos(np.pi * safe) - 1) / (np.pi * safe))
    return window * (np.cos(phase) * np.sinc(tau) + np.sin(phase) * quadrature)


def path_terms(board, adc, lane):
    """Delay beyond the cable (samples) and phase (radians) of the path from lane to ADC."""
    return (board["lane_delay"][lane] + board["adc_delay"][adc], board["lane_phase"][lane] + board["adc_phase"][adc])


def tap_span(board):
    """Offsets j = n0 - n of the DAC codes that any kernel of the board reaches."""
    half, cable = board["kernel_half"], board["cable"]
    lowest = min(path_terms(board, adc, lane)[0] for adc in (0, 1) for lane in range(LANES))
    highest = max(path_terms(board, adc, lane)[0] for adc in (0, 1) for lane in range(LANES))
    first = int(math.floor(cable + lowest - ENCODE_OFFSET - half))
    last = int(math.ceil(cable + highest - ENCODE_OFFSET + half))
    return first, last


def taps(board):
    """Taps [adc][lane][j - first], loopback gain included, and the first offset."""
    first, last = tap_span(board)
    offsets = np.arange(first, last + 1)
    table = np.zeros((2, LANES, offsets.size))
    for adc in (0, 1):
        for lane in range(LANES):
            delay, phase = path_terms(board, adc, lane)
            tau = ENCODE_OFFSET + offsets - board["cable"] - delay
            table[adc, lane] = board["lane_gain"][lane] * kernel(tau, phase, board["kernel_half"], board["kernel_beta"])
    return table, first


def write(board, folder):
    """board.json for the checker and board.txt for the testbench."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "board.json").write_text(json.dumps(board, indent=1))
    table, first = taps(board)
    lines = ["awg_board %d %.6f %d %d" % (board["noise_seed"], board["noise_rms"], table.shape[2], first)]
    for adc in (0, 1):
        for lane in range(LANES):
            lines.append("%d %d %s" % (adc, lane, " ".join("%.17g" % value for value in table[adc, lane])))
    (folder / "board.txt").write_text("\n".join(lines) + "\n")
    return folder / "board.txt"


def kernel_errors(board, tones):
    """Worst phase (degree), delay (sample) and gain error of any path at any tone."""
    table, first = taps(board)
    offsets = np.arange(first, first + table.shape[2])
    worst = [0.0, 0.0, 0.0]
    for adc in (0, 1):
        for lane in range(LANES):
            delay, phase = path_terms(board, adc, lane)
            total = board["cable"] + delay
            tau = ENCODE_OFFSET + offsets - total
            for ftw in tones:
                freq = ftw / 2 ** 32
                response = np.sum(table[adc, lane] * np.exp(-2j * np.pi * freq * tau)) / board["lane_gain"][lane]
                error = np.angle(response * np.exp(-1j * phase))
                worst[0] = max(worst[0], abs(math.degrees(error)))
                worst[1] = max(worst[1], abs(error) / (2 * math.pi * freq))
                worst[2] = max(worst[2], abs(abs(response) - 1))
    return worst


# EXPECTED ADC SAMPLES
def dense_codes(times, values, period):
    """DAC codes on a gapless grid of latch edges, zero where no line was logged.

    Returns the grid start time and the codes [n, lane]. Runs of missing lines
    are whole periods of zero code, found by rounding the gap to periods.
    """
    steps = np.rint(np.diff(times) / period).astype(np.int64)
    index = np.concatenate(([0], np.cumsum(steps)))
    dense = np.zeros((int(index[-1]) + 1, LANES), dtype=np.int64)
    dense[index] = values
    return int(times[0]), dense, index


def expected_samples(board, adc, samples, times, values):
    """Noise-free level at each ADC sample (at, lane, on) from the logged DAC codes.

    Samples whose kernel reaches outside the logged codes come back as NaN.
    """
    table, first = taps(board)
    count = table.shape[2]
    out = np.full(len(samples), np.nan)
    if len(times) < 2 or not samples:
        return out
    period = float(np.median(np.diff(times)))
    at = np.array([s[0] for s in samples], dtype=np.int64)
    lanes = np.array([s[1] for s in samples], dtype=np.int64)
    on = np.array([bool(s[2]) for s in samples])

    # chains of lines without gaps longer than the kernel, each on its own grid
    breaks = np.nonzero(np.diff(times) > period * 64)[0] + 1
    bounds = np.concatenate(([0], breaks, [len(times)]))
    for lo, hi in zip(bounds[:-1], bounds[1:]):
        if hi - lo < 2:
            continue
        segment = times[lo:hi]
        t0, dense, index = dense_codes(segment, values[lo:hi], period)
        inside = np.nonzero((at > t0 + period * (count + 2)) & (at < segment[-1] - period * 4))[0]
        if not len(inside):
            continue
        pos = np.searchsorted(segment, at[inside], "right") - 1
        n0 = index[pos] + np.floor((at[inside] - segment[pos]) / period + 1e-6).astype(np.int64)
        reach = n0[:, None] - first - np.arange(count)[None, :]
        valid = (reach.min(axis=1) >= 0) & (reach.max(axis=1) < len(dense))
        for lane in range(LANES):
            rows = np.nonzero(valid & (lanes[inside] == lane) & on[inside])[0]
            if len(rows):
                out[inside[rows]] = dense[reach[rows], lane] @ table[adc, lane]
        out[inside[valid & ~on[inside]]] = 0.0
    return out


# FRONT PANEL
def front_delay(board, lane):
    return board["lane_delay"][lane]


def front_phase(board, lane, freq_fs):
    """Phase (radians) the lane's own path adds to a carrier at freq_fs (cycles per sample)."""
    return board["lane_phase"][lane] - 2 * math.pi * freq_fs * board["lane_delay"][lane]


# MODEL CALIBRATION OF THE SAME BOARD
def model_corrections(board):
    """Corrections the bit-exact model's calibration finds on the board, as register words by slot."""
    variant = board["variant"]
    drawn = analog.Board(variant, np.array(board["lane_delay"]), np.array(board["lane_phase"]),
                         np.array(board["lane_gain"]), np.array(board["adc_delay"]), np.array(board["adc_phase"]),
                         board["noise_rms"])
    settings = calibration.Settings(cal_ftw=board["cal_ftw"])
    lanes = montecarlo.Lanes(variant)
    bench = montecarlo.Bench(drawn, lanes, settings, np.random.default_rng([board["seed"], board["index"], 7]))
    outcome = calibration.calibrate(bench.measure, variant, settings, lanes.nominal())
    return register_words(outcome.corrections), bool(outcome.valid)


def register_words(corrections):
    def pair16(values):
        return (values[0] & 0xFFFF) | ((values[1] & 0xFFFF) << 16)
    if corrections.variant == "A":
        return [{0x1000: corrections.delay[lane] & 0x7FF, 0x1001: pair16(corrections.nco[lane])}
                for lane in range(LANES)]
    return [{0x1000: corrections.delay[2 * pair] & 0x7FF, 0x1001: pair16(corrections.nco[pair]),
             0x1008: corrections.delay[2 * pair + 1] & 0x7FF, 0x100C: pair16(corrections.cal_skew[pair])}
            for pair in range(LANES // 2)]
