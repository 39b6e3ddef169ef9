import json

import cases
import fb_cases as fb
import frames as fr
import misc_cases as misc
import model_bridge
from cases import (CALIBRATING, IDLE, OK, STATE_MASK, arm, final_status, play, read_corrections, upload,
                   write_corrections, write_program)
from host import NS, SAMPLE_NS
from unit_cases import finish_shot, settings, shot_checks

REG_MDIO_CMD, REG_MDIO_STATUS = 0xF0005, 0xF0006
CAUSE_CHECK = 1 << 12
STATE_CAL_BITS = misc.STATE_CAL_BITS


# ADC B ALONE IN OVERRANGE
# The loud board with lane 0 at an eighth of its level, which keeps ADC A in
# range, while ADC B sees the loud lane 5. Lane 0 still aligns the shot.
QUIET_SHIFT = 3


def quiet_lane_zero(h):
    source = model_bridge.load(misc.tone_path())
    channel = source["lanes" if cases.VARIANT == "A" else "pairs"][0]
    channel["envelope"] = {block: [[part >> QUIET_SHIFT for part in word] if isinstance(word, list)
                                   else word >> QUIET_SHIFT for word in words]
                           for block, words in channel["envelope"].items()}
    path = h.folder / "adc_quiet_lane_0.json"
    path.write_text(json.dumps(source))
    return str(path)


def overrange_b(h):
    tag = "adc"
    path = quiet_lane_zero(h)
    upload(h, path, tag + ".upload")
    h.write(fr.REG_SHOTS, 1, check=tag + ".upload")
    misc.overrange(h, tag + ".b_alone", 0, "before any loud sample")
    h.write(fr.REG_LOOP, misc.LOOP_LOUD, check=tag + ".upload")
    arm(h, tag + ".arm")
    play(h, path, tag + ".shot", "now", state_check=tag + ".arm")
    misc.overrange(h, tag + ".b_alone", 2, "lane 0 quiet on ADC A, lane 5 loud on ADC B")
    h.write(misc.REG_ADC_OVERRANGE, 1, check=tag + ".b_alone", note="a write of 1 to bit 0")
    misc.overrange(h, tag + ".b_alone", 2, "after a write of 1 to bit 0")
    h.write(misc.REG_ADC_OVERRANGE, 2, check=tag + ".b_alone", note="a write of 1 to bit 1")
    misc.overrange(h, tag + ".b_alone", 0, "after a write of 1 to bit 1")
    h.write(fr.REG_LOOP, misc.LOOP_FRONT, check=tag + ".upload")


# TONES NOT IN ORDER
# F2 and F3 must lie above F1, a setting of 0 meaning the default tone. A
# calibration with any other order fails with cause 1 before its first
# measurement, so no calibration tone reaches the DAC pins.
DEFAULT_TONES = (0x08000000, 0x0C000000, 0x58000000)
BAD_TONES = [
    ((0x10000000, 0x10000000, 0x58000000), "F2 equal to F1"),
    ((0x10000000, 0x0C000000, 0x58000000), "F2 below F1"),
    ((0x10000000, 0x18000000, 0x10000000), "F3 equal to F1"),
    ((0x60000000, 0x68000000, 0x58000000), "F3 below F1"),
    ((0x00000000, 0x04000000, 0x00000000), "F2 below the default F1"),
    ((0x0C000000, 0x00000000, 0x00000000), "F1 equal to the default F2"),
]
NO_MEASUREMENT_NS = 100000.0        # longer than the first measurement takes to start its tones


def tones_in_order(words):
    first, second, third = (word or default for word, default in zip(words, DEFAULT_TONES))
    return second > first and third > first


def write_tones(h, check, words, note=""):
    for address, word in zip((fr.REG_CAL_TONE_1, fr.REG_CAL_TONE_2, fr.REG_CAL_TONE_3), words):
        h.write(address, word, check=check, note=note)


