import argparse
import json
import random
import sys

import model_bridge

CASES = model_bridge.ROOT / "tests" / "cases"

# HOP SCENARIO
# Every lane hops every 32 samples through its own table, and every step plays
# its own 32-sample segment. Each segment holds a constant level, so each step
# is a pure tone and its phase can be fitted on every lane. Tuning words stay
# at or below 0.33 fs, where the fractional delay filter keeps its phase delay.
# The pair offsets stay at zero, because they would show between shots.
STEPS = 48
ENTRIES = 12
BLOCKS = 12


def hop_channel(rng, pair):
    table = {}
    for index in range(ENTRIES):
        ftw = int(rng.uniform(0.04, 0.33) * 2 ** 32)
        amp = rng.choice([-1, 1]) * rng.randrange(20000, 29000)
        table[str(index)] = [ftw, rng.randrange(0, 65536), amp, rng.randrange(0, BLOCKS)]
    envelope = {}
    for block in range(BLOCKS):
        level = rng.choice([-1, 1]) * rng.randrange(12000, 23000)
        if pair:
            quadrature = rng.randrange(-9000, 9000)
            envelope[str(block)] = [[level, quadrature]] * 32
        else:
            envelope[str(block)] = [level] * 32
    return table, envelope


def hops(variant, seed=23):
    rng = random.Random(seed)
    program = []
    for step in range(STEPS):
        program.append({"index": (step * 5 + step // ENTRIES) % ENTRIES, "duration": 32,
                        "markers": rng.randrange(0, 256), "last": step == STEPS - 1})
    if variant == "A":
        lanes = []
        for lane in range(8):
            table, envelope = hop_channel(rng, False)
            lanes.append({"table": table, "envelope": envelope, "delay": rng.randrange(-200, 256),
                          "nco": [rng.randrange(0, 65536), rng.randrange(0, 65536)]})
        return {"variant": "A", "lanes": lanes, "program": program, "shots": [{"late_half": 0}]}
    pairs = []
    for _ in range(4):
        table, envelope = hop_channel(rng, True)
        pairs.append({"table": table, "envelope": envelope,
                      "delay": [rng.randrange(-200, 256), rng.randrange(-200, 256)],
                      "nco": [rng.randrange(0, 65536), rng.randrange(0, 65536)],
                      "gain": [rng.randrange(15000, 17000), rng.randrange(15000, 17000)],
                      "offset": [0, 0],
                      "skew": rng.randrange(-1200, 1200),
                      "cal_skew": [rng.randrange(-400, 400), rng.randrange(-400, 400)]})
    return {"variant": "B", "pairs": pairs, "program": program, "shots": [{"late_half": 0}]}


# PLAY SCENARIO WITHOUT CORRECTIONS
# A sample-domain reset clears DELAY and NCO_OFFSET, so a shot armed in the
# first access after one plays the lanes of the play scenario without them.
# The pair settings are set to their neutral values, which the reset table
# does not name.
def plain(variant):
    source = json.loads((CASES / ("top_play_%s.json" % variant.lower())).read_text())
    for channel in model_bridge.channels(source):
        channel["nco"] = [0, 0]
        if variant == "A":
            channel["delay"] = 0
        else:
            channel.update(delay=[0, 0], gain=[16384, 16384], offset=[0, 0], skew=0, cal_skew=[0, 0])
    return source


def outputs():
    return {"top_units_hops_a.json": hops("A"), "top_units_hops_b.json": hops("B"),
            "top_units_plain_a.json": plain("A"), "top_units_plain_b.json": plain("B")}


def main():
    parser = argparse.ArgumentParser(description="Write the hop scenarios of the unit runs into tests/cases.")
    parser.add_argument("--check", action="store_true", help="fail if a file differs from what would be written")
    args = parser.parse_args()
    return model_bridge.write_cases(outputs(), args.check)


if __name__ == "__main__":
    sys.exit(main())
