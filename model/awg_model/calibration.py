from dataclasses import dataclass, field

import numpy as np

from awg_model import correlator, ddc, tables

LANES = 8

# PHASE UNITS
PHASE_BITS = 24                        # measured phases, one turn = 2^24
TURN = 1 << PHASE_BITS
NCO_SHIFT = PHASE_BITS - 16            # NCO_OFFSET halves, one turn = 2^16
DELAY_FRACTION_BITS = 12               # delay estimates in 1/4096 sample
DELAY_STEP_SHIFT = DELAY_FRACTION_BITS - 6
TWO_PI_Q15 = 205887                    # 2 pi in Q1.15

# CORDIC
CORDIC_INPUT_BITS = 30                 # operands normalized below 2^29 in magnitude
CORDIC_STAGES = 22
CORDIC_ATAN = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * TURN)) for i in range(CORDIC_STAGES)]

# DEFAULT SETTINGS
TONE_1 = 1 << 27                       # 3.90625 MHz
TONE_2 = 3 << 26                       # 5.859375 MHz
TONE_3 = 11 << 27                      # 42.96875 MHz
CAL_FTW_DEFAULT = 0x30000000           # 23.4375 MHz
CAL_AMP_DEFAULT = 16384                # half scale
COUNT_DEFAULT = correlator.DEFAULT_COUNT
SETTLE_DEFAULT = ddc.SETTLE_OUTPUTS

# DELAY REGISTER
DELAY_MIN = -320
DELAY_MAX = 639
LEVEL_MIN = 1 << 30                    # |A|^2 and |B|^2 over the count, below this the path is dead
COHERENCE_NUM, COHERENCE_DEN = 63, 64  # |C|^2 against |A|^2 |B|^2


@dataclass
class Settings:
    tone_1: int = TONE_1
    tone_2: int = TONE_2
    tone_3: int = TONE_3
    cal_ftw: int = CAL_FTW_DEFAULT
    cal_amp: int = CAL_AMP_DEFAULT
    count: int = COUNT_DEFAULT
    settle: int = SETTLE_DEFAULT