def tone_order(h):
    tag = "tones"
    words = misc.host_corrections()
    for slot, registers in enumerate(words):
        for offset, word in sorted(registers.items()):
            h.write(fr.region(slot, offset), word, check=tag + ".settings")
    h.write(fr.REG_CAL_COUNT, misc.CAL_COUNT, check=tag + ".settings")

    for tones, note in BAD_TONES:
        write_tones(h, tag + ".settings", tones, note)
        h.cmd("log 1")
        started = h.now()
        h.request(fr.CALIBRATE, check=tag + ".calibrate", note=note)
        state = h.poll(tag + ".failed", "STATE idle, bit 11 set, cause 1, bit 8 clear with %s" % note, None,
                       STATE_CAL_BITS, IDLE | misc.CAL_FAILED | CAUSE_CHECK, tries=4, interval=1000.0)
        h.value(tag + ".failed", "STATE with %s" % note, state, IDLE | misc.CAL_FAILED | CAUSE_CHECK, STATE_CAL_BITS)
        h.wait_until(started + int(NO_MEASUREMENT_NS * NS))
        h.cmd("log 0")
        h.zero(tag + ".no_measurement", started, h.now(), "no calibration tone with %s" % note)
        misc.switches(h, tag + ".switches", "after the calibration with %s" % note, misc.LOOP_FRONT)
    read_corrections(h, tag + ".kept", expect=words)

    # tones in order again: the next calibration starts and clears the failure
    write_tones(h, tag + ".restart", (0, 0, 0))
    h.request(fr.CALIBRATE, check=tag + ".restart")
    h.read(fr.REG_STATE, check=tag + ".restart", expect_data=[CALIBRATING], mask=[STATE_CAL_BITS],
           note="bit 11 and the cause cleared by a calibration with the default tones")
    h.request(fr.ABORT, check=tag + ".restart")
    h.poll(tag + ".restart", "STATE idle after the abort", None, STATE_MASK, IDLE, tries=10, interval=1000.0)


def case_adc(h):
    h.connect("adc.connect")
    h.write(fr.REG_LOOP, misc.LOOP_FRONT, check="adc.upload")
    overrange_b(h)
    tone_order(h)


# MANAGEMENT FRAMES
# The PHY of the testbench answers at PHY_ADDRESS and drives each read bit
# 280 ns after the rising edge of MDC before it. Every register it has not
# been written reads 0x7940 plus its number.
PHY_ADDRESS = 1
NO_PHY = 7
FRAME_NS = 64 * 24 * 20.0
MDC_PERIOD_NS = 24 * 20.0
MDIO_CHANGE_NS = 20.0
TIMING_TOLERANCE_NS = 1.0
PREAMBLE_BITS = 32
OP_WRITE, OP_READ = 1, 2
FRAME_IN_PROGRESS = 1 << 16
ANSWERED = 1 << 17


def mdio_command(op, phy, register, data=0):
    return (int(op == OP_READ) << 26) | (phy << 21) | (register << 16) | data


def phy_default(register):
    return 0x7940 + register


def last_frame(h, check, op, phy, register, data, count):
    """The last frame seen by the PHY, its fields and the MDC and MDIO timing at the pins."""
    if isinstance(h.backend, PinOracle):
        h.backend.frame = [count, op, phy, register, data]
    reply = h.cmd("mdio")
    if reply[0] != "ok" or len(reply) < 14:
        return h.fail(check, "no frame record from the PHY: %s" % " ".join(reply))
    fields = [int(v) for v in reply[2:]]
    for name, got, want in zip(("frames seen", "op", "PHY address", "register", "data"), fields[:5],
                               (count, op, phy, register, data)):
        h.value(check, "frame %d: %s" % (count, name), got, want)
    h.value(check, "preamble bits", fields[5], PREAMBLE_BITS)
    for name, low, high, nominal in (("MDC period", fields[6], fields[7], MDC_PERIOD_NS),
                                     ("MDIO change after the falling edge of MDC", fields[8], fields[9], MDIO_CHANGE_NS)):
        for which, got in (("shortest", low), ("longest", high)):
            h.range(check, "%s %s, ns" % (which, name), got / NS, nominal - TIMING_TOLERANCE_NS,
                    nominal + TIMING_TOLERANCE_NS)
    h.range(check, "frame length, ns", (fields[11] - fields[10]) / NS, FRAME_NS - MDC_PERIOD_NS * 1.5,
            FRAME_NS - MDC_PERIOD_NS * 0.5)
    return fields


