import argparse
import json
import random
import sys

import cases
import frames as fr
import model_bridge
from awg_model import scenario as scen
from cases import (ARMED, ARMING, COHERENT_NS, FALLBACK_STATE, IDLE, OK, RESET, START_NS, STATE_MASK, arm, bring_up,
                   final_status, upload, write_corrections, write_program)
from frames import FALLBACK
from host import NS, SAMPLE_NS
from unit_cases import finish_shot, settings, shot_checks
from unit_oracle import UnitOracle
from unit_scenarios import hop_channel

CASES = model_bridge.ROOT / "tests" / "cases"
REG_FB_STATUS, REG_FB_BRANCHES, REG_FB_PULSES = 0x00006, 0x00007, 0x0000C
ZERO_WIDTH, ONE_WIDTH = 4, 12           # cycles of a symbol 0 and a symbol 1
HALF_NS = SAMPLE_NS / 2
CABLE_NS = 2.0
HOLDOFF = 2000                          # cycles from armed to the master's pulse, longer than a request
TAPS_MAX = 127
FEEDBACK = 0x4                          # TRIG_CTRL bit 2
ONE_SAMPLE_NS = 8.0
PERIOD_NS = SAMPLE_NS / (1.0 + cases.DRIFT["ref_ppm"] * 1e-6)
STEP_SAMPLES_FITTED = 384               # the twelve blocks of one constant level


# LANES
# The lanes of the hop scenario, every table row on one constant level that
# fills all twelve blocks, so a step of up to 384 samples is a pure tone whose
# phase can be fitted at every hop. Lane 0 (pair 0) keeps phase and sign.
def lanes(variant, seed=31):
    rng = random.Random(seed)
    channels = []
    for slot in range(8 if variant == "A" else 4):
        table, envelope = hop_channel(rng, variant == "B")
        level = envelope["0"][0]
        envelope = {str(block): [level] * 32 for block in range(12)}
        table = {index: row[:3] + [0] for index, row in table.items()}
        if slot == 0:
            # lane 0 changes only frequency, for the continuity fit
            table = {index: [row[0], 0, abs(row[2]), 0] for index, row in table.items()}
        channel = {"table": table, "envelope": envelope, "delay": rng.randrange(-200, 256),
                   "nco": [rng.randrange(0, 65536), rng.randrange(0, 65536)]}
        if variant == "B":
            channel.update(delay=[rng.randrange(-200, 256), rng.randrange(-200, 256)],
                           gain=[rng.randrange(15000, 17000), rng.randrange(15000, 17000)], offset=[0, 0],
                           skew=rng.randrange(-1200, 1200), cal_skew=[rng.randrange(-400, 400), rng.randrange(-400, 400)])
        channels.append(channel)
    key = "lanes" if variant == "A" else "pairs"
    return {"variant": variant, key: channels, "program": [step(0, 64, last=True)], "shots": [{"late_half": 0}]}


def lanes_path():
    return "tests/cases/fb_lanes_%s.json" % cases.VARIANT.lower()


# SHOTS
def step(index, duration, last=False, branch=False, target=0, markers=None):
    entry = {"index": index, "duration": duration, "markers": (index * 37 + 5) & 0xFF if markers is None else markers,
             "last": last}
    if branch:
        entry.update(branch=True, target=target)
    return entry


def symbol(at, bit):
    return {"at": at, "bit": bit, "width": ONE_WIDTH if bit else ZERO_WIDTH}


# Step 1 opens its window at shot cycle 64 and closes it at 160 - 27 = 133.
BRANCH = [step(0, 64), step(1, 96, branch=True, target=3), step(2, 64, last=True), step(3, 64, last=True)]
WINDOW = (64, 133)
CUT = [step(4, 64), step(5, 3000, branch=True, target=3), step(6, 64, last=True), step(7, 64, last=True)]
LATE = [step(4, 64), step(5, 4500, branch=True, target=3), step(6, 64, last=True), step(7, 64, last=True)]
LATE_SYMBOL = 4000


def back_to_back(seed=5, branches=20):
    """Branch steps of 32 samples from shot cycle 64, each with a symbol two cycles into its window."""
    program = [step(0, 64)] + [step(1 + k % 11, 32, branch=True, target=min(k + 3, branches)) for k in range(branches - 1)]
    program.append(step(11, 32, last=True))
    rng = random.Random(seed)
    symbols = []
    k, at = 1, 64
    while k < branches:
        bit = rng.randrange(2)
        symbols.append(symbol(at + 2, bit))
        k = program[k]["target"] if bit else k + 1
        at += 32
    return program, symbols


