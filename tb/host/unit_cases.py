import math

import cases
import frames as fr
from cases import (ARMED, COHERENT_NS, FORMAT, IDLE, OK, RESET, SESSION, START_NS, STATE_MASK, arm, bring_up, final_status,
                   slot_of,
                   shot_length_ns, upload, write_corrections, write_program)
import model_bridge
from host import NS, SAMPLE_NS, OracleBackend
from unit_oracle import RX_KEPT_LEAD_NS, UnitOracle

HALF_NS = SAMPLE_NS / 2
TAP_NS = 0.025                  # DELAYF step of the cell model
CABLE_NS = 2.0                  # trig_out back to trig_in
SKEW_NS = 12.0                  # extra cable to the second unit, three half samples
HOLDOFFS = (2000, 2500)
MASTER_LOOP_CYCLES = 7          # armed to the trig_out pin 4, back to the edge detector 3
PIN_TOLERANCE_PS = 10
PULSE_NS = 16 * SAMPLE_NS
START_DELAYS = ((1, 0), (1, 1), (6, 1), (4095, 0))
TAPS = ((72, 0), (88, 1))
FALL_WIDTH_NS = 200.0           # two reference periods, so both edges keep the parity
PARITY = ("even", "odd")


def hops_path():
    return "tests/cases/top_units_hops_%s.json" % cases.VARIANT.lower()


def tap_shift_ns(taps):
    """How far the DELAYF moves the capture instant of a trigger COHERENT_NS after a grid edge."""
    arrival = COHERENT_NS + taps * TAP_NS
    return HALF_NS * (math.ceil(arrival / HALF_NS) - math.ceil(COHERENT_NS / HALF_NS))


# SETTINGS
SETTINGS = {"shots": fr.REG_SHOTS, "start_delay": fr.REG_START_DELAY, "trig_ctrl": fr.REG_TRIG_CTRL,
            "holdoff": fr.REG_TRIG_HOLDOFF}


def settings(h, check, **values):
    for name, value in values.items():
        h.write(SETTINGS[name], value, check=check)
        h.read(SETTINGS[name], check=check, expect_data=[value])


# SHOTS
def finish_shot(h, check, scenario, trigger_fs, edge_fs, state_check, state=IDLE, shots_done=1):
    """Read STATE after a shot and hand the shot to the checker. trigger_fs is the instant the
    shot owes its latency to, the trigger edge at the pin moved by the start delay, the cable
    or the DELAYF. edge_fs is the reference or clock edge it is coherent with, or None."""
    words = h.status(check=state_check, nominal=[state, shots_done, 0x2B, h.session, h.executed])
    late = (words[0] >> 9) & 1 if words else None
    if words:
        h.value(state_check, "STATE after %s" % check, words[0], state, STATE_MASK)
        h.value(state_check, "SHOTS_DONE after %s" % check, words[1], shots_done)
    event = h.expect_shot(scenario, trigger_fs, late, check)
    if edge_fs is not None:
        event["coherent_offset_ns"] = (trigger_fs - edge_fs) / NS
    return event


def fire(h, check, scenario, parity=0, shift_ns=0.0, width=START_NS, state_check=None, state=IDLE, shots_done=1):
    """A reference-coherent trigger on an armed unit, with the shot logged and handed over."""
    h.cmd("log 1")
    h.wait(200)
    at = h.trigger("coherent", COHERENT_NS, width, parity)
    if at is None:
        h.fail(check + ".samples", "trigger not fired")
        h.cmd("log 0")
        return None
    h.wait(shot_length_ns(scenario) + shift_ns + 3000)
    h.cmd("log 0")
    finish_shot(h, check, scenario, at + int(shift_ns * NS), at - int(COHERENT_NS * NS), state_check or check,
                state, shots_done)
    return at


# START DELAY, DELAYF, FALLING EDGE, SHOTS, MASTER
def case_trigger(h):
    play = cases.PLAY
    h.connect("trigger.connect")
    upload(h, play, "trigger.upload")
    settings(h, "trigger.settings", shots=1)

    # start delay in half samples, in both halves
    for delay, parity in START_DELAYS:
        settings(h, "trigger.settings", start_delay=delay)
        arm(h, "trigger.arm")
        fire(h, "trigger.delay_%d_%s" % (delay, PARITY[parity]), play, parity, delay * HALF_NS,
             state_check="trigger.arm")
    settings(h, "trigger.settings", start_delay=0)

    # DELAYF taps move the capture instant across a clock edge
    for taps, parity in TAPS:
        settings(h, "trigger.settings", trig_ctrl=taps << 8)
        arm(h, "trigger.arm")
        fire(h, "trigger.taps_%d" % taps, play, parity, tap_shift_ns(taps), state_check="trigger.arm")

    # a sample-domain reset reloads the DELAYF and steps it back to its setting
    h.write(fr.REG_CMD, 4, check="trigger.sample_reset", expect=RESET)
    h.wait(5000)
    h.read(fr.REG_TRIG_CTRL, check="trigger.sample_reset", expect_data=[TAPS[-1][0] << 8])
    write_corrections(h, play, "trigger.sample_reset")
    arm(h, "trigger.arm")
    fire(h, "trigger.taps_after_reset", play, 0, tap_shift_ns(TAPS[-1][0]), state_check="trigger.arm")

    # falling-edge mode: the rising edge of the pulse is ignored and the falling one fires
    # and the inverted idle level, high when the unit becomes armed, does not fire
    settings(h, "trigger.settings", trig_ctrl=0x2)
    arm(h, "trigger.arm")
    armed = h.now()
    at = fire(h, "trigger.falling", play, 0, FALL_WIDTH_NS, width=FALL_WIDTH_NS, state_check="trigger.arm")
    if at is not None:
        h.zero("trigger.falling.rising_ignored", armed, at + int((FALL_WIDTH_NS + 250) * NS),
               "no shot from the idle level or the rising edge")
    settings(h, "trigger.settings", trig_ctrl=0)

    shots(h, play)
    master(h, play)


def shots(h, play):
    """Three shots per arm. Each needs an edge after STATE shows armed again: an edge in mid-shot
    is not remembered, and a level that is still high when the unit is armed again does not fire."""
    settings(h, "trigger.settings", shots=3)
    arm(h, "trigger.arm")

    h.cmd("log 1")
    h.wait(200)
    at = h.trigger("coherent", COHERENT_NS, START_NS, 0)
    h.wait(2000)
    h.trigger("now", 0, START_NS)
    h.wait(shot_length_ns(play) + 1000)
    h.cmd("log 0")
    finish_shot(h, "trigger.shots_1", play, at, at - int(COHERENT_NS * NS), "trigger.shots", ARMED, 1)
    quiet = int(h.cmd("log 1")[1])
    h.wait(20000)

    width = shot_length_ns(play) + 8000
    at = h.trigger("now", 0, width)
    h.zero("trigger.shots.not_remembered", quiet, at, "no shot from the edge in mid-shot")
    h.zero("trigger.shots.level_high", at + int(shot_length_ns(play) * NS), at + int(width * NS),
           "no shot from the level still high when armed again")
    h.wait(3000)
    h.cmd("log 0")
    finish_shot(h, "trigger.shots_2", play, at, None, "trigger.shots", ARMED, 2)
    quiet = int(h.cmd("log 1")[1])
    h.wait(20000)
    h.zero("trigger.shots.level_high", quiet, h.now(), "no shot from the falling edge of that level")
    h.cmd("log 0")

    fire(h, "trigger.shots_3", play, 1, state_check="trigger.shots", state=IDLE, shots_done=3)
    settings(h, "trigger.settings", shots=1)