def management(h):
    tag = "mdio"
    h.cmd("mdioclear")
    h.read(REG_MDIO_STATUS, check=tag + ".status", expect_data=[0], note="no frame since power-on")

    # a write, with the status read while its frame runs
    h.write(REG_MDIO_CMD, mdio_command(OP_WRITE, PHY_ADDRESS, 4, 0x01E1), check=tag + ".write")
    h.read(REG_MDIO_STATUS, check=tag + ".status", expect_data=[FRAME_IN_PROGRESS], note="write frame in progress")
    h.read(REG_MDIO_CMD, check=tag + ".status", expect_data=[0], note="MDIO_CMD reads 0")
    h.wait(FRAME_NS + 2000)
    h.read(REG_MDIO_STATUS, check=tag + ".status", expect_data=[0], note="after the write frame")
    last_frame(h, tag + ".write", OP_WRITE, PHY_ADDRESS, 4, 0x01E1, 1)

    # reads of the written register and of one left at its default
    for count, register, data in ((2, 4, 0x01E1), (3, 9, phy_default(9))):
        h.write(REG_MDIO_CMD, mdio_command(OP_READ, PHY_ADDRESS, register), check=tag + ".read")
        h.wait(FRAME_NS + 2000)
        h.read(REG_MDIO_STATUS, check=tag + ".read", expect_data=[ANSWERED | data],
               note="read of register %d, turnaround driven low" % register)
        last_frame(h, tag + ".read", OP_READ, PHY_ADDRESS, register, data, count)

    # no PHY at the address: the pull-up reads ones and nobody drives the turnaround
    h.write(REG_MDIO_CMD, mdio_command(OP_READ, NO_PHY, 2), check=tag + ".no_phy")
    h.wait(FRAME_NS + 2000)
    h.read(REG_MDIO_STATUS, check=tag + ".no_phy", expect_data=[0xFFFF], note="read without a PHY")
    last_frame(h, tag + ".no_phy", OP_READ, NO_PHY, 2, 0xFFFF, 4)

    # a second command waits for the frame before it and is answered when its own frame starts
    first = misc.queued(h, fr.WRITE, REG_MDIO_CMD, [mdio_command(OP_WRITE, PHY_ADDRESS, 0, 0x1140)])
    second = misc.queued(h, fr.WRITE, REG_MDIO_CMD, [mdio_command(OP_READ, PHY_ADDRESS, 0)])
    if isinstance(h.backend, PinOracle):
        h.backend.delays = [0.0, FRAME_NS]
    sent = [h.send_frame(raw, 96.0, [fr.response_frame(answer)]) for raw, answer in (first, second)]
    got = h.collect(FRAME_NS + 60000, 2)
    for index, ((raw, answer), times) in enumerate(zip((first, second), sent)):
        misc.record_answer(h, tag + ".queued", "MDIO_CMD %d of 2 back to back" % (index + 1), raw, times,
                           got[index:index + 1], answer)
    if len(got) >= 2:
        h.range(tag + ".queued", "second answer after the first, ns", (got[1][0] - got[0][0]) / NS,
                FRAME_NS - MDC_PERIOD_NS, FRAME_NS + 2 * MDC_PERIOD_NS)
    h.wait(FRAME_NS + 2000)
    h.read(REG_MDIO_STATUS, check=tag + ".queued", expect_data=[ANSWERED | 0x1140], note="read of register 0")
    last_frame(h, tag + ".queued", OP_READ, PHY_ADDRESS, 0, 0x1140, 6)


# ECHO FRAMES IN RX_FRAMES
# Every read below is a frame that RX_FRAMES counts too, so the count of two
# reads back to back gives the step that the reads alone add.
def echo_frames(h):
    tag = "echo.frames"
    words = [h.read(fr.REG_RX_FRAMES, check=tag, nominal=[0]) for _ in range(2)]
    for sequence in range(3):
        misc.echo(h, tag, 64 + 17 * sequence, 20 + sequence, "echo %d of 3" % (sequence + 1))
    h.raw(misc.echo_request(h, misc.ICMP_MAX_BYTES + 1, 23), check=tag, note="echo one byte too long")
    words.append(h.read(fr.REG_RX_FRAMES, check=tag, nominal=[0]))
    if any(word is None for word in words):
        return h.fail(tag, "RX_FRAMES not read")
    counts = [word[0] for word in words]
    if isinstance(h.backend, PinOracle):
        return h.value(tag, "RX_FRAMES up by the three echoes answered", 3, 3)
    step = (counts[1] - counts[0]) & 0xFFFFFFFF
    h.value(tag, "RX_FRAMES up by the three echoes answered, reads alone add %d" % step,
            ((counts[2] - counts[1]) & 0xFFFFFFFF) - step, 3)


