#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

TAPS = 8
PHASES = 64
CENTRE = TAPS // 2 - 1      # tap of h[0]
COEF_BITS = 18
ONE = 65536
BAND = 0.355                # fitted band edge, fraction of fs
PHASE_WEIGHT = 10.0
GROUP_WEIGHT = 0.0          # weight of the group-delay slope term, 0 in the committed design
FIT_POINTS = 400
CAP_POINTS = 256
CAP_TOLERANCE = 4e-6        # well under one coefficient LSB
CARRIER_EDGE = 0.35         # carriers covered by the delay figures, fraction of fs
LOWER_EDGE = 0.30           # second band of the figures, fraction of fs

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "awg_fracdelay_pkg.sv"
COMMAND = "python3 model/fracdelay.py"


# DESIGN

def _product(a, b):
    # einsum without optimize stays out of BLAS, whose thread start-up dominates at these sizes
    return np.einsum("ij,j...->i...", a, b)


def _constrained_minimum(hessian, linear, rows, bounds):
    """Minimize z'Pz/2 + q'z subject to rows @ z <= bounds by a primal active set."""
    size = len(linear)
    active = []
    z = -np.linalg.solve(hessian, linear)
    for _ in range(100):
        if active:
            a = rows[active]
            kkt = np.block([[hessian, a.T], [a, np.zeros((len(active), len(active)))]])
            solution = np.linalg.solve(kkt, np.concatenate([-linear, bounds[active]]))
            z, multipliers = solution[:size], solution[size:]
            if multipliers.min() < 0:
                del active[int(np.argmin(multipliers))]
                continue
        excess = rows @ z - bounds
        worst = int(np.argmax(excess)) if len(excess) else 0
        if len(excess) == 0 or excess[worst] <= 1e-12 or worst in active:
            return z
        active.append(worst)
    raise RuntimeError("active set did not converge")


def centre(taps):
    return taps // 2 - 1


def design(frac, band=BAND, weight=PHASE_WEIGHT, group_weight=GROUP_WEIGHT, taps=TAPS):
    """Taps for a delay of centre(taps) + frac samples, DC gain exactly 1 and gain at most 1 to fs/2.

    The fit to 0..band*fs weighs the quadrature (phase) error by weight against the in-phase
    (gain) error, because the gain cap costs gain flatness but delay accuracy is what matters.
    """
    size = taps
    delay = centre(size) + frac
    j = np.arange(size)
    omega = np.linspace(0.0, 2 * np.pi * band, FIT_POINTS)[1:]
    in_phase = np.cos(np.outer(omega, delay - j))
    quadrature = np.sin(np.outer(omega, delay - j))
    gram = _product(in_phase.T, in_phase) + weight * _product(quadrature.T, quadrature)

    # The slope of the quadrature error is the group-delay error to first order.
    if group_weight:
        slope = (delay - j)[None, :] * in_phase
        gram = gram + group_weight * _product(slope.T, slope)
    target = in_phase.sum(axis=0)

    # Sum of taps fixed to 1 through a null-space basis
    basis = np.linalg.svd(np.ones((1, size)))[2][1:].T
    start = np.full(size, 1.0 / size)
    hessian = basis.T @ gram @ basis
    linear = basis.T @ (gram @ start - target)

    # Tangent planes to |H| <= 1 at the gain peaks, each re-aimed at the response phase every pass
    grid = np.linspace(0.0, np.pi, CAP_POINTS)[1:]
    rotation = np.exp(-1j * np.outer(grid, j))
    tangents = set()
    taps = start + basis @ _constrained_minimum(hessian, linear, np.zeros((0, size - 1)), np.zeros(0))
    for _ in range(100):
        resp = _product(rotation, taps)
        gain = np.abs(resp)
        if gain.max() <= 1.0 + CAP_TOLERANCE:
            break
        peaks = np.flatnonzero((gain > 1.0) & (gain >= np.roll(gain, 1)) & (gain >= np.roll(gain, -1)))
        tangents.update(int(k) for k in peaks)
        tangents.add(int(np.argmax(gain)))
        points = np.array(sorted(tangents))
        cuts = np.cos(np.outer(grid[points], j) + np.angle(resp[points])[:, None])
        taps = start + basis @ _constrained_minimum(hessian, linear, cuts @ basis, 1.0 - cuts @ start)
    else:
        raise RuntimeError(f"gain cap not met for f = {frac * PHASES}")
    return taps