def master_shots(units, tag, holdoff, play, shots=2):
    """Arm every unit, the master last, and follow the master's pulses through the chain. Returns
    the rising edge of each of the master's pulses at its trig_out pin, in fs."""
    master = units[0]
    master.cmd("trigout clear")
    for unit in reversed(units):
        unit.request(fr.ARM, check=tag + ".arm")
    master.cmd("log 1")
    rises = []
    for shot in range(1, shots + 1):
        reply = master.cmd("trigout %g" % (holdoff * SAMPLE_NS + 60000))
        if reply[0] != "ok":
            master.fail(tag + ".pulse", "no trig_out pulse for shot %d" % shot)
            master.cmd("log 0")
            return rises
        edges = [int(v) for v in reply[2:]]
        rise, fall = edges[0], edges[1]
        rises.append(rise)
        master.range(tag + ".pulse", "master trig_out pulse width, ps", (fall - rise) // 1000,
                     int(PULSE_NS * 1000) - 100, int(PULSE_NS * 1000) + 100)
        for index, unit in enumerate(units[1:], 1):
            own_rise, own_fall = edges[3 * index], edges[3 * index + 1]
            # capture on the next rising edge, the IDDR, two synchronizer
            # stages, the trig_out register and the ODDR
            master.range(tag + ".slave_out", "slave trig_out after the master's, ns", (own_rise - rise) / NS,
                         CABLE_NS + 5 * SAMPLE_NS, CABLE_NS + 6 * SAMPLE_NS)
            master.range(tag + ".slave_out", "slave trig_out pulse width, ns", (own_fall - own_rise) / NS,
                         PULSE_NS - SAMPLE_NS, PULSE_NS + SAMPLE_NS)
        master.wait(shot_length_ns(play) + 1000)
        master.cmd("log 0")
        for index, unit in enumerate(units):
            name = "%s.%s%d" % (tag, "ab"[index] if len(units) > 1 else "shot_", shot)
            finish_shot(unit, name, play, rise + int(CABLE_NS * NS), rise, tag + ".state",
                        ARMED if shot < shots else IDLE, shot)
        if len(units) > 1:
            master.record(kind="units_same_start", check=tag + ".same_start",
                          shots=["%s.%s%d" % (tag, "ab"[index], shot) for index in range(len(units))],
                          triggers=[rise + int(CABLE_NS * NS)] * len(units))
        if shot < shots:
            master.cmd("log 1")
    return rises


def master_interval(length, start_delay, holdoff):
    """Cycles from the rising edge of a master's pulse at trig_out to that of the next pulse of the
    same arm, with the pulse back at trig_in within half a cycle, so its edge is late."""
    return spacing_limit(length, start_delay, False) + holdoff + MASTER_LOOP_CYCLES


def master(h, play):
    """Master mode: the pulse on trig_out fires the unit itself through the cable, once per
    armed period, TRIG_HOLDOFF + 4 cycles after the unit is armed. Both holdoffs play more than
    one shot, so every pulse after the first is timed at the pins from the one before."""
    h.cmd("chain 1 %g 0" % CABLE_NS)
    period_ns = SAMPLE_NS / (1.0 + cases.DRIFT["ref_ppm"] * 1e-6)
    length = shot_samples(play)
    spans = []
    for index, holdoff in enumerate(HOLDOFFS):
        count = 2 + index
        tag = "trigger.master_%d" % index
        settings(h, "trigger.settings", shots=count, start_delay=0, trig_ctrl=1, holdoff=holdoff)
        rises = master_shots([h], tag, holdoff, play, count)
        want = master_interval(length, 0, holdoff)
        for shot in range(1, len(rises)):
            span = (rises[shot] - rises[shot - 1]) / NS
            h.range("trigger.holdoff", "master pulse %d after pulse %d less %d cycles, ps" % (shot + 1, shot, want),
                    (span - want * period_ns) * 1000, -PIN_TOLERANCE_PS, PIN_TOLERANCE_PS)
            if shot == 1:
                spans.append(span)
    if len(spans) == 2:
        h.range("trigger.holdoff", "change of the pulse spacing against the change of TRIG_HOLDOFF, ps",
                (spans[1] - spans[0] - (HOLDOFFS[1] - HOLDOFFS[0]) * period_ns) * 1000,
                -PIN_TOLERANCE_PS, PIN_TOLERANCE_PS)
    else:
        h.fail("trigger.holdoff", "a master pulse is missing, so the spacing was not measured for both holdoffs")
    h.cmd("chain 0 0 0")
    settings(h, "trigger.settings", shots=1, trig_ctrl=0)


# TWO UNITS ON ONE TRIGGER PAIR
def case_twin_units(h):
    from host import Host
    play = cases.PLAY
    second = Host(h.backend, h.case, unit=2)
    second.events = h.events
    second.ident = 0x4000
    bring_up(second)
    units = (h, second)
    for unit in units:
        upload(unit, play, "pair.upload")

    # master and slave on the master's pulse
    h.cmd("chain 1 %g 0" % CABLE_NS)
    settings(h, "pair.settings", shots=2, trig_ctrl=1, holdoff=HOLDOFFS[0])
    settings(second, "pair.settings", shots=2, trig_ctrl=0)
    master_shots(units, "pair.master", HOLDOFFS[0], play)
    h.record(kind="units_grids", check="pair.grids_differ", shots=["pair.master.a1", "pair.master.b1"])

    # The second unit's trigger arrives three half samples later. START_DELAY
    # of 3 on the first unit puts both first samples on one instant.
    h.cmd("chain 0 0 %g" % SKEW_NS)
    settings(h, "pair.settings", shots=1, trig_ctrl=0, start_delay=3)
    settings(second, "pair.settings", shots=1, start_delay=0)
    for parity in (0, 1):
        for unit in units:
            arm(unit, "pair.arm")
        h.cmd("log 1")
        h.wait(200)
        at = h.trigger("coherent", COHERENT_NS, START_NS, parity)
        h.wait(shot_length_ns(play) + 3000)
        h.cmd("log 0")
        edge = at - int(COHERENT_NS * NS)
        names = ["pair.delay_%s_%s" % (tag, PARITY[parity]) for tag in "ab"]
        finish_shot(h, names[0], play, at + int(3 * HALF_NS * NS), edge, "pair.arm")
        finish_shot(second, names[1], play, at + int(SKEW_NS * NS), edge, "pair.arm")
        h.record(kind="units_same_start", check="pair.delay_same_start", shots=names,
                 triggers=[at + int(3 * HALF_NS * NS), at + int(SKEW_NS * NS)])
    h.cmd("chain 0 0 0")
    final_status(second)


# EVERY LANE HOPS EVERY 32 SAMPLES
def case_hops(h):
    path = hops_path()
    h.connect("hops.connect")
    upload(h, path, "hops.upload")
    settings(h, "hops.upload", shots=1)
    for parity in (0, 1):
        name = "hops.%s" % PARITY[parity]
        arm(h, "hops.arm")
        at = fire(h, name, path, parity, state_check="hops.arm")
        if at is not None:
            h.record(kind="units_hops", check=name + ".every_hop", shot=name, scenario=path, trigger_fs=at, unit=1)


