import argparse
import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

# FULL MEMORIES, ONE HOP EVERY 32 SAMPLES
# Every table row and every envelope block of every lane is filled, so the
# upload is the full upload of the specification, and the program holds all
# 1,024 steps. Each block is a constant level with a small ramp of -3 to +3
# codes, so every word of a block differs while each step stays close enough
# to a pure tone for the phase fit at its hops.
STEPS = 1024
ROWS = 512
BLOCKS = 256
STRIDE = 197                    # odd, so consecutive steps take rows far apart


def ramp(level, sample):
    return level + (sample * 5) % 7 - 3


def channel(rng, pair):
    table = {}
    for index in range(ROWS):
        ftw = int(rng.uniform(0.04, 0.33) * 2 ** 32)
        amp = rng.choice([-1, 1]) * rng.randrange(20000, 29000)
        table[str(index)] = [ftw, rng.randrange(0, 65536), amp, rng.randrange(0, BLOCKS)]
    envelope = {}
    for block in range(BLOCKS):
        level = rng.choice([-1, 1]) * rng.randrange(12000, 23000)
        if pair:
            quadrature = rng.randrange(-9000, 9000)
            envelope[str(block)] = [[ramp(level, k), ramp(quadrature, k + 3)] for k in range(32)]
        else:
            envelope[str(block)] = [ramp(level, k) for k in range(32)]
    return table, envelope


def full(variant, seed=29):
    rng = random.Random(seed)
    program = [{"index": (step * STRIDE) % ROWS, "duration": 32, "markers": rng.randrange(0, 256),
                "last": step == STEPS - 1} for step in range(STEPS)]
    if variant == "A":
        lanes = []
        for _ in range(8):
            table, envelope = channel(rng, False)
            lanes.append({"table": table, "envelope": envelope, "delay": rng.randrange(-200, 256),
                          "nco": [rng.randrange(0, 65536), rng.randrange(0, 65536)]})
        return {"variant": "A", "lanes": lanes, "program": program, "shots": [{"late_half": 0}]}
    pairs = []
    for _ in range(4):
        table, envelope = channel(rng, True)
        pairs.append({"table": table, "envelope": envelope,
                      "delay": [rng.randrange(-200, 256), rng.randrange(-200, 256)],
                      "nco": [rng.randrange(0, 65536), rng.randrange(0, 65536)],
                      "gain": [rng.randrange(15000, 17000), rng.randrange(15000, 17000)],
                      "offset": [0, 0],
                      "skew": rng.randrange(-1200, 1200),
                      "cal_skew": [rng.randrange(-400, 400), rng.randrange(-400, 400)]})
    return {"variant": "B", "pairs": pairs, "program": program, "shots": [{"late_half": 0}]}


def outputs():
    return {"rates_full_a.json": full("A"), "rates_full_b.json": full("B")}


def text_of(scenario):
    return json.dumps(scenario, separators=(",", ":")) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the full-memory hop scenarios of the rate runs.")
    parser.add_argument("--check", action="store_true", help="fail if a file differs from what would be written")
    parser.add_argument("--cases", type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    stale = []
    for name, scenario in outputs().items():
        path = args.cases / name
        if args.check:
            if not path.exists() or path.read_text() != text_of(scenario):
                stale.append(name)
        else:
            path.write_text(text_of(scenario))
    for name in stale:
        print("FAIL %s differs from tb/rates/rates_scenarios.py" % name)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