# LOOP READ IN THE GUARD
# Two frames on a wire are further apart than the guard is long, so the LOOP
# write and read wait behind an MDIO command that waits for the frame before
# it, and leave the FIFO back to back when that frame ends. The trigger is
# moved later in steps of 80 ns and then 8 ns until the write is refused
# BUSY. A read that returns the setting before an accepted write ends the
# search. Every read must return the setting the switch pins show.
LOOP_OLD, LOOP_NEW = misc.LOOP_FRONT, misc.LOOP_BACK
SHOT_END_NS = misc.CAPTURE_NS + misc.SHOT_START_NS + misc.TONE_SAMPLES * SAMPLE_NS
GUARD_NS = misc.GUARD_CYCLES * SAMPLE_NS
QUEUE_EXIT_NS = 400.0               # end of the frame ahead to the LOOP write, estimated
READ_AFTER_NS = 250.0               # LOOP write to LOOP read, estimated
FIRST_LEAD_NS = 700.0               # first try: the shot ends this long before the write
STEP_NS = 80.0
FINE_NS = 8.0
ATTEMPTS = 20


def guard_outcome(shot_end, write_at):
    """Write status and read value the host expects, from its estimates."""
    if shot_end >= write_at:
        return fr.BUSY, LOOP_OLD
    if write_at + READ_AFTER_NS * NS < shot_end + GUARD_NS * NS:
        return OK, LOOP_OLD
    return OK, LOOP_NEW


def guard_read_attempt(h, tag, lead_ns):
    h.write(fr.REG_LOOP, LOOP_OLD, check=tag + ".arm")
    arm(h, tag + ".arm")
    first = misc.queued(h, fr.WRITE, REG_MDIO_CMD, [mdio_command(OP_WRITE, PHY_ADDRESS, 5, 0x0DE1)])
    second = misc.queued(h, fr.WRITE, REG_MDIO_CMD, [mdio_command(OP_WRITE, PHY_ADDRESS, 6, 0x0004)])
    if isinstance(h.backend, PinOracle):
        h.backend.delays = [0.0, FRAME_NS, FRAME_NS, FRAME_NS]
    sent = [h.send_frame(first[0], 96.0, [fr.response_frame(first[1])]),
            h.send_frame(second[0], 96.0, [fr.response_frame(second[1])])]
    reply = h.cmd("mdio")
    started = int(reply[14]) if len(reply) > 14 else h.now() - 2000 * NS
    write_at = started + int((FRAME_NS + QUEUE_EXIT_NS) * NS)
    trigger_at = write_at - int((lead_ns + SHOT_END_NS) * NS)
    status, value = guard_outcome(trigger_at + int(SHOT_END_NS * NS), write_at)

    payload = fr.request(h.session, h.expected, fr.WRITE, fr.REG_LOOP, 1, [LOOP_NEW])
    write = fr.udp_frame(payload, ident=h.next_ident())
    write_answers = [fr.response(h.session, h.expected, fr.WRITE, code, fr.REG_LOOP) for code in (status, OK + fr.BUSY - status)]
    payload = fr.request(h.session, (h.expected + 1) & 0xFFFF, fr.READ, fr.REG_LOOP, 1)
    read = fr.udp_frame(payload, ident=h.next_ident())
    read_answers = [fr.response(h.session, (h.expected + 1) & 0xFFFF, fr.READ, OK, fr.REG_LOOP, [word])
                    for word in (value, LOOP_OLD + LOOP_NEW - value)]
    sent += [h.send_frame(write, 96.0, [fr.response_frame(write_answers[0])]),
             h.send_frame(read, 96.0, [fr.response_frame(read_answers[0])])]
    h.expected = (h.expected + 2) & 0xFFFF
    h.stored = None

    h.wait_until(trigger_at)
    h.cmd("log 1")
    at = h.trigger("now", 0, cases.START_NS)
    got = h.collect(FRAME_NS + 60000, 4)
    h.wait(GUARD_NS + 3000)
    h.cmd("log 0")
    h.wait(FRAME_NS)

    numbers = []
    for frame in got:
        try:
            numbers.append(fr.parse_response(fr.parse(bytes.fromhex(frame[2]))["payload"]))
        except (fr.FrameError, KeyError, ValueError):
            numbers.append(None)
    misc.record_answer(h, tag + ".queue", "MDIO_CMD ahead", first[0], sent[0], got[0:1], first[1])
    misc.record_answer(h, tag + ".queue", "MDIO_CMD waiting for the frame ahead", second[0], sent[1], got[1:2],
                       second[1])
    h.record(kind="request", check=tag + ".value", note="LOOP write behind the MDIO frame", frame=write.hex(),
             t_start=sent[2][0], t_end=sent[2][1], responses=got[2:3], expect_any=[a.hex() for a in write_answers])
    h.record(kind="request", check=tag + ".value", note="LOOP read behind the write", frame=read.hex(),
             t_start=sent[3][0], t_end=sent[3][1], responses=got[3:4], expect_any=[a.hex() for a in read_answers])
    write_status = numbers[2]["status"] if len(numbers) > 2 and numbers[2] else None
    read_word = numbers[3]["data"][0] if len(numbers) > 3 and numbers[3] and numbers[3]["data"] else None
    if write_status == OK:
        h.executed = (h.executed + 1) & 0xFFFF
        switches = LOOP_NEW
    else:
        switches = LOOP_OLD
        h.value(tag + ".value", "LOOP read after a write refused %s" % fr.STATUS_NAMES[write_status or 0], read_word,
                LOOP_OLD)
    if isinstance(h.backend, PinOracle):
        h.backend.loop = switches
    misc.switches(h, tag + ".value", "after the guard", switches)
    return write_status, read_word, at