@dataclass
class Corrections:
    """Registers written by calibration. nco and cal_skew are indexed by NCO owner (lane or pair)."""
    variant: str
    delay: list = field(default_factory=lambda: [0] * LANES)
    nco: list = None
    cal_skew: list = None

    def __post_init__(self):
        owners = LANES if self.variant == "A" else LANES // 2
        if self.nco is None:
            self.nco = [[0, 0] for _ in range(owners)]
        if self.cal_skew is None:
            self.cal_skew = [[0, 0] for _ in range(LANES // 2)]


@dataclass
class Outcome:
    corrections: Corrections
    valid: bool
    measurements: int
    delay_estimate: list               # 1/4096 sample, lane against lane 0
    phase_estimate: list               # 2^-24 turn per half, lane against lane 0


# FIXED-POINT ARITHMETIC
def wrap_phase(value):
    return ((value + (TURN >> 1)) % TURN) - (TURN >> 1)


def div_round(numerator, denominator):
    """Nearest integer quotient, halves away from zero, as the sequential divider does."""
    if denominator <= 0:
        raise ValueError("divisor must be positive")
    quotient = (abs(numerator) + (denominator >> 1)) // denominator
    return quotient if numerator >= 0 else -quotient


def cordic_angle(x, y):
    """Angle of x + jy in 2^-24 turn: shift to 29 magnitude bits, turn a left-half vector by half
    a turn, then 22 vectoring stages."""
    x, y = int(x), int(y)
    if x == 0 and y == 0:
        return 0
    magnitude = max(abs(x), abs(y))
    shift = magnitude.bit_length() - (CORDIC_INPUT_BITS - 1)
    if shift >= 0:
        x, y = x >> shift, y >> shift
    else:
        x, y = x << -shift, y << -shift
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = TURN >> 1
    for stage in range(CORDIC_STAGES):
        if y >= 0:
            x, y = x + (y >> stage), y - (x >> stage)
            angle += CORDIC_ATAN[stage]
        else:
            x, y = x - (y >> stage), y + (x >> stage)
            angle -= CORDIC_ATAN[stage]
    return wrap_phase(angle)


def healthy(result):
    """Level and coherence test of one correlator result, on 18-bit tops of each operand."""
    if result.power_a < LEVEL_MIN or result.power_b < LEVEL_MIN:
        return False

    def top(value):
        shift = max(0, abs(value).bit_length() - 18)
        return value >> shift, shift

    re, shift_c = top(abs(result.cross_re))
    im = abs(result.cross_im) >> shift_c
    pa, shift_a = top(result.power_a)
    pb, shift_b = top(result.power_b)
    left = COHERENCE_DEN * (re * re + im * im) << (2 * shift_c)
    right = COHERENCE_NUM * pa * pb << (shift_a + shift_b)
    return left >= right


# DELAY FROM THE PHASE SLOPE
def coarse_delay(phase_1, phase_2, tone_1, tone_2):
    """Delay in 1/4096 sample from two close tones; unambiguous within half a turn of slope."""
    slope = wrap_phase(phase_2 - phase_1)
    return div_round(-slope << (32 - PHASE_BITS + DELAY_FRACTION_BITS), tone_2 - tone_1)


def fine_delay(phase_1, phase_3, tone_1, tone_3, coarse):
    """Delay in 1/4096 sample from two far tones, unwrapped with the coarse estimate."""
    span = tone_3 - tone_1
    shift = 32 - PHASE_BITS + DELAY_FRACTION_BITS
    predicted = div_round(-coarse * span, 1 << shift)
    measured = wrap_phase(phase_3 - phase_1)
    measured += TURN * div_round(predicted - measured, TURN)
    return div_round(-measured << shift, span)


def delay_registers(delays):
    """DELAY values from lane delays against lane 0 (1/4096 sample, lane 0 first and 0).

    Every lane is brought to the mean of the lane delays, rounded to 1/64 sample so that lane 0
    itself carries no rounding error; the corrections then sit around the nominal 8 samples.
    """
    total = sum(delays)
    target = div_round(total, LANES << DELAY_STEP_SHIFT) << DELAY_STEP_SHIFT
    return [div_round(target - value, 1 << DELAY_STEP_SHIFT) for value in delays]


def nco_value(error):
    """NCO_OFFSET half (2^16 per turn) that cancels a phase error in 2^-24 turn."""
    return div_round(-error, 1 << NCO_SHIFT) & 0xFFFF


def skew_value(error):
    """CAL_SKEW half (Q1.15) for a Q lane error in 2^-24 turn. The pair forms Q + k I, which turns
    the Q lane by atan(k), so k = -error in radians is good to 0.003 degree up to 3 degrees."""
    return div_round(-error * TWO_PI_Q15, TURN) & 0xFFFF


# LATE-HALF FILTER ERROR
def filter_phase(delay_corr, half, ftw):
    """Angle (2^-24 turn) of a lane's delay filter, integer part included, at tuning word ftw.
    Eight products of the coefficients with the lanes' sine and cosine, then the CORDIC."""
    d64 = min(max(512 + delay_corr + 32 * half, 192), 1215)
    whole = (d64 >> 6) - 3
    taps = tables.FRACDELAY[d64 & 63]
    theta = (np.arange(whole, whole + len(taps), dtype=np.int64) * ftw) & 0xFFFFFFFF
    sin_t, cos_t = tables.sine_cosine(theta)
    real = int(np.sum(taps * cos_t))
    imag = -int(np.sum(taps * sin_t))
    return cordic_angle(real, imag)


def late_error(delay_corr, ftw):
    """Phase by which lane 0's late-half filter misses an exact half sample at ftw (2^-24 turn)."""
    ideal = -div_round(ftw, 1 << (32 - PHASE_BITS + 1))
    return wrap_phase(filter_phase(delay_corr, 1, ftw) - filter_phase(delay_corr, 0, ftw) - ideal)


# SEQUENCE
def calibrate(measure, variant, settings=None, nominal=None):
    """Run the calibration sequence.

    measure(sel, ftw, half, corrections) returns the correlator result of ADC B on lane sel
    against ADC A on lane 0 with the given corrections applied.
    nominal[k] is lane k's design phase against lane 0 in 2^-24 turn (Q lanes of variant B).
    """
    settings = settings or Settings()
    nominal = nominal or [0] * LANES
    corrections = Corrections(variant)
    valid = True
    measurements = 0
    tones = (settings.tone_1, settings.tone_2, settings.tone_3)

    def angle(sel, ftw, half):
        nonlocal valid, measurements
        result = measure(sel, ftw, half, corrections)
        measurements += 1
        valid &= healthy(result)
        return cordic_angle(result.cross_re, result.cross_im)

    # ADC PATH MISMATCH
    mismatch = {ftw: angle(0, ftw, 0) for ftw in tones + (settings.cal_ftw,)}

    def relative(sel, ftw, half):
        return wrap_phase(angle(sel, ftw, half) - mismatch[ftw])

    # DELAYS
    delays = [0] * LANES
    for lane in range(1, LANES):
        phase_1, phase_2, phase_3 = (relative(lane, ftw, 0) for ftw in tones)
        coarse = coarse_delay(phase_1, phase_2, settings.tone_1, settings.tone_2)
        delays[lane] = fine_delay(phase_1, phase_3, settings.tone_1, settings.tone_3, coarse)
    registers = delay_registers(delays)

    # a correction beyond the delay line's reach fails the calibration
    valid &= all(DELAY_MIN <= register <= DELAY_MAX for register in registers)
    corrections.delay = [min(max(register, DELAY_MIN), DELAY_MAX) for register in registers]

    # PHASES
    # Every lane's late-half phase also takes up lane 0's late filter error, so a late-half shot
    # matches an early-half shot moved by exactly half a sample.
    late = late_error(corrections.delay[0], settings.cal_ftw)
    phases = [[0, late] for _ in range(LANES)]
    for half in (0, 1):
        for lane in range(1, LANES):
            measured = wrap_phase(relative(lane, settings.cal_ftw, half) - nominal[lane])
            phases[lane][half] = wrap_phase(measured + phases[0][half])
    if variant == "A":
        for lane in range(LANES):
            corrections.nco[lane] = [nco_value(phases[lane][half]) for half in (0, 1)]
    else:
        for pair in range(LANES // 2):
            lane_i, lane_q = 2 * pair, 2 * pair + 1
            corrections.nco[pair] = [nco_value(phases[lane_i][half]) for half in (0, 1)]
            corrections.cal_skew[pair] = [
                skew_value(wrap_phase(phases[lane_q][half] - phases[lane_i][half])) for half in (0, 1)]

    return Outcome(corrections, valid, measurements, delays, phases)


def measurement_count():
    """Mismatch at four frequencies, then three tones and two halves per lane after lane 0."""
    return 4 + (LANES - 1) * (3 + 2)


def duration_samples(settings=None):
    """clk_sample cycles of one calibration, measurements only. A measurement lasts until the ADC
    sample that its last DDC output needs, two cycles per ADC sample."""
    settings = settings or Settings()
    outputs = settings.settle + settings.count
    adc_samples = ddc.CIC_DECIMATION * (ddc.FIR_DECIMATION * (outputs - 1) + ddc.FIR_TAPS)
    return measurement_count() * 2 * adc_samples
