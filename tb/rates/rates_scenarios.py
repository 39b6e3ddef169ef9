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


# BRANCHES AND LOOPS
# The memories are those of the full scenario, which the run merges in. Each
# visit of a branch step takes the next outcome of its list in PLAN, which
# places the symbol at the open or close of the window, or one cycle outside.
WINDOW_CLOSE = 27
DECISION = 18
SYMBOL_WIDTH = {0: 4, 1: 12}
QUIET_BEFORE = 100              # cycles around a register read with no edge and no decision
QUIET_AFTER = 600
LONG_STEP = 400
JUMPS = {115: 100, 200: 200, 201: 300, 202: 260, 203: 210, 300: 0, 320: 500, 340: 600, 400: 700,
         450: 480, 600: 620, 700: 760, 1023: 1010}
PLAN = {
    115: [(1, "open"), (1, "close"), (1, "open"), (0, "close")],
    200: [(1, "open")] * 4 + [(0, "open")],
    201: [(0, "close")],
    202: [(0, "close")],
    203: [(1, "close")],
    300: [(None, None)],
    320: [(None, "after")],
    340: [(None, "before")],
    400: [(0, "open", {"second": 40})],
    450: [(1, "open", {"width": 9})],
    600: [(0, "open", {"width": 7})],
    700: [(1, "open")],
    1023: [(1, "open"), (1, "close"), (0, "open")],
}
REJECTED = (50, 10, 2)          # step, cycles into it, width
READS = (70, 160, 250, 370, 530, 900)


def branch(variant, seed=37):
    rng = random.Random(seed)
    program = [{"index": (step * STRIDE) % ROWS, "duration": 32, "markers": rng.randrange(0, 256),
                "last": step == STEPS - 1} for step in range(STEPS)]
    program[LONG_STEP]["duration"] = 96
    for step, target in JUMPS.items():
        program[step].update(branch=True, target=target)
    return dict(walk(program), variant=variant, memories="rates_full_%s.json" % variant.lower(), program=program,
                shots=[{"late_half": 0}])


def walk(program):
    """Symbols of the plan, the steps as played and the feedback registers they leave."""
    visits = {step: list(outcomes) for step, outcomes in PLAN.items()}
    symbols, path, decisions, missed, starts = [], [], [], [], {}
    k = start = 0
    while True:
        step = program[k]
        end = start + step["duration"]
        starts.setdefault(k, start)
        path.append(k)
        following = None if step["last"] else k + 1
        if step.get("branch"):
            bit, where, *extra = visits[k].pop(0)
            extra = extra[0] if extra else {}
            close = end - WINDOW_CLOSE
            if bit is None:
                decisions.append((end - DECISION, None, 0))
                if where:
                    at = close + 1 if where == "after" else start - 1
                    symbols.append({"at": at, "bit": 1, "width": SYMBOL_WIDTH[1]})
                    missed.append(at)
            else:
                at = start if where == "open" else close
                symbols.append({"at": at, "bit": bit, "width": extra.get("width", SYMBOL_WIDTH[bit])})
                decisions.append((end - DECISION, at, bit))
                if "second" in extra:
                    second = start + extra["second"]
                    assert second <= close
                    symbols.append({"at": second, "bit": 1 - bit, "width": SYMBOL_WIDTH[1 - bit]})
                    missed.append(second)
                if bit:
                    following = step["target"]
        start = end
        if following is None:
            break
        k = following
    assert not any(visits.values()), "plan not used up"

    step, into, width = REJECTED
    symbols.append({"at": starts[step] + into, "width": width})
    symbols.sort(key=lambda symbol: symbol["at"])
    assert symbols[0]["at"] >= 32
    assert all(b["at"] - a["at"] >= 32 for a, b in zip(symbols, symbols[1:]))

    def registers(before):
        decided = [bit for cycle, at, bit in decisions if cycle < before]
        timeouts = sum(at is None for cycle, at, _ in decisions if cycle < before)
        edges = [s for s in symbols if s["at"] < before]
        rejected = sum(s["width"] <= 2 for s in edges)
        malformed = sum(s["width"] > 2 and s["width"] not in (3, 4, 5, 6, 11, 12, 13, 14) for s in edges)
        return {"trig_missed": sum(at < before for at in missed),
                "fb_status": (decided[-1] if decided else 0) | (timeouts > 0) << 1,
                "fb_branches": len(decided) - timeouts | timeouts << 16,
                "fb_pulses": rejected | malformed << 16}

    reads = []
    for step in READS:
        at = starts[step]
        events = [s["at"] for s in symbols] + [cycle for cycle, _, _ in decisions]
        assert not any(at - QUIET_BEFORE <= e <= at + QUIET_AFTER for e in events), "read at step %d" % step
        reads.append(dict(registers(at), at=at))
    return {"symbols": symbols, "plan": {"path": path, "length": start, "reads": reads,
                                         "final": registers(start + 1)}}


def outputs():
    return {"rates_full_a.json": full("A"), "rates_full_b.json": full("B"),
            "rates_branch_a.json": branch("A"), "rates_branch_b.json": branch("B")}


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