# EACH DOMAIN RESET ALONE, IN TRAFFIC, AND THE FIRST ACCESS AFTER IT
def case_resets(h):
    h.connect("resets.connect")
    upload(h, cases.LONG, "resets.upload")
    write_program(h, cases.HOLD, "resets.upload")
    settings(h, "resets.upload", shots=1)

    # The long shot plays on through the control, receive and transmit resets.
    # Lock phase 1 and an odd reference edge give an early-half shot, which
    # the checker tries first, so it aligns the long shot quickly.
    arm(h, "resets.arm")
    h.cmd("log 1")
    at = h.trigger("coherent", COHERENT_NS, START_NS, 1)
    h.wait(3000)
    ctrl_first_access(h)
    rx_first_access(h)
    tx_first_access(h)
    forced = int(h.cmd("reset sample 1")[1])
    h.wait(1000)
    released = int(h.cmd("reset sample 0")[1])
    h.wait(2000)
    h.cmd("log 0")
    h.expect_shot(cases.HOLD, at, None, "resets.traffic", stop_fs=forced)
    h.zero("resets.traffic", forced + 200 * NS, h.now(), "zero code in and after the sample reset")
    h.poll("resets.traffic", "STATE idle after the sample reset", None, STATE_MASK, IDLE, tries=5)
    sample_first_access(h)


def ctrl_first_access(h):
    """Probes held in the receive FIFO by a clk_ctrl reset, released in steps of one clk_ctrl
    cycle across the end of the frame. Every probe is answered from the new session."""
    check = "resets.ctrl_first_access"
    for step in range(14):
        h.cmd("reset ctrl 1")
        h.wait(300)
        h.session, h.expected, h.stored = h.session + 1, 0, None
        raw = fr.udp_frame(fr.request(0, 0, fr.STATUS), ident=h.next_ident())
        release = len(raw) * 8 - 120 + 20 * step
        answer = fr.response(0, 0, fr.STATUS, SESSION, 0, [h.session << 16])
        reply = h.frame_cmd("sendrst ctrl -1 %g 96 %s" % (release, raw.hex()), [answer])
        got = h.collect(60000, 1)
        h.record(kind="request", check=check, note="release %d ns after the probe started (%d bytes)" %
                 (release, len(raw)), frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]),
                 responses=got, expect=answer.hex())
    h.read(fr.REG_SESSION, check=check, expect_data=[h.session], mask=[0xFFFF], note="session counts every reset")


def rx_send(h, lead_ns, last_start, raw, answers):
    """Send raw with clk_rx released lead_ns before its first byte, or after it for a negative lead.
    A frame starts one nibble delay after a falling rxc edge, so the release is placed from the
    start of the frame before. Returns the release time less the start of the frame in ns and
    the testbench reply."""
    h.cmd("reset rx 1")
    before = h.wait(300)
    if lead_ns >= 0.0:
        scale = 1.0 + cases.DRIFT["rx_ppm"] * 1e-6
        period, nibble = 8.0 / scale, 1.0 / scale
        edge = last_start / NS - nibble
        edge += math.ceil((before / NS + 20.0 + lead_ns - edge) / period) * period
        before = h.wait(edge + nibble - lead_ns - before / NS)
        reply = h.frame_cmd("relsend rx %g %s" % (max(lead_ns - nibble - 0.05, 0.0), raw.hex()), answers)
        release = before
    else:
        reply = h.frame_cmd("sendrst rx -1 %g 96 %s" % (-lead_ns, raw.hex()), answers)
        release = int(reply[1]) - int(lead_ns * NS)
    return (release - int(reply[1])) / NS, reply


def rx_attempt(h, lead_ns, last_start):
    """A read released lead_ns before its first byte. Returns the release time less the start of
    the frame in ns, whether it was answered and the start of the frame."""
    check = "resets.rx_first_access"
    raw = fr.udp_frame(fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1), ident=h.next_ident())
    expect = fr.response(h.session, h.expected, fr.READ, OK, fr.REG_ID, [cases.ID_WORD])
    release, reply = rx_send(h, lead_ns, last_start, raw, [expect])
    got = h.collect(30000, 1)
    h.record(kind="request", check=check, note="release %.1f ns before the frame" % lead_ns, frame=raw.hex(),
             t_start=int(reply[1]), t_end=int(reply[2]), responses=got, expect_any=[expect.hex(), None])
    if got:
        h.stored = expect
        h.expected = (h.expected + 1) & 0xFFFF
    return release, bool(got), int(reply[1])


def crossing(outcomes):
    """Over release times in ns with whether the access was taken: how far the last release taken
    lies after the first one refused (negative when they never interleave), and the closest
    release times with different outcomes. None where either outcome is missing."""
    taken = [t for t, ok in outcomes if ok]
    refused = [t for t, ok in outcomes if not ok]
    if not taken or not refused:
        return None, None
    return max(taken) - min(refused), min(abs(a - b) for a in taken for b in refused)


def rx_first_access(h):
    """Releases of clk_rx from 48 ns before the first byte of a frame to 8 ns after it, in 1 ns
    steps and less near the first byte. A frame is kept exactly when the receive logic was out
    of reset at its first byte, and clk_rx is the PHY's own clock, so the outcome follows the
    release time alone."""
    leads = (48, 24, 16, 12, 8, 7, 6, 5, 4, 3, 2, 1.5, -0.5, -1, -2, -4, -8)
    last = next(e["t_start"] for e in reversed(h.events) if e.get("kind") == "request" and e.get("t_start"))
    outcomes = []
    for lead in leads:
        release, answered, last = rx_attempt(h, lead, last)
        outcomes.append((release, answered))
    overlap, closest = crossing(outcomes)
    h.range("resets.rx_order", "last release kept after the first dropped, ns", overlap, -1e9, -0.001)
    h.range("resets.rx_order", "closest releases with different outcomes, ns", closest, 0.0, 4.0)
    h.read(fr.REG_ID, check="resets.rx_first_access", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])