def guard_read(h):
    tag = "guard.read"
    upload(h, misc.tone_path(), tag + ".upload")
    h.write(fr.REG_SHOTS, 1, check=tag + ".upload")
    found = None
    leads = [FIRST_LEAD_NS - STEP_NS * step for step in range(ATTEMPTS)]
    last_ok = None
    while leads and found is None:
        lead = leads.pop(0)
        status, word, _ = guard_read_attempt(h, tag, lead)
        h.record(kind="note", check=tag + ".value", text="shot end %.0f ns before the LOOP write estimate: write "
                 "%s, read 0x%x" % (lead, fr.STATUS_NAMES[status] if status is not None else "none", word or 0))
        if status == OK and word == LOOP_OLD:
            found = lead
        elif status == OK:
            last_ok = lead
        elif last_ok is not None and lead < last_ok - FINE_NS:
            # the write just inside the guard lies between the last OK and this BUSY
            leads = [last_ok - FINE_NS * k for k in range(1, int((last_ok - lead) / FINE_NS))]
            last_ok = None
        else:
            break
    if found is None:
        h.record(kind="note", check=tag + ".value", text="no read behind a LOOP write in the guard: the request "
                 "behind a write executes after the guard has ended, also for a write in its first %.0f ns" % FINE_NS)
    h.write(fr.REG_LOOP, LOOP_OLD, check=tag + ".arm")


def case_mdio(h):
    h.connect("mdio.connect")
    management(h)
    echo_frames(h)
    guard_read(h)


# SENDER'S MARGIN IN A RING WITH REPEAT JITTER
# Each cable of the ring delays the start pulse by BASE_NS and every symbol
# by BASE_NS less or more JITTER_NS, just under the half sample a repeat can
# move an edge by. The slave sees one such move and the master two, the
# budget of two repeats. A symbol 2 cycles inside either end of a window
# must still decide in both units.
BASE_NS = 4.0
JITTER_NS = 3.9
FEEDBACK_ENABLE = 4                 # TRIG_CTRL bit 2
MARGIN = 2
SHORT = [fb.step(0, 64), fb.step(1, 32, branch=True, target=3), fb.step(2, 64, last=True), fb.step(3, 64, last=True)]
SHORT_WINDOW = (64, 69)


def margin_shots():
    """Name, program, symbol cycle and the direction the jitter moves the symbols."""
    found = []
    for label, program, window in (("window", fb.BRANCH, fb.WINDOW), ("short", SHORT, SHORT_WINDOW)):
        found.append(("%s_first" % label, program, window[0] + MARGIN, -1))
        found.append(("%s_last" % label, program, window[1] - MARGIN, 1))
    return found


def jitter(h, move):
    symbol = BASE_NS + move * JITTER_NS
    h.cmd("jitter %g %g %g %g" % (BASE_NS, symbol, BASE_NS, symbol))


def margin_shot(units, name, program, at, move, halves):
    master, slave = units
    tag = "margin." + name
    entry = {"program": program, "symbols": [fb.symbol(at, 1)]}
    paths = [fb.scenario_file(unit, "margin_" + name, entry=entry) for unit in units]
    for unit, path in zip(units, paths):
        write_program(unit, path, tag + ".state")
    jitter(master, move)
    edges = fb.fire_ring(units, tag + ".state", entry["symbols"])
    if edges is None:
        return
    master.wait(model_bridge.latency_figure_ns() + (fb.played_samples(paths[0]) + 40) * SAMPLE_NS +
                halves * fb.HALF_NS + 2000)
    master.cmd("log 0")
    fb.judge_ring(units, paths, tag, edges, halves, extra_fs=int(BASE_NS * NS))
    jitter(master, 0)


