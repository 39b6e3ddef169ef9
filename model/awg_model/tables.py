import numpy as np

import fracdelay

QUARTER_SIZE = 1024
SINE_FULL = 131071
FRAC_TAPS = fracdelay.TAPS
FRAC_PHASES = fracdelay.PHASES

QUARTER = np.round(SINE_FULL * np.sin(2 * np.pi * (np.arange(QUARTER_SIZE) + 0.5) / 4096)).astype(np.int64)
FRACDELAY = fracdelay.table()


def quarter(p, table=QUARTER):
    """Signed sine of the 12-bit coarse phase p from the quarter table."""
    p = np.asarray(p, dtype=np.int64) & 4095
    quadrant = p >> 10
    i = p & 1023
    mirrored = np.where(quadrant & 1, 1023 - i, i)
    value = table[mirrored]
    return np.where(quadrant >= 2, -value, value)


def sine_cosine(theta):
    """Sine and cosine of a 32-bit phase with first-order correction, both clamped to 18 bits."""
    theta = np.asarray(theta, dtype=np.int64) & 0xFFFFFFFF
    p = theta >> 20
    u = (theta >> 12) & 255
    s0 = quarter(p)
    c0 = quarter(p + 1024)
    w = 201 * (2 * u - 255)
    s = np.clip(s0 + ((c0 * w + (1 << 25)) >> 26), -SINE_FULL, SINE_FULL)
    c = np.clip(c0 - ((s0 * w + (1 << 25)) >> 26), -SINE_FULL, SINE_FULL)
    return s, c


def sine(theta):
    """Sine of a 32-bit phase as the variant A lane computes it."""
    return sine_cosine(theta)[0]