def glitches():
    """Glitches of 1 to 9 ns, each at eight phases half a nanosecond off the nanosecond grid, one every 32 cycles."""
    found = []
    for width in range(1, 10):
        for phase in range(8):
            found.append({"cycle": 64 + 32 * len(found), "phase_ns": phase + 0.5, "width_ns": width})
    return found


def glitch_seen(glitch):
    """A coherent start edge lies 2 ns before a clock edge, so the input is sampled 2 ns + 4n ns after it."""
    start = glitch["phase_ns"]
    return any(start <= 2.0 + 4.0 * n < start + glitch["width_ns"] for n in range(4))


def shots():
    hops, hop_symbols = back_to_back()
    found = {
        "bit_0": (BRANCH, [symbol(100, 0)]),
        "bit_1": (BRANCH, [symbol(100, 1)]),
        "window_first": (BRANCH, [symbol(WINDOW[0], 1)]),
        "window_last": (BRANCH, [symbol(WINDOW[1], 1)]),
        "window_before": (BRANCH, [symbol(WINDOW[0] - 1, 1)]),
        "window_after": (BRANCH, [symbol(WINDOW[1] + 1, 1)]),
        "timeout": (BRANCH, []),
        "two_symbols": (BRANCH, [symbol(70, 1), symbol(110, 0)]),
        "outside": (BRANCH, [symbol(36, 1), symbol(100, 0)]),
        "malformed": (BRANCH, [{"at": 80, "width": 9}]),
        "back_to_back": (hops, hop_symbols),
        "loop": ([step(0, 64), step(1, 64, branch=True, target=1), step(2, 64, last=True)],
                 [symbol(70, 1), symbol(134, 1), symbol(198, 1), symbol(262, 0)]),
        "close_59": ([step(1, 59, branch=True, target=2), step(2, 64, last=True), step(3, 64, last=True)],
                     [symbol(32, 1)]),
        "close_58": ([step(1, 58, branch=True, target=2), step(2, 64, last=True), step(3, 64, last=True)],
                     [symbol(32, 1)]),
        "glitches": ([step(0, 64), step(1, 64 + 32 * len(glitches()) - 40, branch=True, target=3),
                      step(2, 64, last=True), step(3, 64, last=True)],
                     [{"at": g["cycle"], "width": 1} for g in glitches() if glitch_seen(g)]),
        "cut": (CUT, []),
        "late_window": ([step(0, 200), step(1, 96, branch=True, target=3), step(2, 64, last=True),
                         step(3, 64, last=True)], [symbol(220, 1)]),
        "late": (LATE, [symbol(LATE_SYMBOL, 1)]),
        "late_next": (LATE, []),
    }
    return {name: {"program": program, "symbols": symbols} for name, (program, symbols) in found.items()}


def outputs():
    found = {"fb_lanes_a.json": lanes("A"), "fb_lanes_b.json": lanes("B"), "fb_shots.json": shots()}
    found["fb_shots.json"]["glitches"]["glitches"] = glitches()
    return found


def shot_entry(name):
    return json.loads((CASES / "fb_shots.json").read_text())[name]


def scenario_file(h, name, symbols=None, entry=None):
    """The lanes with the program and symbols of one shot, written into the run folder for the checker."""
    source = model_bridge.load(lanes_path())
    entry = shot_entry(name) if entry is None else entry
    source["program"] = entry["program"]
    source["symbols"] = entry["symbols"] if symbols is None else symbols
    steps = scen.load(source).steps
    if max(s.duration for s in steps) <= STEP_SAMPLES_FITTED:
        source["continuity_lane"] = 0
    path = h.folder / ("fb_%s_%d.json" % (name, h.unit))
    path.write_text(json.dumps(source))
    return str(path)


def feedback_of(path, whole_cycles=0):
    source = model_bridge.load(path)
    return scen.resolve(source["program"], source["symbols"], judged_after=whole_cycles + 3)


def played_samples(path):
    steps, _ = feedback_of(path)
    return steps[-1].start + steps[-1].duration


# SOURCE
def queue_symbols(h, symbols, extra=()):
    """Symbols at their shot cycles after the next start edge at the source, and any other pulses."""
    h.cmd("fbclear")
    for item in symbols:
        h.cmd("fbadd %d 0 %d 0" % (item["at"], item["width"]))
    for item in extra:
        h.cmd("fbadd %d %g 0 %g" % (item["cycle"], item["phase_ns"], item["width_ns"]))
    h.cmd("fbarm")