# A SYMBOL CUT BY A REFERENCE LOSS IN THE SLAVE
# The slave's clock pauses while its DCSC moves to the crystal, and the slave
# forwards only what it captures after the pause. Its reference pin is
# stopped just after a reference edge so that the pause ends a chosen time
# after the edge of a symbol 1 at its trig_in, which the source sends once
# the start pulse has passed and the symbol cycle is chosen to meet the
# reference grid. The master downstream must decide by the pulse that reaches
# its trig_in, judged by the symbol table, while the slave's own shot is cut
# and the slave goes to fallback. The pause is seen at the slave's dac_clk
# pins, and its end after the last reference edge is measured once first.
CUT_PROGRAM = [fb.step(0, 200), fb.step(1, 96, branch=True, target=3), fb.step(2, 64, last=True),
               fb.step(3, 64, last=True)]
CUT_CYCLES = range(205, 262)        # symbol cycles inside the window of step 1
CUT_ENDS_NS = (20.0, 36.0, 52.0, 68.0, 78.0)   # pause end after the symbol's edge, 16 ns inside either end
REF_PERIOD_NS = 100.0 / (1.0 + cases.DRIFT["ref_ppm"] * 1e-6)
LOCK_HELD_NS = 1.05e6


def symbol_bit(width_cycles):
    """The level at 8 of a pulse that opens a symbol, or None for a pulse the decoder rejects."""
    width_cycles = round(width_cycles)
    return None if width_cycles <= 2 else int(width_cycles > 8)


def return_slave(units, tag, path):
    master, slave = units
    slave.cmd("@2 ref 1")
    restarted = slave.now()
    while slave.now() < restarted + int(1.7e6 * NS):
        held = slave.now() - restarted >= int(LOCK_HELD_NS * NS)
        words = slave.read(fr.REG_CLK_STATUS, check=tag + ".return", nominal=[0x2F if held else 0x27])
        if words and words[0] & 0x8:
            break
        slave.wait(50000)
    slave.write(fr.REG_CLK_CMD, 1, check=tag + ".return")
    slave.poll(tag + ".return", "slave STATE idle after the return", None, STATE_MASK, IDLE)
    write_corrections(slave, path, tag + ".return")


def stop_after_edge(slave, edge):
    slave.wait_until(edge + 1 * NS)
    return int(slave.cmd("@2 ref 0")[1])


def pause_after_edge(units, tag, path):
    """The end of the slave's clock pause after the last reference edge before its stop."""
    master, slave = units
    edge = int(master.cmd("refedge")[2]) + 2 * int(REF_PERIOD_NS * NS)
    stop_after_edge(slave, edge)
    slave.wait(3000)
    reply = master.cmd("cut %d" % edge)
    return_slave(units, tag, path)
    return int(reply[7]) - edge if int(reply[7]) else None