def tx_first_access(h):
    """Responses held by a clk_tx reset, released in steps of 16 ns across the moment the
    response is queued. Every response leaves whole, none before the release."""
    check = "resets.tx_first_access"
    raw = fr.udp_frame(fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1), ident=h.next_ident())
    expect = fr.response(h.session, h.expected, fr.READ, OK, fr.REG_ID, [cases.ID_WORD])
    start, _ = h.send_frame(raw, 96, [fr.response_frame(expect)])
    got = h.collect(30000, 1)
    h.record(kind="request", check=check, note="response time without a reset", frame=raw.hex(), t_start=start,
             t_end=start, responses=got, expect=expect.hex())
    h.stored = expect
    h.expected = (h.expected + 1) & 0xFFFF
    if not got:
        return
    turnaround = (got[0][0] - start) / NS
    waits = []
    for step in range(24):
        release = turnaround - 320 + 16 * step
        raw = fr.udp_frame(fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1), ident=h.next_ident())
        expect = fr.response(h.session, h.expected, fr.READ, OK, fr.REG_ID, [cases.ID_WORD])
        h.cmd("reset tx 1")
        reply = h.frame_cmd("sendrst tx -1 %g 96 %s" % (release, raw.hex()), [expect])
        got = h.collect(30000, 1)
        h.record(kind="request", check=check, note="release %.0f ns after the request started" % release,
                 frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]), responses=got, expect=expect.hex())
        h.stored = expect
        h.expected = (h.expected + 1) & 0xFFFF
        if got:
            waits.append((release, (got[0][0] - int(reply[1])) / NS - release))
    # Released before the response is queued, the response waits for the
    # engine. Released after, it leaves a fixed time after the release, set by
    # the reset synchronizer and the transmitter's gap, within one clk_tx cycle.
    if waits:
        least = min(w for _, w in waits)
        late = [release for release, w in waits if w <= least + SAMPLE_NS + 0.5]
        h.range("resets.tx_order", "response start after the release, least, ns", least, 3 * SAMPLE_NS, 1e9)
        h.range("resets.tx_order", "releases after the response was queued", len(late), 3, 24)
        h.range("resets.tx_order", "wait of the first release, above the least, ns", waits[0][1] - least, 50.0, 1e9)
        h.range("resets.tx_order", "releases after the first fixed wait that wait longer", sum(
            1 for release, w in waits if release > min(late) and w > least + SAMPLE_NS + 0.5), 0, 0)
        h.record(kind="note", check=check, text="release:wait in ns %s" %
                 ", ".join("%.0f:%.0f" % w for w in waits))


def sample_first_access(h):
    """Writes released across the moment the bridge reopens after a sample-domain reset, found by
    halving and then swept in 4 ns steps. Each is refused RESET without effect or done."""
    check = "resets.sample_first_access"
    address = fr.region(slot_of(6), 20)
    h.write(address, 0, check=check)
    state = {"value": 0, "count": 0}
    outcomes = []

    def attempt(release):
        state["count"] += 1
        h.cmd("reset sample 1")
        h.wait(500)
        value = 0xA5000000 | state["count"]
        raw = fr.udp_frame(fr.request(h.session, h.expected, fr.WRITE, address, 1, [value]), ident=h.next_ident())
        answers = [fr.response(h.session, h.expected, fr.WRITE, s, address) for s in (OK, RESET)]
        reply = h.frame_cmd("sendrst sample -1 %g 96 %s" % (release, raw.hex()), answers[:1])
        got = h.collect(60000, 1)
        h.record(kind="request", check=check, note="release %.0f ns into the frame" % release, frame=raw.hex(),
                 t_start=int(reply[1]), t_end=int(reply[2]), responses=got, expect_any=[a.hex() for a in answers])
        h.stored = None
        h.expected = (h.expected + 1) & 0xFFFF
        status = cases.parse_status(got)
        if status == OK:
            state["value"] = value
            h.executed = (h.executed + 1) & 0xFFFF
        h.wait(300)
        h.read(address, check=check, expect_data=[state["value"]], note="write took effect exactly when answered OK")
        outcomes.append((release, status == OK))
        return status == OK

    from cal_cases import bisect_release
    found = bisect_release(h, attempt, 200.0, 3000.0, 16.0)
    if found is None:
        h.fail("resets.sample_order", "no release between 200 and 3000 ns turns OK into RESET")
        return
    low, high = found
    for release in range(int(low) - 16, int(high) + 20, 4):
        attempt(float(release))
    # The write reaches the bridge on a clk_ctrl edge, whose phase against the
    # frame varies, so the two outcomes may interleave over one clk_ctrl cycle.
    overlap, closest = crossing(outcomes)
    h.range("resets.sample_order", "last release done after the first refused, ns", overlap, -1e9, 20.0)
    h.range("resets.sample_order", "closest releases with different outcomes, ns", closest, 0.0, 4.0)


# FIRST FRAME AFTER EACH DOMAIN RESET
# Each domain is released so that a frame with a bad FCS, or a malformed
# request, is the first frame the released logic meets, and a good request
# follows each. A malformed request fails the format check, so besides its
# FORMAT answer it counts once in RX_ERRORS.
RX_LEADS = (48, 8, 5, 4, 3, 2, 1.5, -1, -4)   # clk_rx release before the first byte, ns
RX_SURE_NS = 40.0                             # three rxc edges and a margin


def last_start(h):
    return next(e["t_start"] for e in reversed(h.events) if e.get("kind") in ("request", "raw") and e.get("t_start"))


def bad_fcs(h):
    payload = fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1)
    return fr.udp_frame(payload, ident=h.next_ident(), bad_fcs=True)


def malformed(h):
    """A read of zero words, answered FORMAT without moving the sequence."""
    raw = fr.udp_frame(fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 0), ident=h.next_ident())
    return raw, fr.response(h.session, h.expected, fr.READ, FORMAT, fr.REG_ID)


def errors_grown(h, check, label, before, low, high, oracle_step):
    """Read RX_ERRORS and check how far it moved since before. Returns the new value and the step."""
    words = h.read(fr.REG_RX_ERRORS, check=check, nominal=[(before or 0) + oracle_step])
    after = words[0] if words else None
    grown = None if before is None or after is None else (after - before) & 0xFFFFFFFF
    h.range(check, label, grown, low, high)
    return after, grown


def record_drop(h, check, note, raw, reply, got):
    h.record(kind="raw", check=check, note=note, frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]),
             responses=got, expect=[])


def record_answer(h, check, note, raw, reply, got, answers):
    h.record(kind="request", check=check, note=note, frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]),
             responses=got, expect_any=[None if a is None else a.hex() for a in answers])


def first_rx(h, errors):
    """A frame is taken exactly when clk_rx was out of reset at its first byte. A release at least
    RX_SURE_NS before it must keep the frame and one after it must drop the frame."""
    order = {"bad FCS": [], "malformed request": []}
    for lead in RX_LEADS:
        raw = bad_fcs(h)
        release, reply = rx_send(h, lead, last_start(h), raw, [])
        note = "bad FCS, clk_rx released %.1f ns before it" % -release
        record_drop(h, "first.rx_fcs", note, raw, reply, h.collect(20000, 0))
        low, high = (1, 1) if release <= -RX_SURE_NS else (0, 0) if release > 0 else (0, 1)
        errors, grown = errors_grown(h, "first.rx_fcs", "RX_ERRORS step, " + note, errors, low, high,
                                     int(lead - 1.05 >= RX_KEPT_LEAD_NS))
        order["bad FCS"].append((release, grown == 1))
        h.read(fr.REG_ID, check="first.rx_after", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])
    answered = 0
    for lead in RX_LEADS:
        raw, answer = malformed(h)
        release, reply = rx_send(h, lead, last_start(h), raw, [answer])
        got = h.collect(30000, 1)
        note = "malformed request, clk_rx released %.1f ns before it" % -release
        if release > 0:
            record_drop(h, "first.rx_format", note, raw, reply, got)
        else:
            record_answer(h, "first.rx_format", note, raw, reply, got,
                          [answer] + ([] if release <= -RX_SURE_NS else [None]))
        order["malformed request"].append((release, bool(got)))
        answered += bool(got)
        h.read(fr.REG_ID, check="first.rx_after", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])
    errors, _ = errors_grown(h, "first.rx_format", "RX_ERRORS step over %d FORMAT answers" % answered, errors,
                             answered, answered, answered)
    for name, outcomes in order.items():
        overlap, closest = crossing(outcomes)
        h.range("first.rx_order", "%s: last release kept after the first dropped, ns" % name, overlap, -1e9, -0.001)
        h.range("first.rx_order", "%s: closest releases with different outcomes, ns" % name, closest, 0.0, 4.0)
    return errors