# REGISTERS
def counters(feedbacks):
    """FB_STATUS, FB_BRANCHES, FB_PULSES and TRIG_MISSED after the shots of one arm."""
    decisions = [d for f in feedbacks for d in f.decisions]
    timeouts = sum(symbol is None for _, symbol, _ in decisions)
    status = (decisions[-1][2] if decisions else 0) | (int(timeouts > 0) << 1)
    branches = min(len(decisions) - timeouts, 65535) | min(timeouts, 65535) << 16
    pulses = min(sum(f.rejected for f in feedbacks), 65535) | min(sum(f.malformed for f in feedbacks), 65535) << 16
    return status, branches, pulses, min(sum(f.missed for f in feedbacks), 65535)


def read_counters(h, check, expected, note=""):
    for address, want, name in zip((REG_FB_STATUS, REG_FB_BRANCHES, REG_FB_PULSES, fr.REG_TRIG_MISSED), expected,
                                   ("FB_STATUS", "FB_BRANCHES", "FB_PULSES", "TRIG_MISSED")):
        h.read(address, check=check, expect_data=[want], note="%s %s" % (name, note))


# ONE UNIT
def branch_shot(h, name, tag, start_delay=0, parity=0, extra=(), hops=False, width=START_NS, decoding=True):
    """Arm, start a shot with its symbols and judge it at the pins and in the registers. Without
    decoding (feedback disabled) the model plays the shot without symbols, and every symbol sent
    counts in TRIG_MISSED."""
    path = scenario_file(h, name, None if decoding else [])
    source = model_bridge.load(path)
    sent = shot_entry(name)["symbols"]
    write_program(h, path, tag + ".state")
    if start_delay:
        settings(h, tag + ".state", start_delay=start_delay)
    arm(h, tag + ".state")
    read_counters(h, tag + ".registers", (0, 0, 0, 0), "cleared by the arm")
    queue_symbols(h, sent, extra)
    h.cmd("log 1")
    h.wait(200)
    at = h.trigger("coherent", COHERENT_NS, width, parity)
    if at is None:
        h.fail(tag + ".samples", "trigger not fired")
        h.cmd("log 0")
        return None
    shift = int(start_delay * HALF_NS * NS)
    h.wait(model_bridge.latency_figure_ns() + (played_samples(path) + 40) * SAMPLE_NS + start_delay * HALF_NS + 2000)
    h.cmd("log 0")
    finish_shot(h, tag, path, at + shift, at - int(COHERENT_NS * NS), tag + ".state")
    whole = start_delay // 2
    steps, feedback = feedback_of(path, whole)
    status, branches, pulses, missed = counters([feedback])
    read_counters(h, tag + ".registers", (status, branches, pulses, missed + (0 if decoding else len(sent))))
    # decisions follow the visits of branch steps one to one
    visits = [i for i, k in enumerate(feedback.path) if source["program"][k].get("branch")]
    decided = [(visit, item) for visit, (_, item, _) in zip(visits, feedback.decisions) if item is not None]
    if decided:
        position, item = decided[0]
        h.record(kind="fb_latency", check=tag + ".latency", shot=tag, trigger_fs=at + shift,
                 symbol_fs=at + int(item.at * PERIOD_NS * NS), symbol_cycle=item.at,
                 next_start=steps[position + 1].start, whole_cycles=whole)
    if hops:
        h.record(kind="units_hops", check=tag + ".every_hop", shot=tag, scenario=path, trigger_fs=at + shift,
                 unit=h.unit)
    if start_delay:
        settings(h, tag + ".state", start_delay=0)
    return at


def short_start(h):
    """A start pulse of 12.5 cycles while armed is cancelled and counted, and the unit is armed again."""
    tag = "fb.short_start"
    path = scenario_file(h, "bit_1")
    write_program(h, path, tag + ".state")
    arm(h, tag + ".state")
    h.cmd("log 1")
    h.wait(200)
    at = h.trigger("coherent", COHERENT_NS, 100.0, 0)
    h.wait(3000)
    h.cmd("log 0")
    h.zero(tag, at, h.now(), "no sample of a cancelled start")
    words = h.status(check=tag + ".state", nominal=[ARMED, 0, 0x2B, h.session, h.executed])
    if words:
        h.value(tag + ".state", "STATE armed again after the cancel", words[0], ARMED, STATE_MASK)
        h.value(tag + ".state", "SHOTS_DONE unchanged", words[1], 0)
    h.read(fr.REG_TRIG_MISSED, check=tag + ".registers", expect_data=[1], note="cancelled start")
    h.request(fr.ABORT, check=tag + ".state")


