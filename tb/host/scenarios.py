import argparse
import sys

import model_bridge
from awg_model import calibration, montecarlo

CASES = model_bridge.ROOT / "tests" / "cases"

# TONE SHOT
# Every lane plays the scoring carriers of the Monte Carlo and the calibration
# frequency in turn, at half scale with a constant envelope.
TONE_BASE = 200                    # table index of the first tone
TONE_BLOCK = 200                   # first envelope block of the constant envelope
TONE_STEP = 256                    # samples per tone, eight blocks
TONE_AMP = 16384
TONES = [montecarlo.ftw_of(freq) for freq in montecarlo.SKEW_CARRIERS] + [calibration.CAL_FTW_DEFAULT]
CAL_INDEX = TONE_BASE + len(TONES) - 1


def tone_program():
    program = []
    for step, _ in enumerate(TONES):
        program.append({"index": TONE_BASE + step, "duration": TONE_STEP, "markers": 1 << (step % 8),
                        "last": step == len(TONES) - 1})
    return program


def tones(variant):
    table = {str(TONE_BASE + step): [ftw, 0, TONE_AMP, TONE_BLOCK] for step, ftw in enumerate(TONES)}
    if variant == "A":
        lanes = [{"table": dict(table), "envelope": {str(TONE_BLOCK + block): [32767] * 32 for block in range(TONE_STEP // 32)}, "delay": 0, "nco": [0, 0]}
                 for _ in range(8)]
        return {"variant": "A", "lanes": lanes, "program": tone_program(), "shots": [{"late_half": 0}]}
    pairs = [{"table": dict(table), "envelope": {str(TONE_BLOCK + block): [[32767, 0]] * 32 for block in range(TONE_STEP // 32)}, "delay": [0, 0],
              "nco": [0, 0], "gain": [16384, 16384], "offset": [0, 0], "skew": 0, "cal_skew": [0, 0]}
             for _ in range(4)]
    return {"variant": "B", "pairs": pairs, "program": tone_program(), "shots": [{"late_half": 0}]}


# VARIANT B FROM VARIANT A
# A pair takes the table of one lane of the variant A scenario and the
# envelopes of two lanes, I and Q. Pair 0 is frequency-only for the continuity
# check and pair 1 carries the full-scale step in both lanes.
def pair(source, table_lane, i_lane, q_lane, delay, nco, gain=(16384, 16384), skew=0, cal_skew=(0, 0)):
    lanes = source["lanes"]
    envelope = {}
    blocks = set(lanes[i_lane]["envelope"]) | (set(lanes[q_lane]["envelope"]) if q_lane is not None else set())
    for block in sorted(blocks, key=int):
        i_samples = lanes[i_lane]["envelope"].get(block, [0] * 32)
        q_samples = lanes[q_lane]["envelope"].get(block, [0] * 32) if q_lane is not None else [0] * 32
        envelope[block] = [[i, q] for i, q in zip(i_samples, q_samples)]
    return {"table": dict(lanes[table_lane]["table"]), "envelope": envelope, "delay": list(delay),
            "nco": list(nco), "gain": list(gain), "offset": [0, 0], "skew": skew, "cal_skew": list(cal_skew)}


def play_b(source):
    lanes = source["lanes"]
    pairs = [
        pair(source, 1, 1, None, (0, 12), lanes[0]["nco"]),
        pair(source, 2, 2, 2, (21, -37), (0, 0)),
        pair(source, 3, 3, 4, (90, -200), lanes[3]["nco"], (16384, 15565), 655, (120, -536)),
        pair(source, 5, 5, 6, (12, 255), lanes[5]["nco"], (15000, 17500), -1200, (300, 0)),
    ]
    return {"variant": "B", "pairs": pairs, "program": source["program"], "shots": source["shots"],
            "continuity_lane": 0}


def long_b(source):
    lanes = source["lanes"]
    gains = [(16384, 16384), (16384, 16200), (16100, 16384), (16384, 16600)]
    skews = [0, 300, -300, 700]
    cal_skews = [(0, 0), (50, 60), (0, 0), (-36, 10)]
    pairs = [pair(source, 2 * p, 2 * p, 2 * p + 1, (lanes[2 * p]["delay"], lanes[2 * p + 1]["delay"]),
                  lanes[2 * p]["nco"], gains[p], skews[p], cal_skews[p]) for p in range(4)]
    return {"variant": "B", "pairs": pairs, "program": source["program"], "shots": source["shots"]}


def main():
    parser = argparse.ArgumentParser(description="Write the generated top-level scenarios into tests/cases.")
    parser.add_argument("--check", action="store_true", help="fail if a file differs from what would be written")
    args = parser.parse_args()
    load = model_bridge.load
    outputs = {
        "top_play_b.json": play_b(load(CASES / "top_play_a.json")),
        "top_long_b.json": long_b(load(CASES / "top_long_a.json")),
        "top_hold_b.json": long_b(load(CASES / "top_hold_a.json")),
        "top_tones_a.json": tones("A"),
        "top_tones_b.json": tones("B"),
    }
    return model_bridge.write_cases(outputs, args.check)


if __name__ == "__main__":
    sys.exit(main())