def first_tx(h, errors):
    for release in (100, 400, 800):
        h.cmd("reset tx 1")
        raw = bad_fcs(h)
        reply = h.frame_cmd("sendrst tx -1 %g 96 %s" % (release, raw.hex()), [])
        record_drop(h, "first.tx_fcs", "bad FCS, clk_tx released %d ns into it" % release, raw, reply,
                    h.collect(20000, 0))
        errors, _ = errors_grown(h, "first.tx_fcs", "RX_ERRORS step over a bad frame", errors, 1, 1, 1)
        h.read(fr.REG_ID, check="first.tx_after", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])

    # Released before the answer is queued, after it, and across that moment
    answered = 0
    raw, answer = malformed(h)
    start, end = h.send_frame(raw, 96, [fr.response_frame(answer)])
    got = h.collect(30000, 1)
    record_answer(h, "first.tx_format", "malformed request without a reset", raw, [0, start, end], got, [answer])
    answered += bool(got)
    turnaround = (got[0][0] - start) / NS if got else 1000.0
    for step in range(8):
        release = turnaround - 200 + 40 * step
        h.cmd("reset tx 1")
        raw, answer = malformed(h)
        reply = h.frame_cmd("sendrst tx -1 %g 96 %s" % (release, raw.hex()), [answer])
        got = h.collect(30000, 1)
        record_answer(h, "first.tx_format", "malformed request, clk_tx released %.0f ns after it started" % release,
                      raw, reply, got, [answer])
        answered += bool(got)
        h.read(fr.REG_ID, check="first.tx_after", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])
    errors, _ = errors_grown(h, "first.tx_format", "RX_ERRORS step over %d FORMAT answers" % answered, errors,
                             answered, answered, answered)
    return errors


def first_ctrl(h):
    """The engine takes the frame from the receive FIFO in the first cycle after the reset ends. The
    reset clears RX_ERRORS, so a bad frame that ends after the release leaves it at exactly 1, and
    so does a malformed request, which the engine counts once it has taken it."""
    for before_end in (400, 160, 80, 40, 16):
        h.cmd("reset ctrl 1")
        h.wait(300)
        h.session, h.expected, h.stored = h.session + 1, 0, None
        raw = bad_fcs(h)
        reply = h.frame_cmd("sendrst ctrl -1 %g 96 %s" % (len(raw) * 8 - before_end, raw.hex()), [])
        record_drop(h, "first.ctrl_fcs", "bad FCS, clk_ctrl released %d ns before its end" % before_end, raw,
                    reply, h.collect(20000, 0))
        h.read(fr.REG_RX_ERRORS, check="first.ctrl_fcs", expect_data=[1], note="RX_ERRORS after the reset")
        h.read(fr.REG_ID, check="first.ctrl_after", expect_data=[cases.ID_WORD], mask=[0xFFFF000F])
    for step in range(8):
        h.cmd("reset ctrl 1")
        h.wait(300)
        h.session, h.expected, h.stored = h.session + 1, 0, None
        raw, answer = malformed(h)
        release = len(raw) * 8 - 120 + 20 * step
        reply = h.frame_cmd("sendrst ctrl -1 %g 96 %s" % (release, raw.hex()), [answer])
        record_answer(h, "first.ctrl_format", "malformed request, clk_ctrl released %d ns after it started" %
                      release, raw, reply, h.collect(60000, 1), [answer])
        h.read(fr.REG_RX_ERRORS, check="first.ctrl_format", expect_data=[1], note="RX_ERRORS after the reset")
        h.read(fr.REG_SESSION, check="first.ctrl_after", expect_data=[h.session], mask=[0xFFFF])
    return 1


def bridge_write(h, check, address, state):
    """A write that may meet the bridge still held: answered OK and done, or RESET and not done."""
    state["count"] += 1
    value = 0xC3000000 | state["count"]
    raw = fr.udp_frame(fr.request(h.session, h.expected, fr.WRITE, address, 1, [value]), ident=h.next_ident())
    answers = [fr.response(h.session, h.expected, fr.WRITE, s, address) for s in (OK, RESET)]
    start, end = h.send_frame(raw, 96, [fr.response_frame(answers[0])])
    got = h.collect(60000, 1)
    record_answer(h, check, "write after the request", raw, [0, start, end], got, answers)
    h.stored = None
    h.expected = (h.expected + 1) & 0xFFFF
    if cases.parse_status(got) == OK:
        state["value"] = value
        h.executed = (h.executed + 1) & 0xFFFF
    h.wait(300)
    h.read(address, check=check, expect_data=[state["value"]], note="write took effect exactly when answered OK")


def first_sample(h, errors):
    """A malformed request is never executed, so it is answered FORMAT and never RESET, however the
    release falls against the reopening of the bridge."""
    address = fr.region(slot_of(6), 24)
    h.write(address, 0, check="first.sample_after")
    state = {"value": 0, "count": 0}
    for release in (400, 800, 1600):
        h.cmd("reset sample 1")
        h.wait(500)
        raw = bad_fcs(h)
        reply = h.frame_cmd("sendrst sample -1 %g 96 %s" % (release, raw.hex()), [])
        record_drop(h, "first.sample_fcs", "bad FCS, clk_sample released %d ns into it" % release, raw, reply,
                    h.collect(20000, 0))
        bridge_write(h, "first.sample_after", address, state)
        errors, _ = errors_grown(h, "first.sample_fcs", "RX_ERRORS step over a bad frame", errors, 1, 1, 1)
    answered = 0
    for step in range(12):
        h.cmd("reset sample 1")
        h.wait(500)
        raw, answer = malformed(h)
        release = 400 + 80 * step
        reply = h.frame_cmd("sendrst sample -1 %g 96 %s" % (release, raw.hex()), [answer])
        got = h.collect(60000, 1)
        record_answer(h, "first.sample_format", "malformed request, clk_sample released %d ns into it" % release,
                      raw, reply, got, [answer])
        answered += bool(got)
        bridge_write(h, "first.sample_after", address, state)
    errors, _ = errors_grown(h, "first.sample_format", "RX_ERRORS step over %d FORMAT answers" % answered, errors,
                             answered, answered, answered)
    return errors


def case_first_frames(h):
    h.connect("first.connect")
    words = h.read(fr.REG_RX_ERRORS, check="first.connect", nominal=[0])
    errors = words[0] if words else None
    errors = first_rx(h, errors)
    errors = first_tx(h, errors)
    errors = first_ctrl(h)
    first_sample(h, errors)


# POWER-ON WITH TRAFFIC ON THE LINK
# Probes run back to back from time zero. The receive side leaves reset after
# the load, which starts 1,027 clk_ctrl cycles after the crystal PLL locks (the
# PLL model locks after 40 input cycles) and takes 1,652 cycles with the
# erased flash of the testbench, so a 256-word burst sent from 4.4 us before
# that moment is cut by it. Every probe is in session 0 with a sequence of its
# own, so each SESSION answer names its probe.
LEAVE_RESET_NS = 3.0 + 40 * 40.0 + (1027 + 1652) * 20.0
CUT_LEAD_NS = 4400.0
PROBES_AFTER = 6