def cut_try(units, tag, halves, pause, end_ns):
    master, slave = units
    entry = {"program": CUT_PROGRAM, "symbols": []}
    paths = [fb.scenario_file(unit, "cut_%.0f" % end_ns, entry=entry) for unit in units]
    for unit, path in zip(units, paths):
        write_program(unit, path, tag + ".state")
    edges = fb.fire_ring(units, tag + ".state", [])
    if edges is None:
        return
    extra = int(BASE_NS * NS)
    source_in = edges[0] + int(fb.CABLE_NS * NS)
    slave_in = source_in + extra
    master_in = edges[3] + int(fb.CABLE_NS * NS) + extra

    # the symbol cycle and reference edge that end the pause nearest end_ns into the symbol
    period = REF_PERIOD_NS * NS
    last = int(master.cmd("refedge")[2])
    best = None
    for cycle in CUT_CYCLES:
        symbol_in = slave_in + int(cycle * fb.PERIOD_NS * NS)
        count = round((symbol_in + end_ns * NS - pause - last) / period)
        miss = abs(last + count * period + pause - symbol_in - end_ns * NS)
        if best is None or miss < best[0]:
            best = (miss, cycle, symbol_in, int(last + count * period))
    _, cycle, symbol_in, edge = best
    master.cmd("fbat %d %g" % (source_in + int(cycle * fb.PERIOD_NS * NS), fb.ONE_WIDTH * fb.PERIOD_NS))
    sent = dict(entry, symbols=[fb.symbol(cycle, 1)])
    paths[1] = fb.scenario_file(slave, "cut_%.0f" % end_ns, entry=sent)
    stopped = stop_after_edge(slave, edge)
    master.wait(model_bridge.latency_figure_ns() + (fb.played_samples(paths[0]) + 40) * SAMPLE_NS + 2000)
    ended = int(master.cmd("log 0")[1])
    if isinstance(master.backend, CutOracle):
        master.backend.cut_at = symbol_in + int(end_ns * NS)
    reply = master.cmd("cut %d" % (symbol_in - 50 * NS))
    in_rise, in_fall, out_rise, out_fall, step_from, step_to = [int(v) for v in reply[2:8]]

    # the master against the pulse it received
    width = (in_fall - in_rise) / NS / fb.PERIOD_NS
    received = []
    if in_rise and in_fall > in_rise:
        received = [{"at": round((in_rise - master_in) / NS / fb.PERIOD_NS), "width": max(1, round(width))}]
    master.record(kind="note", check=tag + ".a.samples", text="symbol 1 at cycle %d, slave clock paused from %.1f to "
                  "%.1f ns after its edge at the slave's trig_in (%.0f ns aimed), %.1f ns forwarded on the slave's "
                  "trig_out, master received %.1f ns, bit %s by the table" % (
                      cycle, (step_from - symbol_in) / NS, (step_to - symbol_in) / NS, end_ns,
                      (out_fall - out_rise) / NS, (in_fall - in_rise) / NS, symbol_bit(width)))
    master.range(tag + ".aimed", "clock of the slave starting again within the symbol at its trig_in, ns after "
                 "its edge", (step_to - symbol_in) / NS, 0.0, fb.ONE_WIDTH * fb.PERIOD_NS)
    path = fb.scenario_file(master, "cut_%.0f" % end_ns, entry=dict(entry, symbols=received))
    finish_shot(master, tag + ".a", path, master_in, master_in - int(cases.COHERENT_NS * NS), tag + ".state")
    fb.read_counters(master, tag + ".registers", fb.counters([fb.feedback_of(path)[1]]), "master")

    # the slave, cut and in fallback
    slave.expect_shot(paths[1], slave_in + int(halves * fb.HALF_NS * NS), None, tag + ".b", stop_fs=stopped)
    slave.zero(tag + ".b_mute", step_to + 1000 * NS, ended, "slave at zero code after its clock switch")
    slave.poll(tag + ".state", "slave STATE fallback", None, STATE_MASK, cases.FALLBACK_STATE, tries=5)
    fb.read_counters(slave, tag + ".registers", (0, 0, 0, 0), "slave, cleared by the reset of the loss")
    return_slave(units, tag, paths[1])


def slave_cut(units, halves):
    tag = "cut"
    pause = pause_after_edge(units, tag, fb.scenario_file(units[1], "bit_1"))
    if pause is None:
        return units[0].fail(tag + ".aimed", "no clock pause of the slave at its dac_clk pins")
    units[0].record(kind="note", check=tag + ".aimed", text="slave clock starts again %.1f ns after the last "
                    "reference edge before the stop" % (pause / NS))
    for end_ns in CUT_ENDS_NS:
        cut_try(units, tag, halves, pause, end_ns)


def case_margin(h):
    units = fb.ring_units(h)
    second = units[1]
    for unit in units:
        upload(unit, fb.scenario_file(unit, "bit_1"), "margin.upload")
    h.cmd("ring 1 %g" % fb.CABLE_NS)
    jitter(h, 0)
    settings(h, "margin.settings", shots=1, holdoff=fb.HOLDOFF, start_delay=0)
    settings(second, "margin.settings", shots=1, start_delay=0)
    h.write(fr.REG_TRIG_CTRL, 1 | FEEDBACK_ENABLE, check="margin.settings")
    second.write(fr.REG_TRIG_CTRL, FEEDBACK_ENABLE, check="margin.settings")

    edges = fb.ring_shot(units, "timeout", None)
    if edges is None:
        return h.fail("margin.delay", "no pulse round the ring")
    delay = edges[3] - edges[0]
    halves = round(delay / (fb.HALF_NS * NS))
    h.range("margin.delay", "ring delay off the half-sample grid, ps", abs(delay - halves * fb.HALF_NS * NS) // 1000,
            0, 500)
    settings(second, "margin.settings", start_delay=halves)
    for name, program, at, move in margin_shots():
        margin_shot(units, name, program, at, move, halves)
    slave_cut(units, halves)
    h.cmd("jitter 0 0 0 0")
    h.cmd("ring 0 0")
    final_status(second)