def case_branches(h):
    h.connect("fb.connect")
    upload(h, scenario_file(h, "bit_0"), "fb.upload")
    settings(h, "fb.upload", shots=1, start_delay=0, trig_ctrl=FEEDBACK)
    branch_shot(h, "bit_0", "fb.bit_0", hops=True)
    branch_shot(h, "bit_1", "fb.bit_1", parity=1, hops=True)
    for name in ("window_first", "window_last", "window_before", "window_after", "timeout", "two_symbols",
                 "outside", "malformed", "close_59", "close_58"):
        branch_shot(h, name, "fb." + name)
    branch_shot(h, "back_to_back", "fb.back_to_back", hops=True)
    branch_shot(h, "loop", "fb.loop", parity=1, hops=True)
    branch_shot(h, "bit_1", "fb.delay_6", start_delay=6)
    short_start(h)


# GLITCHES, AND A WINDOW CLOSED BY ABORT, RESET AND REFERENCE LOSS
def case_cuts(h):
    h.connect("fb.connect")
    upload(h, scenario_file(h, "cut"), "fb.upload")
    settings(h, "fb.upload", shots=1, start_delay=0, trig_ctrl=FEEDBACK)
    branch_shot(h, "glitches", "fb.glitches", extra=json.loads((CASES / "fb_shots.json").read_text())
                ["glitches"]["glitches"])
    window_cut(h, "abort")
    window_cut(h, "reset")
    arming_state(h)
    window_cut(h, "refloss")


def open_window(h, tag):
    """A shot whose branch window is open for 24 us, started and followed into the window."""
    path = scenario_file(h, "cut")
    write_program(h, path, tag + ".state")
    arm(h, tag + ".state")
    queue_symbols(h, [])
    h.cmd("log 1")
    h.wait(200)
    at = h.trigger("coherent", COHERENT_NS, START_NS, 0)
    h.wait(3000)
    return path, at


def back_to_back_requests(h, tag, *requests):
    """Requests sent without waiting, so each reaches the engine as soon as the one before is done.
    Each is (opcode, address, data, statuses, read data or None), the first status the likely one."""
    frames, outcomes, masks = [], [], []
    for index, (opcode, address, data, answers, read) in enumerate(requests):
        sequence = (h.expected + index) & 0xFFFF
        payload = fr.request(h.session, sequence, opcode, address, 1 if opcode == fr.READ else len(data), data)
        frames.append(fr.udp_frame(payload, ident=h.next_ident()))
        outcomes.append([fr.response(h.session, sequence, opcode, status, address,
                                     read if status == OK and read is not None else ()) for status in answers])
        masks.append([STATE_MASK] if read is not None else None)
    spans = [h.send_frame(raw, 96, [fr.response_frame(options[0])]) for raw, options in zip(frames, outcomes)]
    got = h.collect(60000, len(requests))
    split = [[] for _ in requests]
    for frame in got:
        try:
            number = fr.parse_response(fr.parse(bytes.fromhex(frame[2]))["payload"])["sequence"]
        except (fr.FrameError, KeyError, ValueError):
            number = None
        index = (number - h.expected) & 0xFFFF if number is not None else 0
        split[index if index < len(requests) else 0].append(frame)
    statuses = []
    for index, (raw, (start, end)) in enumerate(zip(frames, spans)):
        h.record(kind="request", check=tag, note="request %d of %d back to back" % (index + 1, len(requests)),
                 frame=raw.hex(), t_start=start, t_end=end, responses=split[index],
                 expect_any=[o.hex() for o in outcomes[index]], mask=masks[index])
        statuses.append(cases.parse_status(split[index]))
        if statuses[-1] == OK and requests[index][0] != fr.READ:
            h.executed = (h.executed + 1) & 0xFFFF
    h.stored = None
    h.expected = (h.expected + len(requests)) & 0xFFFF
    return statuses


def arming_state(h):
    """DELAYF taps from 0 to 127 take about 4 us, so an arm right after the write waits in arming."""
    tag = "fb.arming"
    statuses = back_to_back_requests(h, tag, (fr.WRITE, fr.REG_TRIG_CTRL, [TAPS_MAX << 8 | FEEDBACK], [OK], None),
                                     (fr.ARM, 0, [], [OK], None), (fr.READ, fr.REG_STATE, [], [OK], [ARMING]))
    h.poll(tag, "STATE armed once the taps are set", None, STATE_MASK, ARMED, tries=10)
    h.request(fr.ABORT, check=tag)
    settings(h, tag, trig_ctrl=FEEDBACK)
    return statuses