def probe_frame(h, sequence):
    raw = fr.udp_frame(fr.request(0, sequence, fr.STATUS), ident=h.next_ident())
    return raw, fr.response(0, sequence, fr.STATUS, SESSION, 0, [0x00010000])


def case_power_on(h):
    sent = []
    sequence = 1
    cut_start = int((LEAVE_RESET_NS - CUT_LEAD_NS) * NS)
    while True:
        raw, answer = probe_frame(h, sequence)
        if h.now() + (len(raw) * 8 + 300) * NS > cut_start:
            break
        start, end = h.send_frame(raw, 96, [])
        sent.append(("power.before_reset", "probe %d during power-on reset" % sequence, sequence, raw, None, start, end))
        sequence += 1
    h.wait((cut_start - h.now()) / NS)

    words = [0x01000000 | i for i in range(256)]
    raw = fr.udp_frame(fr.request(0, sequence, fr.BURST, fr.region(0, 0x4000), 256, words), ident=h.next_ident())
    start, end = h.send_frame(raw, 96, [])
    sent.append(("power.cut_frame", "burst cut by the end of power-on reset", sequence, raw, None, start, end))
    h.range("power.cut_frame", "burst start before the end of power-on reset, ns", (LEAVE_RESET_NS * NS - start) / NS,
            2000, 1e9)
    h.range("power.cut_frame", "burst end after the end of power-on reset, ns", (end - LEAVE_RESET_NS * NS) / NS,
            2000, 1e9)
    control_sequence = sequence + 1
    control = fr.udp_frame(fr.request(0, control_sequence, fr.BURST, fr.region(0, 0x4000), 256, words),
                           ident=h.next_ident())
    sequence += 2
    for number in range(PROBES_AFTER):
        raw, answer = probe_frame(h, sequence)
        start, end = h.send_frame(raw, 96, [fr.response_frame(answer)])
        note = "first complete frame after power-on reset" if number == 0 else "probe %d after reset" % sequence
        sent.append(("power.after_reset", note, sequence, raw, answer, start, end))
        sequence += 1

    # the same burst whole, which is answered, so the first one was lost to the reset alone
    answer = fr.response(0, control_sequence, fr.BURST, SESSION, fr.region(0, 0x4000), [0x00010000])
    start, end = h.send_frame(control, 96, [fr.response_frame(answer)])
    sent.append(("power.after_reset", "the burst again after reset", control_sequence, control, answer, start, end))

    # answers by the sequence they echo
    received = []
    while True:
        frame = h.recv(20000)
        if frame is None:
            break
        received.append(frame)
    by_sequence = {}
    for frame in received:
        try:
            number = fr.parse_response(fr.parse(bytes.fromhex(frame[2]))["payload"])["sequence"]
        except (fr.FrameError, KeyError, ValueError):
            h.fail("power.after_reset", "unreadable frame from the unit at %.1f ns" % (frame[0] / NS))
            continue
        by_sequence.setdefault(number, []).append(frame)
    for check, note, number, raw, answer, start, end in sent:
        got = by_sequence.pop(number, [])
        if answer is None:
            h.record(kind="raw", check=check, note=note, frame=raw.hex(), t_start=start, t_end=end, responses=got,
                     expect=[])
        else:
            h.record(kind="request", check=check, note=note, frame=raw.hex(), t_start=start, t_end=end, responses=got,
                     expect=answer.hex())
    for number in sorted(by_sequence):
        h.fail("power.after_reset", "answer with sequence %d, which no probe sent" % number)

    # The cut frame is neither taken nor counted. A read of RX_FRAMES as the
    # first frame after a clk_ctrl reset shows whether a read counts itself.
    h.read(fr.REG_RX_ERRORS, check="power.counters", expect_data=[0])
    h.read(fr.REG_RX_OTHER, check="power.counters", expect_data=[0])
    taken = PROBES_AFTER + 3
    frames = h.read(fr.REG_RX_FRAMES, check="power.counters", nominal=[taken])
    h.cmd("reset ctrl 1")
    h.wait(300)
    h.cmd("reset ctrl 0")
    h.wait(300)
    h.session, h.expected, h.stored = h.session + 1, 0, None
    own = h.read(fr.REG_RX_FRAMES, check="power.counters", nominal=[0])
    own = own[0] if own else None
    h.range("power.counters", "RX_FRAMES of a read that is the first frame after a clk_ctrl reset", own, 0, 1)
    h.value("power.counters", "RX_FRAMES after power-on: the frames answered and two reads, not the cut burst",
            frames[0] if frames else None, taken + (own or 0))

    bring_up(h, expect_word=(h.session << 16) | h.expected)
    final_status(h)


# ARM IN THE FIRST CYCLE AFTER THE RETURN FROM FALLBACK
# The return holds the sample domain in reset and the bridge until it is
# empty, so an arm that meets the hold is answered RESET and one after it is
# accepted. The arm follows the CLK_CMD write at a delay that is halved down
# to one clk_ctrl cycle across that moment.
RETURN_WINDOW_NS = (0.0, 2400.0)
RETURN_RESOLUTION_NS = 20.0


def plain_path():
    return "tests/cases/top_units_plain_%s.json" % cases.VARIANT.lower()


def lose_reference(h):
    """Reference stopped until the unit is in fallback, restarted, and polled until lock has held 1 ms."""
    check = "return.lock_held"
    h.cmd("ref 0")
    h.wait(4000)
    h.cmd("ref 1")
    h.cmd("clockmark")
    restarted = h.now()
    value = None
    while h.now() < restarted + int(1.7e6 * NS):
        held = h.now() - restarted >= int(1.05e6 * NS)
        words = h.read(fr.REG_CLK_STATUS, check=check, nominal=[0x2F if held else 0x27])
        value = words[0] if words else None
        if value is not None and value & 0x8:
            break
        h.wait(20000)
    h.value(check, "CLK_STATUS fallback and lock held", value, 0x0C, 0x0C)


def status_any(h, check):
    """Status that may meet the bridge hold: OK or RESET. Returns STATE when answered OK."""
    answers = [fr.response(h.session, h.expected, fr.STATUS, s, 0, [0] * 5) for s in (OK, RESET)]
    nominal = fr.response(h.session, h.expected, fr.STATUS, OK, 0, [IDLE, 0, 0x2B, h.session, h.executed])
    raw = fr.udp_frame(fr.request(h.session, h.expected, fr.STATUS), ident=h.next_ident())
    start, end = h.send_frame(raw, 96, [fr.response_frame(nominal)])
    got = h.collect(60000, 1)
    h.record(kind="request", check=check, note="status after the return", frame=raw.hex(), t_start=start,
             t_end=end, responses=got, expect_any=[a.hex() for a in answers], data_checked=False)
    h.stored = None
    h.expected = (h.expected + 1) & 0xFFFF
    try:
        answer = fr.parse_response(fr.parse(bytes.fromhex(got[0][2]))["payload"])
    except (fr.FrameError, KeyError, ValueError, IndexError):
        return None
    return answer["data"][0] if answer["status"] == OK and answer["data"] else None