# ORACLES
class CutOracle(fb.FeedbackOracle):
    """The feedback oracle with a symbol 1 through the slave and its clock step in the middle of it."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.cut_at = None

    def command(self, line):
        words = line.split()
        if words[0] == "refedge":
            return ["ok", str(self.now), str(self.now - 30 * NS)]
        if words[0] == "cut":
            pause = self.cut_at if self.cut_at is not None else int(words[1]) + 600 * NS
            symbol_in = pause - 48 * NS
            rise = pause + 42 * NS
            fall = symbol_in + int((fb.ONE_WIDTH * SAMPLE_NS + 42) * NS)
            arrive = int((fb.CABLE_NS + BASE_NS) * NS)
            return ["ok", str(self.now), str(rise + arrive), str(fall + arrive), str(rise), str(fall),
                    str(pause - 190 * NS), str(pause)]
        return super().command(line)


class PinOracle(misc.MiscOracle):
    """The misc oracle with the PHY's frame record, the answers of queued MDIO commands spaced by
    their frames, and a calibration that never starts when its tones are out of order."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.frame = [0, 0, 0, 0, 0]
        self.delays = []
        self.tones = [0, 0, 0]

    def _follow(self, request_hex, replies):
        try:
            request = fr.parse(bytes.fromhex(request_hex))["payload"]
        except (fr.FrameError, KeyError, ValueError):
            return super()._follow(request_hex, replies)
        if len(request) >= 20 and request[6] == fr.WRITE:
            address = int.from_bytes(request[8:12], "big")
            if fr.REG_CAL_TONE_1 <= address <= fr.REG_CAL_TONE_3:
                self.tones[address - fr.REG_CAL_TONE_1] = int.from_bytes(request[16:20], "big")
        if len(request) >= 8 and request[6] == fr.CALIBRATE and not tones_in_order(self.tones):
            return None
        return super()._follow(request_hex, replies)

    def command(self, line):
        words = line.split()
        if words[0] == "mdio":
            count, op, phy, register, data = self.frame
            start = self.now - int(FRAME_NS * NS)
            return ["ok", str(self.now), str(count), str(op), str(phy), str(register), str(data),
                    str(PREAMBLE_BITS)] + [str(int(v * NS)) for v in (MDC_PERIOD_NS, MDC_PERIOD_NS, MDIO_CHANGE_NS,
                                                                       MDIO_CHANGE_NS)] + \
                [str(start), str(start + int((FRAME_NS - MDC_PERIOD_NS) * NS)), str(self.now - 2000 * NS)]
        if words[0] == "send" and self.delays:
            delay = self.delays.pop(0)
            reply = super().command(line)
            queue = self.queues[1]
            if delay and queue:
                queue[-1] = (queue[-1][0] + int(delay * NS), queue[-1][1])
            return reply
        return super().command(line)


# RUNS
RUNS = {
    "misc_adc": {"case": case_adc, "lock_phase": 1, "oracle": PinOracle,
                 "board": {"seed": 7, "index": 2, "gain": 2.5}},
    "misc_mdio": {"case": case_mdio, "lock_phase": 0, "oracle": PinOracle},
    "fb_margin": {"case": case_margin, "lock_phase": 1, "lock_phase2": 0, "binary": "twin",
                  "oracle": CutOracle},
}
LONG_RUNS = {}


def checks():
    adc = ["adc.connect", "adc.upload", "adc.arm", "adc.b_alone", "tones.settings", "tones.calibrate",
           "tones.failed", "tones.no_measurement", "tones.switches", "tones.kept", "tones.restart"] + \
        ["adc.shot.%s" % part for part in ("samples", "markers", "lanes_equal", "half_reported")]
    mdio = ["mdio.connect", "mdio.status", "mdio.write", "mdio.read", "mdio.no_phy", "mdio.queued", "echo.frames",
            "guard.read.upload", "guard.read.arm", "guard.read.queue", "guard.read.value"]
    margin = ["margin.upload", "margin.settings", "ring.probe.state", "margin.delay"]
    for name, _, _, _ in margin_shots():
        tag = "margin." + name
        margin += [tag + ".state", tag + ".same_start", tag + ".registers"]
        margin += shot_checks(tag + ".a", continuity=True) + shot_checks(tag + ".b", continuity=True)
    margin += ["cut.state", "cut.registers", "cut.b.samples", "cut.b_mute", "cut.return", "cut.aimed"] + \
        shot_checks("cut.a", continuity=True)
    found = {"misc_adc": adc, "misc_mdio": mdio, "fb_margin": margin}
    return {name: names + ["drift.clocks", "host.executed"] for name, names in found.items()}
