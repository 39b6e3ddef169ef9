import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "host"))

import cases  # noqa: E402
import cal_cases  # noqa: E402
import frames as fr  # noqa: E402
import fb_cases  # noqa: E402
import model_bridge  # noqa: E402
import unit_cases  # noqa: E402
from cases import COHERENT_NS, STATE_MASK, IDLE, arm  # noqa: E402
from host import NS, SAMPLE_NS  # noqa: E402

BURST = 256
LADDER = (1, 2, 4, 8, 16, 32, 64, 128, 256)
SINGLES = 128
GAP_NS = 96.0                   # the minimum inter-frame gap, so the host turns round at once


class Timed:
    """Requests that take their response and go on at once.

    The host's collect waits 2 us after every response for a second frame,
    which would count as its own turnaround in every figure. Inside this block
    a second frame shows as the wrong response to the next request instead,
    and the frames left at the end are counted.
    """

    def __init__(self, h, check):
        self.h = h
        self.check = check

    def __enter__(self):
        h = self.h

        def collect(timeout_ns, expect_count):
            frame = h.recv(timeout_ns)
            return [frame] if frame else []
        h.collect = collect
        return h

    def __exit__(self, *exc):
        h = self.h
        del h.collect
        h.wait(5000)
        left = int(h.cmd(h.prefix + "drain")[1])
        h.value(self.check, "frames left after the timed requests", left, 0)
        return False


def full_path():
    return "tests/cases/rates_full_%s.json" % cases.VARIANT.lower()


def branch_path():
    return "tests/cases/rates_branch_%s.json" % cases.VARIANT.lower()


# FULL MEMORIES
def memory_bursts(scenario, program=None):
    """(address, words) of every table, envelope and program burst, in upload order."""
    bursts = []
    for slot, channel in enumerate(model_bridge.channels(scenario)):
        table, envelope = cases.lane_words(channel)
        for group in cases.runs(table):
            words = [w for index in group for w in table[index]]
            bursts += split(fr.region(slot, 4 * group[0]), words)
        for group in cases.runs(envelope):
            words = [w for block in group for w in envelope[block]]
            bursts += split(fr.region(slot, cases.envelope_address(channel, group[0])), words)
    bursts += split(fr.PROGRAM_BASE, program or cases.program_words(scenario["program"]))
    return bursts


def split(address, words):
    return [(address + start, words[start:start + BURST]) for start in range(0, len(words), BURST)]


def case_full(h):
    path = full_path()
    scenario = model_bridge.load(path)
    h.connect("rates.connect")

    bursts = memory_bursts(scenario)
    with Timed(h, "rates.upload"):
        for address, words in bursts:
            h.request(fr.BURST, address, words, check="rates.upload", gap=GAP_NS)
    for slot, channel in enumerate(model_bridge.channels(scenario)):
        for offset, word in cases.correction_words(channel):
            h.write(fr.region(slot, offset), word, check="rates.settings")
    unit_cases.settings(h, "rates.settings", shots=1)

    with Timed(h, "rates.readback"):
        for address, words in bursts:
            h.read(address, len(words), check="rates.readback", expect_data=words, gap=GAP_NS)

    for parity in (0, 1):
        name = "rates.hops_%s" % unit_cases.PARITY[parity]
        arm(h, "rates.arm")
        at = unit_cases.fire(h, name, path, parity, width=unit_cases.PULSE_NS, state_check="rates.arm")
        if at is not None:
            h.record(kind="units_hops", check=name + ".every_hop", shot=name, scenario=path, trigger_fs=at, unit=1)