def window_cut(h, how):
    tag = "fb.cut_" + how
    path, at = open_window(h, tag)
    if how == "abort":
        stopped = h.now()
        statuses = back_to_back_requests(h, tag + ".requests", (fr.ABORT, 0, [], [OK], None),
                                         (fr.ARM, 0, [], [OK], None))
    elif how == "reset":
        stopped = h.now()
        statuses = back_to_back_requests(h, tag + ".requests", (fr.WRITE, fr.REG_CMD, [4], [RESET], None),
                                         (fr.ARM, 0, [], [OK, RESET], None))
    else:
        stopped = int(h.cmd("ref 0")[1])
        h.wait(3000)
        statuses = [None, None]
    h.wait(2000)
    h.cmd("log 0")
    h.expect_shot(path, at, None, tag, stop_fs=stopped)
    h.zero(tag + ".mute", stopped + 2000 * NS, h.now(), "zero code after the window was closed")

    if how == "refloss":
        words = h.status(check=tag + ".state", nominal=[FALLBACK_STATE, 0, 0x24, h.session, h.executed])
        if words:
            h.value(tag + ".state", "STATE fallback", words[0], FALLBACK_STATE, STATE_MASK)
        h.request(fr.ARM, check=tag + ".arm", expect=FALLBACK)
        read_counters(h, tag + ".registers", (0, 0, 0, 0), "after the reference loss")
        h.cmd("ref 1")
        h.cmd("clockmark")
        h.poll(tag + ".state", "lock held 1 ms", fr.REG_CLK_STATUS, 0x8, 0x8, tries=90, interval=20000, nominal=0x2F)
        h.write(fr.REG_CLK_CMD, 1, check=tag + ".state")
        h.poll(tag + ".state", "STATE idle after the return", None, STATE_MASK, IDLE)
        write_corrections(h, path, tag + ".state")
        h.request(fr.ARM, check=tag + ".arm")
        h.poll(tag + ".arm", "STATE armed after the first arm on the reference", None, STATE_MASK, ARMED)
    elif how == "reset":
        h.poll(tag + ".arm", "STATE armed", None, STATE_MASK, ARMED if statuses[1] == OK else IDLE, tries=10)
    else:
        h.poll(tag + ".arm", "STATE armed after the abort", None, STATE_MASK, ARMED, tries=10)
    read_counters(h, tag + ".registers", (0, 0, 0, 0), "no decision and no timeout")
    h.request(fr.ABORT, check=tag + ".arm")
    if how == "reset":
        write_corrections(h, path, tag + ".state")
    branch_shot(h, "bit_1", tag + ".next")


# FEEDBACK DISABLED
# With TRIG_CTRL bit 2 clear the start is never cancelled, so a start pulse of
# one sample plays at the latency of a long one, and the decoder takes no
# symbol: a symbol 1 sent into the window leaves the step to time out, and its
# edge counts in TRIG_MISSED.
def case_off(h):
    h.connect("fb.connect")
    upload(h, scenario_file(h, "bit_1"), "fb.upload")
    settings(h, "fb.upload", shots=1, start_delay=0)
    h.read(fr.REG_TRIG_CTRL, check="fb_off.trig_ctrl", expect_data=[0], note="feedback off after power-on")
    h.write(fr.REG_TRIG_CTRL, TAPS_MAX << 8 | FEEDBACK | 1, check="fb_off.trig_ctrl")
    h.read(fr.REG_TRIG_CTRL, check="fb_off.trig_ctrl", expect_data=[TAPS_MAX << 8 | FEEDBACK | 1])
    h.write(fr.REG_TRIG_CTRL, 0, check="fb_off.trig_ctrl")
    h.read(fr.REG_TRIG_CTRL, check="fb_off.trig_ctrl", expect_data=[0])
    branch_shot(h, "bit_1", "fb_off.long", decoding=False)
    branch_shot(h, "bit_1", "fb_off.one_sample", width=ONE_SAMPLE_NS, decoding=False)
    branch_shot(h, "bit_1", "fb_off.one_sample_odd", parity=1, width=ONE_SAMPLE_NS, decoding=False)