def quantize(taps, symmetric=False):
    """Round to 1/ONE and fix the sum to exactly ONE, moving the taps whose rounding cost least."""
    size = len(taps)
    scaled = taps * ONE
    coef = np.round(scaled).astype(np.int64)
    error = int(ONE - coef.sum())
    residual = scaled - coef
    if symmetric:
        # Adjust mirrored pairs together so the filter stays linear-phase.
        half = residual[:size // 2] + residual[::-1][:size // 2]
        step = 1 if error > 0 else -1
        order = np.argsort(-half * step)
        for k in order[:abs(error) // 2]:
            coef[k] += step
            coef[size - 1 - k] += step
    else:
        step = 1 if error > 0 else -1
        order = np.argsort(-residual * step)
        for k in order[:abs(error)]:
            coef[k] += step
    assert coef.sum() == ONE
    return coef


def table(group_weight=GROUP_WEIGHT, taps=TAPS):
    """Integer coefficients h[f][j], f = 0..63, j = 0..taps-1."""
    coef = np.zeros((PHASES, taps), dtype=np.int64)
    coef[0, centre(taps)] = ONE
    for f in range(1, PHASES // 2 + 1):
        coef[f] = quantize(design(f / PHASES, group_weight=group_weight, taps=taps), symmetric=(f == PHASES // 2))
    # A delay of c + f/64 is the time reverse of c + 1 - f/64, so the upper half mirrors the lower.
    for f in range(PHASES // 2 + 1, PHASES):
        coef[f] = coef[PHASES - f][::-1]
    return coef


# FIGURES

def response(coef, freq):
    """Complex response and group delay of integer taps at frequencies in fractions of fs."""
    taps = np.asarray(coef, dtype=float) / ONE
    omega = 2 * np.pi * np.asarray(freq, dtype=float)
    basis = np.exp(-1j * np.outer(omega, np.arange(len(taps))))
    resp = _product(basis, taps)
    group = np.real(_product(basis, taps * np.arange(len(taps))) / resp)
    return resp, group


def figures(coef=None, edge=CARRIER_EDGE, points=701):
    """Per f: worst phase-delay error, worst group-delay error, gain extremes up to edge, peak gain to fs/2."""
    if coef is None:
        coef = table()
    freq = np.linspace(edge / (points - 1), edge, points)
    full = np.linspace(0.0, 0.5, 1001)
    rows = []
    for f in range(PHASES):
        delay = centre(coef.shape[1]) + f / PHASES
        resp, group = response(coef[f], freq)
        phase_delay = -np.angle(resp * np.exp(2j * np.pi * freq * delay)) / (2 * np.pi * freq)
        peak = np.abs(response(coef[f], full)[0]).max()
        rows.append({
            "f": f,
            "phase_delay_error": float(np.abs(phase_delay).max()),
            "phase_delay_low": float(phase_delay.min()),
            "phase_delay_high": float(phase_delay.max()),
            "group_delay_error": float(np.abs(group - delay).max()),
            "gain_min_db": float(20 * np.log10(np.abs(resp).min())),
            "gain_max_db": float(20 * np.log10(np.abs(resp).max())),
            "peak_gain": float(peak),
        })
    return rows


def group_spread(coef, edge=CARRIER_EDGE, points=701):
    """Largest difference in group-delay error between any two fractions at one carrier up to edge."""
    freq = np.linspace(edge / (points - 1), edge, points)
    size = coef.shape[1]
    error = np.array([response(coef[f], freq)[1] - centre(size) - f / PHASES for f in range(PHASES)])
    return float((error.max(axis=0) - error.min(axis=0)).max())


def summary(coef):
    """Table figures over every fraction: delay errors in samples, gains in dB."""
    result = {}
    for edge in (CARRIER_EDGE, LOWER_EDGE):
        rows = figures(coef, edge=edge)
        result[edge] = {
            "phase_delay_error": max(r["phase_delay_error"] for r in rows),
            "group_delay_error": max(r["group_delay_error"] for r in rows),
            "group_spread": group_spread(coef, edge=edge),
            "gain_min_db": min(r["gain_min_db"] for r in rows),
            "peak_gain": max(r["peak_gain"] for r in rows),
        }
    return result


# PACKAGE

def package_text(coef):
    size = coef.shape[1]
    tap_bits = (size - 1).bit_length()
    lines = [
        f"// Generated by {COMMAND}, do not edit.",
        f"// Fractional delay coefficients h[f][j], delay {centre(size)} + f/64 samples, 1.0 = 65536.",
        "package awg_fracdelay_pkg;",
        "",
        f"  localparam int FD_PHASES = {PHASES};",
        f"  localparam int FD_TAPS   = {size};",
        f"  localparam int FD_COEF_W = {COEF_BITS};",
        "",
        f"  function automatic logic signed [17:0] fd_coef(input logic [5:0] f, input logic [{tap_bits - 1}:0] j);",
        "    case ({f, j})",
    ]
    mask = (1 << COEF_BITS) - 1
    for f in range(PHASES):
        for j in range(size):
            value = int(coef[f, j])
            lines.append(f"      {6 + tap_bits}'d{(f << tap_bits) + j}: fd_coef = 18'h{value & mask:05X};   // {value}")
    lines += [
        "      default: fd_coef = '0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Design the fractional delay filters and write the RTL package.")
    parser.add_argument("--out", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--check", action="store_true", help="fail if the package on disk differs")
    parser.add_argument("--figures", action="store_true", help="print per-f delay and gain figures")
    parser.add_argument("--group-weight", type=float, default=GROUP_WEIGHT,
                        help="weight of the group-delay term, for trade-off studies written with --out")
    parser.add_argument("--taps", type=int, default=TAPS, choices=range(4, 17, 2),
                        help="filter length, for trade-off studies written with --out")
    args = parser.parse_args(argv)

    coef = table(args.group_weight, args.taps)
    text = package_text(coef)

    if args.check:
        if not args.out.exists() or args.out.read_text() != text:
            print(f"{args.out} is stale, rerun {COMMAND}", file=sys.stderr)
            return 1
        print(f"{args.out} matches")
    else:
        args.out.write_text(text)
        print(f"wrote {args.out}")

    if args.figures:
        rows = figures(coef)
        print(f"carriers up to {CARRIER_EDGE} fs, band {BAND} fs")
        print(" f  phase_delay_err  group_delay_err  gain_min_dB  gain_max_dB  peak_gain")
        for row in rows:
            print(f"{row['f']:2d}  {row['phase_delay_error']:15.5f}  {row['group_delay_error']:15.5f}"
                  f"  {row['gain_min_db']:11.4f}  {row['gain_max_db']:11.4f}  {row['peak_gain']:9.5f}")
        spread = max(r["phase_delay_high"] for r in rows) - min(r["phase_delay_low"] for r in rows)
        print(f"worst phase-delay error {max(r['phase_delay_error'] for r in rows):.5f} sample, "
              f"spread over f {spread:.5f} sample, "
              f"worst group-delay error {max(r['group_delay_error'] for r in rows):.5f} sample, "
              f"peak gain {max(r['peak_gain'] for r in rows):.6f}, "
              f"lowest gain {min(r['gain_min_db'] for r in rows):.3f} dB")
        for edge, band in summary(coef).items():
            print(f"to {edge} fs: group-delay error {band['group_delay_error']:.4f} sample, "
                  f"group-delay spread over f {band['group_spread']:.4f} sample, "
                  f"lowest gain {band['gain_min_db']:.3f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