# BRIDGE
def case_bridge(h):
    h.connect("rates.connect")
    rng = random.Random(31)

    # single words, one request each, shell and region, written then read
    # a program step keeps 18 bits of its first word
    shell = [(fr.PROGRAM_BASE + k, rng.getrandbits(32) & (0x80FF01FF if k % 2 == 0 else 0xFFFFFFFF))
             for k in range(SINGLES)]
    region = [(fr.region(k % cases.SLOTS, 4 * (k // cases.SLOTS)), rng.getrandbits(32)) for k in range(SINGLES)]
    with Timed(h, "rates.connect"):
        for tag, pairs in (("shell", shell), ("region", region)):
            for address, word in pairs:
                h.write(address, word, check="rates.single_%s_write" % tag, gap=GAP_NS)
            for address, word in pairs:
                h.read(address, check="rates.single_%s_read" % tag, expect_data=[word], gap=GAP_NS)
        for _ in range(SINGLES):
            h.read(fr.REG_SESSION, check="rates.single_control_read", expect_data=[h.session], mask=[0xFFFF],
                   gap=GAP_NS)

    # bursts of growing length, each read back, for the time per word inside the unit
    for tag, base in (("shell", fr.PROGRAM_BASE + 0x400), ("region", fr.region(1, 0x4000 + 0x800))):
        for count in LADDER:
            words = [rng.getrandbits(32) & (0x80FF01FF if tag == "shell" and k % 2 == 0 else 0xFFFFFFFF)
                     for k in range(count)]
            h.request(fr.BURST, base, words, check="rates.ladder_%s_write" % tag, note="burst of %d" % count,
                      gap=GAP_NS)
            h.read(base, count, check="rates.ladder_%s_read" % tag, expect_data=words, note="read of %d" % count,
                   gap=GAP_NS)
    words = h.status(check="rates.connect", nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    if words:
        h.value("rates.connect", "STATE idle after the bridge runs", words[0], IDLE, STATE_MASK)


# BRANCHES AND LOOPS
# TRIG_MISSED to FB_PULSES in one read, with SHOTS, START_DELAY, TRIG_CTRL and
# TRIG_HOLDOFF as set between them.
FEEDBACK_WORDS = ("trig_missed", "fb_status", "fb_branches", None, None, None, None, "fb_pulses")
SETTLED = {3: 1, 4: 0, 5: fb_cases.FEEDBACK, 6: 0}
START_CYCLES = 8                # capture instant to shot cycle 0 with no start delay


def step_words(program):
    words = []
    for step in program:
        target = step.get("target", 0)
        words.append((step["index"] & 0x1FF) | (target & 0x7F) << 9 | (step["markers"] & 0xFF) << 16 |
                     (target >> 7 & 0x7) << 24 | int(step.get("branch", False)) << 30 | int(step["last"]) << 31)
        words.append(step["duration"] & 0xFFFFFFFF)
    return words


def merged(h):
    """The branch program and symbols over the memories of the full scenario, written into the run."""
    scenario = model_bridge.load(branch_path())
    memories = model_bridge.load("tests/cases/" + scenario["memories"])
    key = "lanes" if cases.VARIANT == "A" else "pairs"
    scenario = dict(scenario, **{key: memories[key]})
    path = h.folder / "branch_scenario.json"
    path.write_text(json.dumps(scenario))
    return scenario, str(path)


def feedback_words(values):
    return [values[name] if name else SETTLED[index] for index, name in enumerate(FEEDBACK_WORDS)]


def read_feedback(h, check, values, note):
    h.read(fr.REG_TRIG_MISSED, len(FEEDBACK_WORDS), check=check, expect_data=feedback_words(values), note=note)


def send_symbols(h, symbols):
    """Queue the symbols at the feedback source, each timed in cycles from the next start edge."""
    h.cmd("fbclear")
    for symbol in symbols:
        h.cmd("fbadd %d 0 %d 0" % (symbol["at"], symbol["width"]))
    h.cmd("fbarm")


def fire_branch(h, name, scenario, path, parity):
    plan = scenario["plan"]
    h.cmd("log 1")
    h.wait(200)
    send_symbols(h, scenario["symbols"])
    at = h.trigger("coherent", COHERENT_NS, unit_cases.PULSE_NS, parity)
    if at is None:
        h.fail(name + ".samples", "trigger not fired")
        h.cmd("log 0")
        return None

    # registers in quiet stretches of the shot
    cycle_fs = int(SAMPLE_NS * NS)
    for read in plan["reads"]:
        due = at + (START_CYCLES + read["at"]) * cycle_fs
        if h.now() > due:
            h.fail(name + ".registers", "read of shot cycle %d due at %d fs, host at %d fs" %
                   (read["at"], due, h.now()))
            continue
        h.wait_until(due)
        read_feedback(h, name + ".registers", read, "feedback registers at shot cycle %d" % read["at"])

    done = at + int((model_bridge.latency_figure_ns() + (plan["length"] + 32) * SAMPLE_NS + 3000) * NS)
    h.wait_until(max(done, h.now()))
    h.cmd("log 0")
    unit_cases.finish_shot(h, name, path, at, at - int(COHERENT_NS * NS), "rates.branch_arm")
    read_feedback(h, name + ".registers", plan["final"], "feedback registers after the shot")
    return at


def case_branch(h):
    scenario, path = merged(h)
    h.connect("rates.connect")
    words = step_words(scenario["program"])
    for address, block in memory_bursts(scenario, words):
        h.request(fr.BURST, address, block, check="rates.upload")
    for slot, channel in enumerate(model_bridge.channels(scenario)):
        for offset, word in cases.correction_words(channel):
            h.write(fr.region(slot, offset), word, check="rates.settings")
    unit_cases.settings(h, "rates.settings", shots=1, trig_ctrl=fb_cases.FEEDBACK)
    for start in range(0, len(words), BURST):
        h.read(fr.PROGRAM_BASE + start, BURST, check="rates.branch_program", expect_data=words[start:start + BURST])

    cleared = {name: 0 for name in FEEDBACK_WORDS if name}
    for parity in (0, 1):
        name = "rates.branch_%s" % unit_cases.PARITY[parity]
        arm(h, "rates.branch_arm")
        read_feedback(h, "rates.branch_arm", cleared, "feedback registers after the arm")
        fire_branch(h, name, scenario, path, parity)


# CALIBRATION WITH THE DEFAULT SETTINGS
def case_cal(h):
    cal_cases.setup(h, "cal", play_too=False)
    cal_cases.calibrate(h, "cal")


SHOTS = ["rates.hops_%s" % parity for parity in unit_cases.PARITY]
BRANCH_SHOTS = ["rates.branch_%s" % parity for parity in unit_cases.PARITY]
CHECKS = {
    "rates_full": ["rates.connect", "rates.upload", "rates.settings", "rates.readback", "rates.arm"] +
    [check for name in SHOTS for check in unit_cases.shot_checks(name) + [name + ".every_hop"]],
    "rates_bridge": ["rates.connect"] + ["rates.single_%s_%s" % (tag, kind) for tag in ("shell", "region")
                                         for kind in ("write", "read")] + ["rates.single_control_read"] +
    ["rates.ladder_%s_%s" % (tag, kind) for tag in ("shell", "region") for kind in ("write", "read")],
    "rates_branch": ["rates.connect", "rates.upload", "rates.settings", "rates.branch_program", "rates.branch_arm"] +
    [check for name in BRANCH_SHOTS for check in unit_cases.shot_checks(name) + [name + ".registers"]],
    "rates_cal": ["cal.connect", "cal.upload", "cal.calibrate", "cal.busy", "cal.valid", "cal.time", "cal.switches",
                  "cal.corrections"],
}
RUNS = {
    "rates_full": {"case": case_full, "lock_phase": 1},
    "rates_bridge": {"case": case_bridge, "lock_phase": 0},
    "rates_branch": {"case": case_branch, "lock_phase": 0},
    "rates_cal": {"case": case_cal, "lock_phase": 0, "board": {"seed": cases.CAL_SEED, "index": 0, "force": True}},
}


def register():
    """Make the runs known to the runner and the checker of the top-level testbench."""
    for name, spec in RUNS.items():
        cases.ALL_RUNS[name] = spec
        cases.CHECKS[name] = CHECKS[name] + ["session.power_on", "bringup.reference", "drift.clocks",
                                             "host.executed"]