# TWO UNITS IN A RING
# The master drives the source through a cable, the source drives the slave,
# and the slave's repeat returns to the master. The slave sees every edge
# first, so its start delay is the ring's delay in half samples.
def case_ring(h):
    units = ring_units(h)
    second = units[1]
    for unit in units:
        upload(unit, scenario_file(unit, "bit_1"), "ring.upload")
    h.cmd("ring 1 %g" % CABLE_NS)
    settings(h, "ring.settings", shots=1, trig_ctrl=1 | FEEDBACK, holdoff=HOLDOFF, start_delay=0)
    settings(second, "ring.settings", shots=1, trig_ctrl=FEEDBACK, start_delay=0)

    # ring delay from one master shot
    edges = ring_shot(units, "timeout", None)
    if edges is None:
        return
    delay = edges[3] - edges[0]
    halves = round(delay / (HALF_NS * NS))
    h.range("ring.delay", "ring delay off the half-sample grid, ps", abs(delay - halves * HALF_NS * NS) // 1000, 0, 500)
    settings(second, "ring.settings", start_delay=halves)
    h.record(kind="note", check="ring.delay", text="slave to master %.3f ns, slave start delay %d" % (delay / NS, halves))

    ring_shot(units, "window_first", "ring.window_first", halves)
    ring_shot(units, "window_last", "ring.window_last", halves)
    late_arm(units, halves)
    slave_reset(units, halves)
    h.cmd("ring 0 0")
    final_status(second)


def ring_edges(h, timeout_ns):
    """Rising edges of the master's pulse, its fall, and the slave's repeat of it."""
    reply = h.cmd("trigout %g" % timeout_ns)
    if reply[0] != "ok":
        return None
    return [int(v) for v in reply[2:]]


def arm_ring(units, check, slave=True):
    """Arm the slave and wait for it, then the master, whose pulse follows TRIG_HOLDOFF cycles later."""
    master, second = units
    master.cmd("trigout clear")
    if slave:
        arm(second, check)
    master.cmd("log 1")
    master.request(fr.ARM, check=check)


def fire_ring(units, check, symbols, slave=True):
    """Queue the source's symbols, arm the ring and follow the master's pulse round it. None, with
    the failure recorded and the pin log closed, when no pulse came back."""
    master = units[0]
    queue_symbols(master, symbols)
    arm_ring(units, check, slave=slave)
    edges = ring_edges(master, HOLDOFF * SAMPLE_NS + 60000)
    if edges is None:
        master.fail(check, "no pulse round the ring")
        master.cmd("log 0")
    return edges


def ring_units(h):
    """The unit h and a second one on the same ring, brought up and sharing h's events and folder."""
    from host import Host
    second = Host(h.backend, h.case, unit=2)
    second.events = h.events
    second.ident = 0x4000
    second.folder = h.folder
    bring_up(second)
    return (h, second)


def ring_shot(units, name, tag, halves=0):
    """Arm the slave and then the master, follow the master's pulse round the ring and judge both shots."""
    master, slave = units
    paths = [scenario_file(unit, name) for unit in units]
    for unit, path in zip(units, paths):
        write_program(unit, path, (tag or "ring.probe") + ".state")
    edges = fire_ring(units, (tag or "ring.probe") + ".state", model_bridge.load(paths[0])["symbols"])
    if edges is None:
        return None
    master.wait(model_bridge.latency_figure_ns() + (played_samples(paths[0]) + 40) * SAMPLE_NS + halves * HALF_NS + 2000)
    master.cmd("log 0")
    if tag is None:
        return edges
    judge_ring(units, paths, tag, edges, halves)
    return edges


def judge_ring(units, paths, tag, edges, halves, shots_done=(1, 1), states=(IDLE, IDLE), arms=None, extra_fs=0):
    """Both shots against the model on one instant, and the counters of both units. extra_fs is a
    delay that both cables add to the start pulse."""
    master, slave = units
    slave_in = edges[0] + int(CABLE_NS * NS) + extra_fs
    master_in = edges[3] + int(CABLE_NS * NS) + extra_fs
    triggers = [master_in, slave_in + int(halves * HALF_NS * NS)]
    names = [tag + ".a", tag + ".b"]
    for unit, path, name, trigger, done, state in zip(units, paths, names, triggers, shots_done, states):
        finish_shot(unit, name, path, trigger, trigger - int(COHERENT_NS * NS), tag + ".state", state, done)
    master.record(kind="units_same_start", check=tag + ".same_start", shots=names, triggers=triggers)
    for unit, path, feedbacks in zip(units, paths, arms or ([None], [None])):
        found = [feedback_of(path, halves // 2 if unit is slave else 0)[1]] if feedbacks == [None] else feedbacks
        read_counters(unit, tag + ".registers", counters(found), "unit %d" % unit.unit)


def late_arm(units, halves):
    """The slave is armed while the master plays, and a symbol is its first edge: no start. The
    master's next pulse then starts both on one instant."""
    master, slave = units
    tag = "ring.late_arm"
    settings(master, "ring.settings", shots=2)
    first = [scenario_file(unit, "late") for unit in units]
    following = [scenario_file(unit, "late_next") for unit in units]
    for unit in units:
        write_program(unit, first[0], tag + ".state")
    edges = fire_ring(units, tag + ".state", model_bridge.load(first[0])["symbols"], slave=False)
    if edges is None:
        return
    slave_in = edges[0] + int(CABLE_NS * NS)
    symbol_at = slave_in + int(LATE_SYMBOL * PERIOD_NS * NS)
    arm(slave, tag + ".state")
    armed_at = slave.now()
    master.range(tag + ".state", "slave armed ahead of the symbol, ns", (symbol_at - armed_at) // NS, 1000, 1e9)
    slave.wait_until(symbol_at + 2000 * NS)
    slave.zero(tag + ".no_start", edges[0], slave.now(), "no sample from the symbol")
    words = slave.status(check=tag + ".state", nominal=[ARMED, 0, 0x2B, slave.session, slave.executed])
    if words:
        slave.value(tag + ".state", "slave STATE armed again after the cancelled start", words[0], ARMED, STATE_MASK)
        slave.value(tag + ".state", "slave SHOTS_DONE", words[1], 0)
    slave.read(fr.REG_TRIG_MISSED, check=tag + ".registers", expect_data=[1], note="symbol as a cancelled start")

    # the master's first shot ends, and its second pulse starts both
    master.wait_until(edges[0] + int((model_bridge.latency_figure_ns() + (played_samples(first[0]) + 40) * SAMPLE_NS) * NS))
    master.cmd("log 0")
    master.expect_shot(first[0], edges[3] + int(CABLE_NS * NS), None, tag + ".first", oracle_half=None)
    master.cmd("trigout clear")
    master.cmd("log 1")
    second = ring_edges(master, HOLDOFF * SAMPLE_NS + 60000)
    if second is None:
        master.fail(tag + ".state", "no second pulse round the ring")
        master.cmd("log 0")
        return
    master.wait(model_bridge.latency_figure_ns() + (played_samples(following[0]) + 40) * SAMPLE_NS + halves * HALF_NS + 2000)
    master.cmd("log 0")
    master_arm = [feedback_of(first[0])[1], feedback_of(following[0])[1]]
    slave_arm = [feedback_of(following[1], halves // 2)[1]]
    slave_arm[0].missed += 1
    judge_ring(units, following, tag + ".next", second, halves, shots_done=(2, 1), arms=(master_arm, slave_arm))
    settings(master, "ring.settings", shots=1)


def slave_reset(units, halves):
    """The slave's sample domain is reset in the middle of a symbol 1. Its repeat runs through the
    reset, so the master downstream takes the target, and only the slave's shot is cut."""
    master, slave = units
    tag = "ring.slave_reset"
    paths = [scenario_file(unit, "late_window") for unit in units]
    for unit, path in zip(units, paths):
        write_program(unit, path, tag + ".state")
    edges = fire_ring(units, tag + ".state", model_bridge.load(paths[0])["symbols"])
    if edges is None:
        return
    slave_in = edges[0] + int(CABLE_NS * NS)
    symbol_at = slave_in + int(model_bridge.load(paths[0])["symbols"][0]["at"] * PERIOD_NS * NS)
    master.wait_until(symbol_at + 40 * NS)
    forced = int(master.cmd("@2 reset sample 1")[1])
    master.wait(300)
    master.cmd("@2 reset sample 0")
    master.wait(model_bridge.latency_figure_ns() + (played_samples(paths[0]) + 40) * SAMPLE_NS + 2000)
    ended = int(master.cmd("log 0")[1])
    master_in = edges[3] + int(CABLE_NS * NS)
    finish_shot(master, tag + ".a", paths[0], master_in, master_in - int(COHERENT_NS * NS), tag + ".state")
    read_counters(master, tag + ".registers", counters([feedback_of(paths[0])[1]]), "master")
    slave.expect_shot(paths[1], slave_in + int(halves * HALF_NS * NS), None, tag + ".b", stop_fs=forced)
    slave.zero(tag + ".b_mute", forced + 200 * NS, ended, "slave at zero code from its reset")
    slave.poll(tag + ".state", "slave STATE idle after its reset", None, STATE_MASK, IDLE, tries=5)
    read_counters(slave, tag + ".registers", (0, 0, 0, 0), "slave, cleared by its reset")
    write_corrections(slave, paths[1], tag + ".state")


# ORACLE
class FeedbackOracle(UnitOracle):
    """The unit oracle with the feedback source and the ring of the testbench."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.ring = False

    def command(self, line):
        words = line.split()
        if words[0] in ("fbclear", "fbadd", "fbarm"):
            return ["ok", str(self.now)]
        if words[0] == "ring":
            self.ring = float(words[1]) != 0
            return ["ok", str(self.now)]
        if words[0] == "reset" or (words[0] == "@2" and words[1] == "reset"):
            unit = 2 if words[0] == "@2" else 1
            self.lines.append("R %d sample%s %s" % (self.now, "2" if unit == 2 else "", words[-1]))
            return ["ok", str(self.now)]
        if words[0] == "trigout" and self.ring and len(words) > 1 and words[1] != "clear":
            reply = super().command(line)
            self.late = {1: 0, 2: 0}
            return reply
        if words[0] == "ref" and words[1] == "1":
            self.calibration_valid = False
        return super().command(line)


# RUNS
RUNS = {
    "fb_branches": {"case": case_branches, "lock_phase": 0, "oracle": FeedbackOracle},
    "fb_cuts": {"case": case_cuts, "lock_phase": 1, "oracle": FeedbackOracle, "ref_stopped": True},
    "fb_ring": {"case": case_ring, "lock_phase": 0, "lock_phase2": 1, "binary": "twin", "oracle": FeedbackOracle},
    "fb_off": {"case": case_off, "lock_phase": 0, "oracle": FeedbackOracle},
}
LONG_RUNS = {}
BRANCH_SHOTS = ["bit_0", "bit_1", "window_first", "window_last", "window_before", "window_after", "timeout",
                "two_symbols", "outside", "malformed", "close_59", "close_58", "back_to_back", "loop", "delay_6"]
HOPPING = {"bit_0", "bit_1", "back_to_back", "loop"}
DECIDED = {"bit_0", "bit_1", "window_first", "window_last", "two_symbols", "outside", "malformed", "close_59",
           "back_to_back", "loop", "delay_6"}


def branch_checks(name, continuity=True):
    tag = "fb." + name
    found = shot_checks(tag, continuity=continuity) + [tag + ".state", tag + ".registers"]
    if name in HOPPING:
        found.append(tag + ".every_hop")
    if name in DECIDED:
        found.append(tag + ".latency")
    return found


def checks():
    branches = ["fb.connect", "fb.upload", "fb.short_start", "fb.short_start.state", "fb.short_start.registers"]
    for name in BRANCH_SHOTS:
        branches += branch_checks(name)
    cuts = ["fb.connect", "fb.upload", "fb.arming"] + shot_checks("fb.glitches") + ["fb.glitches.state", "fb.glitches.registers"]
    for how in ("abort", "reset", "refloss"):
        tag = "fb.cut_" + how
        cuts += [tag + ".samples", tag + ".mute", tag + ".state", tag + ".arm", tag + ".registers"]
        cuts += shot_checks(tag + ".next", continuity=True) + [tag + ".next.state", tag + ".next.registers",
                                                             tag + ".next.latency"]
        if how != "refloss":
            cuts.append(tag + ".requests")
    ring = ["ring.upload", "ring.settings", "ring.probe.state", "ring.delay"]
    for tag in ("ring.window_first", "ring.window_last", "ring.late_arm.next"):
        ring += [tag + ".state", tag + ".same_start", tag + ".registers"]
        for unit in "ab":
            ring += shot_checks("%s.%s" % (tag, unit), continuity=tag != "ring.late_arm.next")
    ring += ["ring.late_arm.state", "ring.late_arm.no_start", "ring.late_arm.registers", "ring.late_arm.first.samples",
             "ring.late_arm.first.markers", "ring.late_arm.first.lanes_equal",
             "ring.slave_reset.state", "ring.slave_reset.registers", "ring.slave_reset.b.samples",
             "ring.slave_reset.b_mute"] + shot_checks("ring.slave_reset.a", continuity=True)
    off = ["fb.connect", "fb.upload", "fb_off.trig_ctrl"]
    for tag in ("fb_off.long", "fb_off.one_sample", "fb_off.one_sample_odd"):
        off += shot_checks(tag) + [tag + ".state", tag + ".registers"]
    found = {"fb_branches": branches, "fb_cuts": cuts, "fb_ring": ring, "fb_off": off}
    return {name: names + ["drift.clocks", "host.executed"] for name, names in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the feedback scenarios into tests/cases.")
    parser.add_argument("--check", action="store_true", help="fail if a file differs from what would be written")
    args = parser.parse_args()
    return model_bridge.write_cases(outputs(), args.check)


if __name__ == "__main__":
    sys.exit(main())