def polled_return(h, path):
    """The host returns the unit and arms as soon as STATE shows it idle."""
    lose_reference(h)
    h.write(fr.REG_CLK_CMD, 1, check="return.command")
    state = None
    for _ in range(40):
        state = status_any(h, "return.polled")
        if state is not None and state & STATE_MASK != cases.FALLBACK_STATE:
            break
    h.value("return.polled", "STATE after the return", state, IDLE, STATE_MASK)
    h.request(fr.ARM, check="return.polled_arm")
    h.poll("return.polled_arm", "STATE armed", None, STATE_MASK, ARMED, tries=20, interval=500)
    fire(h, "return.polled_shot", path, 0, state_check="return.polled_arm")


def arm_after_return(h, path, delay_ns, outcomes):
    """CLK_CMD, then an arm delay_ns after it. Returns whether the arm was accepted."""
    lose_reference(h)
    command = fr.udp_frame(fr.request(h.session, h.expected, fr.WRITE, fr.REG_CLK_CMD, 1, [1]), ident=h.next_ident())
    returned = fr.response(h.session, h.expected, fr.WRITE, OK, fr.REG_CLK_CMD)
    sequence = (h.expected + 1) & 0xFFFF
    request = fr.udp_frame(fr.request(h.session, sequence, fr.ARM), ident=h.next_ident())
    answers = [fr.response(h.session, sequence, fr.ARM, s, 0) for s in (OK, RESET)]
    spans = [h.send_frame(command, 96, [fr.response_frame(returned)]),
             h.send_frame(request, delay_ns, [fr.response_frame(answers[0])])]
    got = h.collect(60000, 2)
    split = {returned: [], answers[0]: []}
    for frame in got:
        try:
            number = fr.parse_response(fr.parse(bytes.fromhex(frame[2]))["payload"])["sequence"]
        except (fr.FrameError, KeyError, ValueError):
            number = None
        split[answers[0] if number == sequence else returned].append(frame)
    for raw, (start, end), frames, options, check in (
            (command, spans[0], split[returned], [returned], "return.command"),
            (request, spans[1], split[answers[0]], answers, "return.first_arm")):
        h.record(kind="request", check=check, note="arm %.0f ns after CLK_CMD" % delay_ns, frame=raw.hex(),
                 t_start=start, t_end=end, responses=frames, expect_any=[a.hex() for a in options])
    h.stored = None
    h.expected = (sequence + 1) & 0xFFFF
    accepted = cases.parse_status(split[answers[0]]) == OK
    if accepted:
        h.executed = (h.executed + 1) & 0xFFFF
        h.poll("return.armed", "STATE armed after the first arm", None, STATE_MASK, ARMED, tries=20, interval=500)
        fire(h, "return.arm_shot", path, len(outcomes) % 2, state_check="return.armed")
    else:
        h.wait(5000)
        words = h.status(check="return.refused", nominal=[IDLE, 0, 0x2B, h.session, h.executed])
        if words:
            h.value("return.refused", "STATE idle after an arm answered RESET", words[0], IDLE, STATE_MASK)
            h.value("return.refused", "SHOTS_DONE", words[1], 0)
    outcomes.append((-delay_ns, accepted))
    return accepted


def case_return_arm(h):
    path = plain_path()
    h.connect("return.connect")
    upload(h, path, "return.upload")
    settings(h, "return.upload", shots=1)
    polled_return(h, path)

    from cal_cases import bisect_release
    outcomes = []
    found = bisect_release(h, lambda delay: arm_after_return(h, path, delay, outcomes), RETURN_WINDOW_NS[0],
                           RETURN_WINDOW_NS[1], RETURN_RESOLUTION_NS)
    if found is None:
        h.fail("return.order", "no delay from %g to %g ns turns RESET into OK" % RETURN_WINDOW_NS)
        return
    # The arm reaches the engine on a clk_ctrl edge, whose phase against the
    # frame varies, so the outcomes may interleave over one clk_ctrl cycle.
    overlap, closest = crossing(outcomes)
    h.range("return.order", "last delay refused after the first accepted, ns", overlap, -1e9, 20.0)
    h.range("return.order", "closest delays with different outcomes, ns", closest, 0.0, RETURN_RESOLUTION_NS)
    h.record(kind="note", check="return.order", text="first arm accepted %.0f ns after the CLK_CMD frame" %
             -max(t for t, ok in outcomes if ok))


# TRIGGER SPACING
# An edge seen L + W + 82 cycles after the edge that fired the previous shot
# fires the next one, and an edge one cycle earlier is ignored and counted in
# TRIG_MISSED. Every edge here arrives 2 ns before the clock edge that
# captures it, as a reference-coherent one does, so its cycle and half are
# known from the first edge of the arm.
GUARD_CYCLES = 82
SPACING_DELAYS = (0, 2, 3)
MISSED_WIDTH_NS = 4.0           # high at one rising capture edge only


def shot_samples(path):
    return sum(max(step["duration"], 32) for step in model_bridge.load(path)["program"])


def spacing_limit(length, start_delay, early):
    whole = start_delay // 2 + int(start_delay % 2 == 1 and not early)
    return length + whole + GUARD_CYCLES


def spacing_arm(h, play, start_delay, first_late, period_ns):
    """Three shots on one arm: the second edge at the limit in the other half, then an edge one
    cycle before the next limit and one at it in the half of the second. The edge before the limit
    is early, so the falling-edge sample after it is low whatever half the next edge takes."""
    tag = "spacing.delay_%d" % start_delay
    settings(h, "spacing.settings", shots=3, start_delay=start_delay)
    arm(h, "spacing.arm")
    h.read(fr.REG_TRIG_MISSED, check="spacing.cleared", expect_data=[0], note="TRIG_MISSED after the arm")
    h.cmd("log 1")
    h.wait(200)
    first = h.trigger("coherent", COHERENT_NS, START_NS, 0)
    if first is None:
        h.fail(tag + ".shot_1.samples", "trigger not fired")
        h.cmd("log 0")
        return
    rising = first + int((COHERENT_NS - first_late * period_ns / 2) * NS)

    def instant(cycle, late):
        return rising + int((cycle * period_ns + late * period_ns / 2 - COHERENT_NS) * NS)

    length = shot_samples(play)
    second_late = 1 - first_late
    second_cycle = spacing_limit(length, start_delay, not first_late)
    third_cycle = second_cycle + spacing_limit(length, start_delay, not second_late)

    # A new logging period before each later edge keeps the oracle's sample grid of each shot apart.
    h.wait_until(instant(second_cycle, second_late) - 60 * NS)
    h.cmd("log 0")
    h.cmd("log 1")
    h.wait_until(instant(second_cycle, second_late))
    second = h.trigger("now", 0, START_NS)
    h.wait_until(instant(third_cycle - 1, 0) - 60 * NS)
    h.cmd("log 0")
    h.cmd("log 1")
    h.wait_until(instant(third_cycle - 1, 0))
    missed = h.trigger("now", 0, MISSED_WIDTH_NS)
    h.wait_until(instant(third_cycle, second_late))
    third = h.trigger("now", 0, START_NS)
    h.wait(shot_length_ns(play) + start_delay * HALF_NS + 3000)
    h.cmd("log 0")

    shift = int(start_delay * HALF_NS * NS)
    halves = [late ^ (start_delay & 1) for late in (first_late, second_late, second_late)]
    names = ["%s.shot_%d" % (tag, number) for number in (1, 2, 3)]
    # Each shot is judged up to the next edge, which is long before the next shot reaches the pins.
    for name, at, until, half in zip(names, (first, second), (second, missed), halves):
        event = h.expect_shot(play, at + shift, None, name, end_fs=until + 100 * NS, oracle_half=half)
        event["coherent_offset_ns"] = COHERENT_NS + start_delay * HALF_NS
    if isinstance(h.backend, OracleBackend):
        h.backend.late[1] = halves[2]
    finish_shot(h, names[2], play, third + shift, third - int(COHERENT_NS * NS), tag + ".state", IDLE, 3)
    h.record(kind="units_halves", check=tag + ".halves", shots=names, halves=halves)
    h.read(fr.REG_TRIG_MISSED, check=tag + ".missed", expect_data=[1], nominal=[1],
           note="the edge one cycle before the limit")
    h.request(fr.ABORT, check="spacing.arm", note="idle whatever the shots did")
    h.record(kind="note", check=tag + ".halves", text="%s: edges %d and %d cycles apart" % (
        tag, second_cycle, third_cycle - second_cycle))


def case_spacing(h):
    play = cases.PLAY
    h.connect("spacing.connect")
    upload(h, play, "spacing.upload")
    settings(h, "spacing.settings", shots=1, start_delay=0)

    # the half of an edge 2 ns after an even reference edge in this lock phase
    arm(h, "spacing.arm")
    fire(h, "spacing.probe", play, 0, state_check="spacing.arm")
    first_late = next(e for e in reversed(h.events) if e["kind"] == "shot")["late_half"] or 0

    period_ns = SAMPLE_NS / (1.0 + cases.DRIFT["ref_ppm"] * 1e-6)
    for start_delay in SPACING_DELAYS:
        spacing_arm(h, play, start_delay, first_late, period_ns)
    settings(h, "spacing.settings", shots=1, start_delay=0)
    arm(h, "spacing.arm")
    h.read(fr.REG_TRIG_MISSED, check="spacing.cleared", expect_data=[0], note="TRIG_MISSED after the arm")
    h.request(fr.ABORT, check="spacing.arm")


# RUNS
RUNS = {
    "units_trigger": {"case": case_trigger, "lock_phase": 0, "oracle": UnitOracle},
    "units_hops": {"case": case_hops, "lock_phase": 1, "oracle": UnitOracle},
    "units_resets": {"case": case_resets, "lock_phase": 1, "oracle": UnitOracle},
    "units_first_frames": {"case": case_first_frames, "lock_phase": 0, "oracle": UnitOracle},
    "units_power_on": {"case": case_power_on, "lock_phase": 1, "oracle": UnitOracle, "plain": True},
    "units_return_arm": {"case": case_return_arm, "lock_phase": 0, "oracle": UnitOracle, "ref_stopped": True,
                         "slow": True},
    "units_spacing": {"case": case_spacing, "lock_phase": 0, "oracle": UnitOracle},
}
LONG_RUNS = {
    "units_pair": {"case": case_twin_units, "lock_phase": 0, "lock_phase2": 1, "binary": "twin", "oracle": UnitOracle},
}


def shot_checks(name, coherent=True, continuity=False, half=True):
    parts = ["samples", "markers", "lanes_equal"] + (["half_reported"] if half else []) + \
        (["latency_figure"] if coherent else []) + (["continuity"] if continuity else [])
    return ["%s.%s" % (name, part) for part in parts]


def checks():
    trigger = ["trigger.connect", "trigger.upload", "trigger.settings", "trigger.arm", "trigger.sample_reset",
               "trigger.falling.rising_ignored", "trigger.shots", "trigger.shots.not_remembered",
               "trigger.shots.level_high", "trigger.holdoff"]
    for delay, parity in START_DELAYS:
        trigger += shot_checks("trigger.delay_%d_%s" % (delay, PARITY[parity]), continuity=True)
    for taps, _ in TAPS:
        trigger += shot_checks("trigger.taps_%d" % taps, continuity=True)
    trigger += shot_checks("trigger.taps_after_reset", continuity=True)
    trigger += shot_checks("trigger.falling", continuity=True)
    trigger += shot_checks("trigger.shots_1", continuity=True) + shot_checks("trigger.shots_2", False, True) + \
        shot_checks("trigger.shots_3", continuity=True)
    for index in range(2):
        tag = "trigger.master_%d" % index
        trigger += [tag + ".arm", tag + ".pulse", tag + ".state"]
        for shot in range(1, 3 + index):
            trigger += shot_checks("%s.shot_%d" % (tag, shot), continuity=True)
    pair = ["pair.upload", "pair.settings", "pair.arm", "pair.master.arm", "pair.master.pulse",
            "pair.master.slave_out", "pair.master.state", "pair.master.same_start", "pair.grids_differ",
            "pair.delay_same_start"]
    for tag in "ab":
        for shot in (1, 2):
            pair += shot_checks("pair.master.%s%d" % (tag, shot), continuity=True)
        for parity in PARITY:
            pair += shot_checks("pair.delay_%s_%s" % (tag, parity), continuity=True)
    hops = ["hops.connect", "hops.upload", "hops.arm"]
    for parity in PARITY:
        hops += shot_checks("hops.%s" % parity) + ["hops.%s.every_hop" % parity]
    resets = ["resets.connect", "resets.upload", "resets.arm", "resets.traffic", "resets.traffic.samples",
              "resets.ctrl_first_access", "resets.rx_first_access", "resets.rx_order", "resets.tx_first_access",
              "resets.tx_order", "resets.sample_first_access", "resets.sample_order"]
    first = ["first.connect"] + ["first.%s_%s" % (domain, part) for domain in ("rx", "tx", "ctrl", "sample")
                                 for part in ("fcs", "format", "after")] + ["first.rx_order"]
    power = ["power.before_reset", "power.cut_frame", "power.after_reset", "power.counters"]
    back = ["return.connect", "return.upload", "return.lock_held", "return.command", "return.polled",
            "return.polled_arm", "return.first_arm", "return.refused", "return.armed", "return.order"] + \
        shot_checks("return.polled_shot") + shot_checks("return.arm_shot")
    spacing = ["spacing.connect", "spacing.upload", "spacing.settings", "spacing.arm", "spacing.cleared"] + \
        shot_checks("spacing.probe", continuity=True)
    for start_delay in SPACING_DELAYS:
        tag = "spacing.delay_%d" % start_delay
        spacing += shot_checks(tag + ".shot_1", continuity=True, half=False) + \
            shot_checks(tag + ".shot_2", continuity=True, half=False) + shot_checks(tag + ".shot_3", continuity=True) + \
            [tag + ".halves", tag + ".missed", tag + ".state"]
    found = {"units_spacing": spacing, "units_trigger": trigger, "units_pair": pair, "units_hops": hops, "units_resets": resets,
             "units_first_frames": first, "units_power_on": power, "units_return_arm": back}
    return {name: names + ["drift.clocks", "host.executed"] for name, names in found.items()}
