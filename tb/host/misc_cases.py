import argparse
import random
import struct
import sys

import cases
import frames as fr
import model_bridge
from cal_cases import bisect_release, read_corrections
from cases import (ADDR, ARMED, ARMING, BUSY, CALIBRATING, FORMAT, IDLE, OK, RESET, STATE_MASK, arm, play, slot_of,
                   upload)
from host import NS, SAMPLE_NS, OracleBackend

REG_EXECUTED = 0x00003
REG_ADC_OVERRANGE = 0x0000D
CAL_VALID = 1 << 8
CAL_FAILED = 1 << 11
CAUSE_MASK = 3 << 12
CAUSE_OVERRANGE = 2 << 12
STATE_CAL_BITS = STATE_MASK | CAL_VALID | CAL_FAILED | CAUSE_MASK

LOOP_FRONT = 5 << 1             # switches to the front panel, LOOP_SEL 5
LOOP_BACK = (3 << 1) | 1        # loopback on, lane 3
LOOP_LOUD = (5 << 1) | 1        # loopback on, lane 5
CAL_COUNT = 4                   # DDC outputs per measurement, enough for the checks to pass
QUIET_LEVEL = 4096              # CAL_LEVEL that the loud board leaves out of overrange
TAPS_MAX = 127

OTHER_MAC = bytes.fromhex("020000000b02")


def tone_path():
    return "tests/cases/misc_tone_%s.json" % cases.VARIANT.lower()


# TONE SCENARIO
# Three steps of 128 samples, each playing the same four envelope blocks of
# constant level, so every lane carries a loud tone up to its last sample. It
# drives a board of large gain into overrange and is long enough for a request
# frame to meet its end and guard.
TONE_STEPS = 3
TONE_STEP_SAMPLES = 128
TONE_SAMPLES = TONE_STEPS * TONE_STEP_SAMPLES


def tone_channel(rng, pair):
    table = {}
    for index in range(TONE_STEPS):
        table[str(index)] = [int(rng.uniform(0.03, 0.3) * 2 ** 32), rng.randrange(0, 65536),
                             rng.randrange(28000, 31000), 0]
    level = rng.randrange(28000, 31000)
    sample = [level, rng.randrange(-12000, 12000)] if pair else level
    envelope = {str(block): [sample] * 32 for block in range(TONE_STEP_SAMPLES // 32)}
    return table, envelope


def tone_scenario(variant, seed=41):
    rng = random.Random(seed)
    program = [{"index": step, "duration": TONE_STEP_SAMPLES, "markers": (0x81, 0x42, 0x3C)[step],
                "last": step == TONE_STEPS - 1} for step in range(TONE_STEPS)]
    if variant == "A":
        lanes = []
        for _ in range(8):
            table, envelope = tone_channel(rng, False)
            lanes.append({"table": table, "envelope": envelope, "delay": 0, "nco": [0, 0]})
        return {"variant": "A", "lanes": lanes, "program": program, "shots": [{"late_half": 0}]}
    pairs = []
    for _ in range(4):
        table, envelope = tone_channel(rng, True)
        pairs.append({"table": table, "envelope": envelope, "delay": [0, 0], "nco": [0, 0],
                      "gain": [16384, 16384], "offset": [0, 0], "skew": 0, "cal_skew": [0, 0]})
    return {"variant": "B", "pairs": pairs, "program": program, "shots": [{"late_half": 0}]}


def scenario_files():
    return {"misc_tone_a.json": tone_scenario("A"), "misc_tone_b.json": tone_scenario("B")}


# REQUESTS SENT WITHOUT WAITING
def queued(h, opcode, address=0, data=(), count=None, expect=OK, reply=()):
    """Frame of the request at the next sequence and its expected response, with the host's
    numbers moved on as if it had been answered."""
    data = list(data)
    if count is None:
        count = len(data) if opcode in (fr.WRITE, fr.BURST) else (1 if opcode == fr.READ else 0)
    payload = fr.request(h.session, h.expected, opcode, address, count, data)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    if expect == OK and opcode in (fr.WRITE, fr.BURST, fr.ARM, fr.ABORT, fr.CALIBRATE) and address < 0xF0000:
        h.executed = (h.executed + 1) & 0xFFFF
    if callable(reply):
        reply = reply()
    answer = fr.response(h.session, h.expected, opcode, expect, address, reply)
    h.expected = (h.expected + 1) & 0xFFFF
    h.stored = answer
    return raw, answer


def record_answer(h, check, note, raw, sent, got, answer, mask=None, data_checked=True):
    return h.record(kind="request", check=check, note=note, frame=raw.hex(), t_start=sent[0], t_end=sent[1],
                    responses=got, expect=answer.hex(), data_checked=data_checked, mask=mask, replay=False)


# ID, BURST OVER CMD, ARMING
SETTING_WORDS = {fr.REG_SHOTS: 1, fr.REG_START_DELAY: 6, fr.REG_TRIG_CTRL: 0, fr.REG_TRIG_HOLDOFF: 100}


def read_settings(h, check):
    for address, word in SETTING_WORDS.items():
        h.read(address, check=check, expect_data=[word])


def executed_now(h, check):
    words = h.status(check=check, nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    if words:
        h.value(check, "STATE idle", words[0], IDLE, STATE_MASK)
        h.value(check, "EXECUTED against the host's count", words[4], h.executed, 0xFFFF)
    return words


def burst_over_cmd(h):
    check = "misc.burst_cmd"
    for address, word in SETTING_WORDS.items():
        h.write(address, word, check=check + ".neighbours")
    before = h.read(fr.REG_RX_ERRORS, check=check + ".format", nominal=[0])

    covering = [(fr.REG_CMD, [1], "one word on CMD, an arm"),
                (fr.REG_CMD, [3, 0, 0, 0, 5, 9, 0x0100, 55], "CMD to TRIG_HOLDOFF, a calibrate first"),
                (REG_EXECUTED, [0, 1], "EXECUTED and CMD"),
                (0x00000, [0x0000FFFF] * 256, "the whole shell page")]
    for address, words, note in covering:
        h.request(fr.BURST, address, words, check=check + ".format", expect=FORMAT, note=note)
    h.read(fr.REG_ID, check=check + ".format", expect_data=[cases.ID_WORD], mask=[cases.ID_MASK],
           note="the sequence did not advance")
    after = h.read(fr.REG_RX_ERRORS, check=check + ".format", nominal=[len(covering)])
    if before is not None and after is not None:
        h.value(check + ".format", "RX_ERRORS counts every FORMAT answer", (after[0] - before[0]) & 0xFFFFFFFF,
                len(covering))
    executed_now(h, check + ".untouched")
    read_settings(h, check + ".untouched")

    # Every shell register beside CMD is read-only, so the first word of each
    # neighbour is answered ADDR and the burst stops there.
    h.request(fr.BURST, 0x00000, [0, 0, 0, 0], check=check + ".neighbours", expect=ADDR,
              note="ID to EXECUTED, ending just before CMD")
    h.request(fr.BURST, REG_EXECUTED, [0], check=check + ".neighbours", expect=ADDR, note="EXECUTED alone")
    h.request(fr.BURST, 0x00005, [0, 0, 0, 7], check=check + ".neighbours", expect=ADDR,
              note="TRIG_MISSED to SHOTS, starting just after CMD")
    h.request(fr.BURST, fr.REG_SHOTS, [SETTING_WORDS[a] for a in sorted(SETTING_WORDS)],
              check=check + ".neighbours", note="SHOTS to TRIG_HOLDOFF")
    again = h.read(fr.REG_RX_ERRORS, check=check + ".neighbours", nominal=[len(covering)])
    if after is not None and again is not None:
        h.value(check + ".neighbours", "RX_ERRORS unchanged by the bursts beside CMD",
                (again[0] - after[0]) & 0xFFFFFFFF, 0)
    executed_now(h, check + ".neighbours")
    read_settings(h, check + ".neighbours")


def arming(h):
    """TRIG_CTRL stepped to its last tap, an arm and a status read, sent back to back. The
    DELAYF needs four cycles a tap, so the status arrives while the unit is still arming."""
    check = "misc.arming"
    h.write(fr.REG_TRIG_CTRL, 0, check=check)
    h.wait(5000)
    items = [queued(h, fr.WRITE, fr.REG_TRIG_CTRL, [TAPS_MAX << 8]), queued(h, fr.ARM)]
    items.append(queued(h, fr.STATUS, reply=lambda: [ARMING, 0, 0, h.session, h.executed]))
    sent = [h.send_frame(raw, 96.0, [fr.response_frame(answer)]) for raw, answer in items]
    got = h.collect(60000, len(items))
    notes = ["TRIG_CTRL at %d taps" % TAPS_MAX, "arm", "status while the taps step"]
    masks = [None, None, [STATE_MASK, 0xFFFFFFFF, 0, 0xFFFF, 0xFFFF]]
    for index, ((raw, answer), times) in enumerate(zip(items, sent)):
        record_answer(h, check, notes[index], raw, times, got[index:index + 1], answer, masks[index])
    h.poll(check, "STATE armed once the taps are reached", None, STATE_MASK, ARMED, tries=20, interval=1000.0,
           nominal=[ARMED, 0, 0x2B, h.session, h.executed])
    h.request(fr.ABORT, check=check)
    h.write(fr.REG_TRIG_CTRL, 0, check=check)


# ICMP ECHO
ICMP_MAX_BYTES = 1048
ECHO_REQUEST, ECHO_REPLY, TIMESTAMP_REQUEST = 8, 0, 13
ECHO_IDENT = 0x5A17


def icmp(kind, ident, sequence, data, bad_checksum=False):
    message = struct.pack("!BBHHH", kind, 0, 0, ident, sequence) + data
    value = fr.ip_checksum(message)
    if bad_checksum:
        value ^= 0x0101
    return message[:2] + struct.pack("!H", value) + message[4:]


def ipv4_frame(message, ident, src_mac=fr.HOST_MAC, dst_mac=fr.UNIT_MAC, src_ip=fr.HOST_IP, dst_ip=fr.UNIT_IP):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(message), ident & 0xFFFF, 0x4000, 64, 1, 0,
                         src_ip, dst_ip)
    header = header[:10] + struct.pack("!H", fr.ip_checksum(header)) + header[12:]
    return fr.ethernet(dst_mac, src_mac, 0x0800, header + message)


def echo_request(h, size, sequence, kind=ECHO_REQUEST, bad_checksum=False):
    """An ICMP message of size bytes, header included, with its own pseudo-random data."""
    rng = random.Random(size * 65536 + sequence)
    data = bytes(rng.randrange(256) for _ in range(size - 8))
    return ipv4_frame(icmp(kind, ECHO_IDENT, sequence, data, bad_checksum), h.next_ident())


def echo_reply(request):
    """The reply the unit owes, with the identification and TTL the unit may choose."""
    body = request[8:-4]
    total = struct.unpack("!H", body[16:18])[0]
    message = body[34:14 + total]
    ident, sequence = struct.unpack("!HH", message[4:8])
    return ipv4_frame(icmp(ECHO_REPLY, ident, sequence, message[8:]), 0, src_mac=fr.UNIT_MAC, dst_mac=body[6:12],
                      src_ip=fr.UNIT_IP, dst_ip=body[26:30])


def echo_problems(raw, request):
    """Everything in a frame from the unit that differs from the echo reply owed to request."""
    if raw[:8] != fr.PREAMBLE:
        return ["preamble or SFD %s" % raw[:8].hex()]
    body, check = raw[8:-4], raw[-4:]
    if fr.fcs(body) != check:
        return ["FCS wrong"]
    asked = request[8:-4]
    total = struct.unpack("!H", asked[16:18])[0]
    problems = []
    if len(body) != max(60, 14 + total):
        problems.append("frame of %d bytes before the FCS, %d owed" % (len(body), max(60, 14 + total)))
    if body[0:6] != asked[6:12] or body[6:12] != fr.UNIT_MAC:
        problems.append("MAC addresses %s from %s" % (body[0:6].hex(), body[6:12].hex()))
    if body[12:14] != b"\x08\x00":
        return problems + ["EtherType 0x%s" % body[12:14].hex()]
    header = body[14:34]
    if len(header) < 20 or header[0] != 0x45:
        return problems + ["IPv4 version or header length 0x%02x" % (header[0] if header else 0)]
    if fr.ip_checksum(header) != 0:
        problems.append("IPv4 header checksum wrong")
    if struct.unpack("!H", header[2:4])[0] != total:
        problems.append("IPv4 length %d, %d owed" % (struct.unpack("!H", header[2:4])[0], total))
    if struct.unpack("!H", header[6:8])[0] & 0x3FFF:
        problems.append("fragmented")
    if header[8] == 0 or header[9] != 1:
        problems.append("TTL %d, protocol %d" % (header[8], header[9]))
    if header[12:16] != fr.UNIT_IP or header[16:20] != asked[26:30]:
        problems.append("IPv4 addresses %s to %s" % (header[12:16].hex(), header[16:20].hex()))
    message, owed = body[34:14 + total], asked[34:14 + total]
    if len(message) != len(owed):
        return problems + ["ICMP message of %d bytes, %d owed" % (len(message), len(owed))]
    if message[0] != ECHO_REPLY or message[1] != 0:
        problems.append("ICMP type %d code %d" % (message[0], message[1]))
    if fr.ip_checksum(message) != 0:
        problems.append("ICMP checksum wrong")
    if message[4:8] != owed[4:8]:
        problems.append("identifier and sequence %s, %s owed" % (message[4:8].hex(), owed[4:8].hex()))
    wrong = [i for i in range(8, len(owed)) if message[i] != owed[i]]
    if wrong:
        problems.append("%d data bytes differ, first at %d" % (len(wrong), wrong[0] - 8))
    return problems


def judge_echo(h, check, label, request, got):
    if not got:
        return h.value(check, label + ": no reply", None, 0)
    problems = [] if not got[0][1] else ["transmit error signalled"]
    problems += echo_problems(bytes.fromhex(got[0][2]), request)
    if len(got) > 1:
        problems.append("%d frames back" % len(got))
    return h.value(check, label + (": " + "; ".join(problems) if problems else ""), len(problems), 0)


def echo(h, check, size, sequence, label):
    request = echo_request(h, size, sequence)
    h.send_frame(request, 96.0, [echo_reply(request)])
    judge_echo(h, check, label, request, h.collect(60000, 1))


def counters(h, check, nominal):
    other = h.read(fr.REG_RX_OTHER, check=check, nominal=[nominal[0] or 0])
    errors = h.read(fr.REG_RX_ERRORS, check=check, nominal=[nominal[1] or 0])
    return (other[0] if other else None), (errors[0] if errors else None)


def grown(h, check, label, before, after, other, errors):
    for index, (name, step) in enumerate((("RX_OTHER", other), ("RX_ERRORS", errors))):
        if before[index] is not None and after[index] is not None:
            h.value(check, "%s %s" % (name, label), (after[index] - before[index]) & 0xFFFFFFFF, step)
        else:
            h.value(check, "%s %s" % (name, label), None, step)


def echoes(h):
    tag = "misc.echo"
    start = counters(h, tag + ".counters", (0, 4))

    echo(h, tag + ".reply", 64, 1, "echo of 64 bytes")
    echo(h, tag + ".reply", 41, 2, "echo of 41 bytes, odd for the checksum")
    echo(h, tag + ".longest", ICMP_MAX_BYTES, 3, "echo of ICMP_MAX_BYTES")
    now = counters(h, tag + ".counters", start)
    grown(h, tag + ".counters", "unchanged by answered echoes", start, now, 0, 0)

    h.raw(echo_request(h, ICMP_MAX_BYTES + 1, 4), check=tag + ".too_long", note="echo one byte too long")
    after = counters(h, tag + ".too_long", ((now[0] or 0) + 1, now[1]))
    grown(h, tag + ".too_long", "after an echo one byte too long", now, after, 1, 0)

    h.raw(echo_request(h, 64, 5, bad_checksum=True), check=tag + ".bad_checksum", note="echo with a bad checksum")
    now = counters(h, tag + ".bad_checksum", (after[0], (after[1] or 0) + 1))
    grown(h, tag + ".bad_checksum", "after an echo with a bad ICMP checksum", after, now, 0, 1)

    h.raw(echo_request(h, 40, 6, kind=TIMESTAMP_REQUEST), check=tag + ".other_type", note="timestamp request")
    after = counters(h, tag + ".other_type", ((now[0] or 0) + 1, now[1]))
    grown(h, tag + ".other_type", "after a timestamp request", now, after, 1, 0)

    # a long read ahead of the echo, which an echo answered out of turn would overtake
    check = tag + ".order"
    first = queued(h, fr.READ, fr.region(slot_of(0), 0x4000), count=256, reply=[0] * 256)
    request = echo_request(h, 100, 7)
    second = queued(h, fr.READ, fr.REG_ID, reply=[cases.ID_WORD])
    sent = [h.send_frame(first[0], 96.0, [fr.response_frame(first[1])]),
            h.send_frame(request, 96.0, [echo_reply(request)]),
            h.send_frame(second[0], 96.0, [fr.response_frame(second[1])])]
    got = h.collect(200000, 3)
    record_answer(h, check, "read of 256 words before the echo", first[0], sent[0], got[0:1], first[1],
                  data_checked=False)
    judge_echo(h, check, "echo between two requests", request, got[1:2])
    record_answer(h, check, "read of ID after the echo", second[0], sent[2], got[2:3], second[1],
                  mask=[cases.ID_MASK])


def case_link(h):
    h.connect("misc.connect")
    h.read(fr.REG_ID, check="misc.id", expect_data=[cases.ID_WORD], mask=[cases.ID_MASK])
    burst_over_cmd(h)
    arming(h)
    echoes(h)


# ADC OVERRANGE
def overrange(h, check, want, note=""):
    h.read(REG_ADC_OVERRANGE, check=check, expect_data=[want], note=note)


def loud_shot(h, tag):
    h.write(fr.REG_LOOP, LOOP_LOUD, check=tag + ".upload")
    arm(h, tag + ".arm")
    play(h, tone_path(), tag + ".shot", "now", state_check=tag + ".arm")


def host_corrections():
    """Corrections the host writes before the failing calibration, by slot."""
    found = []
    for slot in range(cases.SLOTS):
        words = {0x1000: (37 + 11 * slot) & 0x7FF, 0x1001: 0x12340567 + 0x01010101 * slot}
        if cases.VARIANT == "B":
            words.update({0x1008: (-21 - 5 * slot) & 0x7FF, 0x100C: 0x00400FC0 + 3 * slot})
        found.append(words)
    return found


def case_overrange(h):
    tag = "over"
    h.connect(tag + ".connect")
    upload(h, tone_path(), tag + ".upload")
    h.write(fr.REG_SHOTS, 1, check=tag + ".upload")
    h.write(fr.REG_CAL_COUNT, CAL_COUNT, check=tag + ".upload")
    overrange(h, tag + ".cleared", 0, "before any loud sample")

    # sticky bits, set by the shot and cleared one by one
    loud_shot(h, tag)
    overrange(h, tag + ".sticky", 3, "after a shot through the loud board")
    h.write(fr.REG_LOOP, LOOP_FRONT, check=tag + ".upload")
    h.wait(2000)
    overrange(h, tag + ".sticky", 3, "switches open again")
    arm(h, tag + ".arm")
    overrange(h, tag + ".any_state", 3, "armed")
    h.write(REG_ADC_OVERRANGE, 1, check=tag + ".any_state", note="a write of 1 to bit 0 while armed")
    overrange(h, tag + ".any_state", 2, "armed, after the write")
    h.request(fr.ABORT, check=tag + ".arm")
    h.write(REG_ADC_OVERRANGE, 0, check=tag + ".clear")
    overrange(h, tag + ".clear", 2, "after a write of 0")
    h.write(REG_ADC_OVERRANGE, 2, check=tag + ".clear")
    overrange(h, tag + ".clear", 0, "after a write of 1 to bit 1")

    loud_shot(h, tag)
    overrange(h, tag + ".sample_reset", 3, "after the second loud shot")
    h.write(fr.REG_CMD, 4, check=tag + ".sample_reset", expect=RESET)
    h.wait(20000)
    overrange(h, tag + ".sample_reset", 0, "after a sample-domain reset")

    # calibration through the loud board
    h.write(fr.REG_LOOP, LOOP_FRONT, check=tag + ".upload")
    words = host_corrections()
    for slot, registers in enumerate(words):
        for offset, word in sorted(registers.items()):
            h.write(fr.region(slot, offset), word, check=tag + ".upload")
    h.request(fr.CALIBRATE, check=tag + ".calibrate")
    state = wait_calibrated(h, tag + ".cal_failed", IDLE | CAL_FAILED | CAUSE_OVERRANGE)
    h.value(tag + ".cal_failed", "STATE idle, bit 11 set, cause 2, bit 8 clear", state,
            IDLE | CAL_FAILED | CAUSE_OVERRANGE, STATE_CAL_BITS)
    read_corrections(h, tag + ".cal_kept", expect=words)
    switches(h, tag + ".cal_switches", "after the failed calibration", LOOP_FRONT)
    overrange(h, tag + ".cal_failed", 3, "lane 0 on both ADCs in the first measurement")

    # A quarter of the default level keeps the next calibration out of
    # overrange, so it is still running when STATE is read after it.
    h.write(fr.REG_CAL_LEVEL, QUIET_LEVEL, check=tag + ".cal_restart")
    h.request(fr.CALIBRATE, check=tag + ".cal_restart")
    h.read(fr.REG_STATE, check=tag + ".cal_restart", expect_data=[CALIBRATING], mask=[STATE_CAL_BITS],
           note="bit 11 and the cause cleared by the next calibration")
    h.request(fr.ABORT, check=tag + ".cal_restart")
    h.poll(tag + ".cal_restart", "STATE idle after the abort", None, STATE_MASK, IDLE, tries=10, interval=1000.0)
    h.read(fr.REG_STATE, check=tag + ".cal_restart", expect_data=[IDLE], mask=[STATE_CAL_BITS],
           note="an aborted calibration leaves bit 11 clear")


def wait_calibrated(h, check, nominal, limit_ms=8.0):
    """Poll STATE every 20 us until the unit leaves calibrating."""
    deadline = h.now() + int(limit_ms * 1e6 * NS)
    state = None
    while h.now() < deadline:
        h.wait(20000.0)
        words = h.status(check=check, nominal=[nominal, 0, 0x2B, h.session, h.executed])
        state = words[0] if words else None
        if state is not None and state & STATE_MASK != CALIBRATING:
            break
    return state


def switches(h, check, label, want):
    reply = h.cmd("pins")
    h.value(check, label + ": loop_en and loop_sel", (int(reply[4]) << 1) | int(reply[3]), want)


# CALIBRATION VALID BIT
def calibrated(h, check):
    h.request(fr.CALIBRATE, check=check)
    state = wait_calibrated(h, check, IDLE | CAL_VALID)
    h.value(check, "STATE idle, bit 8 set, bit 11 clear", state, IDLE | CAL_VALID, STATE_CAL_BITS)


def valid_bit(h, check, label, want):
    words = h.status(check=check, nominal=[IDLE | want, 0, 0x2B, h.session, h.executed])
    h.value(check, label, words[0] if words else None, want, CAL_VALID)


def keeping_writes():
    """Writes answered OK that must leave STATE bit 8 alone, as (address, words, note)."""
    found = [(fr.REG_SHOTS, [1], "SHOTS"), (fr.REG_START_DELAY, [0], "START_DELAY"),
             (fr.REG_TRIG_CTRL, [0], "TRIG_CTRL"), (fr.REG_TRIG_HOLDOFF, [0], "TRIG_HOLDOFF"),
             (fr.REG_LOOP, [LOOP_FRONT], "LOOP"), (fr.REG_CAL_TONE_1, [0], "CAL_TONE_1"),
             (fr.REG_CAL_COUNT, [CAL_COUNT], "CAL_COUNT"), (fr.REG_CAL_SETTLE, [0], "CAL_SETTLE"),
             (REG_ADC_OVERRANGE, [3], "ADC_OVERRANGE"), (fr.PROGRAM_BASE, [0x80000000, 32], "program step 0"),
             (fr.region(0, 4 * 5), [0x10000000, 0x00004000, 0, 0], "table entry 5 of slot 0"),
             (fr.region(1, 0x4000), [0x40004000], "envelope word of slot 1"),
             (fr.region(2, 0x1002), [0x30000000], "CAL_FTW"), (fr.region(2, 0x1003), [16384], "CAL_AMP"),
             (fr.region(13, 1), [0], "CAL_MODE"),
             (fr.region(1, 0x1002), [0x30000000, 16384], "burst of CAL_FTW and CAL_AMP, just after NCO_OFFSET"),
             (fr.REG_CLK_CMD, [0], "CLK_CMD 0")]
    if cases.VARIANT == "B":
        found += [(fr.region(3, 0x1009), [16384 | 16384 << 16], "GAIN"), (fr.region(3, 0x100A), [0], "OFFSET"),
                  (fr.region(3, 0x100B), [0], "SKEW"),
                  (fr.region(0, 0x1009), [16384 | 16384 << 16, 0, 0], "burst of GAIN to SKEW, just before CAL_SKEW")]
    return found


def clearing_writes():
    """Host writes that must clear STATE bit 8, as (slot, first offset, offsets written back, note)."""
    if cases.VARIANT == "A":
        return [(3, 0x1000, [0x1000], "DELAY"), (6, 0x1001, [0x1001], "NCO_OFFSET"),
                (1, 0x1000, [0x1000, 0x1001], "burst of DELAY and NCO_OFFSET")]
    return [(1, 0x1000, [0x1000], "DELAY_I"), (2, 0x1001, [0x1001], "NCO_OFFSET"), (0, 0x100C, [0x100C], "CAL_SKEW"),
            (3, 0x1008, [0x1008, 0x1009], "burst of DELAY_Q and GAIN")]


def case_valid(h):
    tag = "valid"
    h.connect(tag + ".connect")
    h.write(fr.REG_LOOP, LOOP_FRONT, check=tag + ".settings")
    h.write(fr.REG_CAL_COUNT, CAL_COUNT, check=tag + ".settings")
    valid_bit(h, tag + ".settings", "bit 8 clear before any calibration", 0)

    calibrated(h, tag + ".set")
    for address, words, note in keeping_writes():
        if len(words) > 1:
            h.request(fr.BURST, address, words, check=tag + ".kept", note=note)
        else:
            h.write(address, words[0], check=tag + ".kept", note=note)
        valid_bit(h, tag + ".kept", "bit 8 still set after %s" % note, CAL_VALID)

    arm(h, tag + ".refused")
    h.write(fr.region(2, 0x1000), 0, check=tag + ".refused", expect=BUSY, note="DELAY while armed")
    h.request(fr.ABORT, check=tag + ".refused")
    valid_bit(h, tag + ".refused", "bit 8 still set after a DELAY write refused BUSY", CAL_VALID)

    for number, (slot, first, offsets, note) in enumerate(clearing_writes()):
        if number:
            calibrated(h, tag + ".set")
        words = []
        for offset in offsets:
            got = h.read(fr.region(slot, offset), check=tag + ".cleared", nominal=[0])
            words.append(got[0] if got else 0)
        if len(words) > 1:
            h.request(fr.BURST, fr.region(slot, first), words, check=tag + ".cleared", note=note)
        else:
            h.write(fr.region(slot, first), words[0], check=tag + ".cleared", note=note)
        valid_bit(h, tag + ".cleared", "bit 8 cleared by %s of slot %d" % (note, slot), 0)


# CALIBRATE AND LOOP IN THE GUARD
# A foreign frame carries the trigger and the request follows it back to
# back, so the request can reach the unit at any moment of the shot. The
# trigger offset is bisected until the request is answered OK on one side and
# BUSY on the other. A LOOP write turns at the end of the shot and calibrate
# at the end of the guard, 79 cycles later.
GUARD_CYCLES = 79
SHOT_START_NS = 48.0            # capture instant to shot cycle 0 at the sequencer
CAPTURE_NS = 4.0                # an asynchronous trigger to its capture instant, at most
PIN_ALLOWANCE_NS = 64.0         # switch register to the pins, assumed
FILLER_BYTES = 1000
OFFSETS_NS = (3500.0, 8280.0)
RESOLUTION_NS = 8.0
IN_GUARD_NS = 400.0             # OK answers this close to the turn were executed in the guard
MODEL_NS = 400.0                # frame end to execution, for the oracle alone
BOUNDARY_TOLERANCE_NS = 40.0


def guard_times(trigger):
    """Earliest and latest guard end and the nominal last sample at the pins, from the trigger edge."""
    early = trigger + int((SHOT_START_NS + (TONE_SAMPLES - 1 + GUARD_CYCLES) * SAMPLE_NS) * NS)
    late = trigger + int((CAPTURE_NS + SHOT_START_NS + (TONE_SAMPLES + GUARD_CYCLES) * SAMPLE_NS) * NS)
    last = trigger + int((model_bridge.latency_figure_ns() + (TONE_SAMPLES - 1) * SAMPLE_NS) * NS)
    return early, late, last


def expect_switches(h, at_fs, word):
    """Tell the oracle where the switches stand from at_fs on."""
    if isinstance(h.backend, MiscOracle):
        h.backend.switches.append((at_fs, word))


def watch(h, until_fs, taken):
    """Poll the switch pins every 4 ns until taken(word) or until_fs. Returns the last instant
    with the old setting and the first with the new one, or None for that."""
    last_old = None
    while True:
        reply = h.cmd("pins")
        at, word = int(reply[1]), (int(reply[4]) << 1) | int(reply[3])
        if taken(word):
            return last_old, at
        last_old = at
        if at >= until_fs:
            return last_old, None
        h.cmd("wait 4")


def guard_attempt(h, opcode, offset, attempts):
    tag = "guard." + ("write" if opcode == fr.WRITE else "calibrate")
    h.write(fr.REG_LOOP, LOOP_FRONT, check="guard.arm")
    expect_switches(h, h.now(), LOOP_FRONT)
    arm(h, "guard.arm")
    h.cmd("log 1")
    h.wait(200)
    filler = fr.udp_frame(bytes(FILLER_BYTES), dst_mac=OTHER_MAC, ident=h.next_ident())
    reply = h.frame_cmd("sendtrig %g %g 96 %s" % (offset, cases.START_NS, filler.hex()), [])
    trigger = int(reply[3])
    early, late, last = guard_times(trigger)

    address = fr.REG_LOOP if opcode == fr.WRITE else 0
    data = [LOOP_BACK] if opcode == fr.WRITE else []
    payload = fr.request(h.session, h.expected, opcode, address, len(data), data)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    outcomes = [fr.response(h.session, h.expected, opcode, status, address) for status in (OK, BUSY)]
    executes = h.now() + int((96.0 + len(raw) * 8.0 + MODEL_NS) * NS)
    turn = trigger + int((CAPTURE_NS / 2 + SHOT_START_NS + TONE_SAMPLES * SAMPLE_NS) * NS)
    if opcode == fr.CALIBRATE:
        turn += GUARD_CYCLES * int(SAMPLE_NS * NS)
    predicted = OK if executes >= turn else BUSY
    if predicted == OK:
        guard_end = trigger + int((CAPTURE_NS / 2 + SHOT_START_NS + (TONE_SAMPLES + GUARD_CYCLES - 1) * SAMPLE_NS) * NS)
        expect_switches(h, max(guard_end, executes), LOOP_BACK if opcode == fr.WRITE else 1)
    sent = h.send_frame(raw, 96.0, [fr.response_frame(outcomes[predicted != OK])])

    if opcode == fr.WRITE:
        seen = watch(h, max(late, sent[1]) + 3000 * NS, lambda word: word == LOOP_BACK)
    else:
        seen = watch(h, max(late, sent[1]) + 3000 * NS, lambda word: word & 1)
    got = h.collect(60000, 1)
    h.record(kind="request", check=tag, note="trigger %.0f ns into the frame ahead" % offset, frame=raw.hex(),
             t_start=sent[0], t_end=sent[1], responses=got, expect_any=[o.hex() for o in outcomes])
    status = cases.parse_status(got)
    h.stored = None
    h.expected = (h.expected + 1) & 0xFFFF
    if status == OK:
        h.executed = (h.executed + 1) & 0xFFFF
    taken = status == OK

    h.wait_until(trigger + int((model_bridge.latency_figure_ns() + TONE_SAMPLES * SAMPLE_NS + 3000) * NS))
    h.cmd("log 0")
    if opcode == fr.CALIBRATE and taken:
        h.request(fr.ABORT, check=tag)
        h.poll(tag, "STATE idle after the abort", None, STATE_MASK, IDLE, tries=10, interval=1000.0)
        expect_switches(h, h.now(), LOOP_FRONT)
        h.expect_shot(tone_path(), trigger, None, "guard.shot", end_fs=seen[1])
    else:
        words = h.status(check=tag, nominal=[IDLE, 1, 0x2B, h.session, h.executed])
        if words:
            h.value(tag, "STATE idle after the shot", words[0], IDLE, STATE_MASK)
            h.value(tag, "SHOTS_DONE after the shot", words[1], 1)
        h.expect_shot(tone_path(), trigger, (words[0] >> 9) & 1 if words else None, "guard.shot")

    if not taken:
        moved = "" if seen[1] is None else ", moved %.1f ns after the trigger" % ((seen[1] - trigger) / NS)
        h.value(tag + ".kept", "switches kept after %s answered %s%s" % (
            "LOOP" if opcode == fr.WRITE else "calibrate", fr.STATUS_NAMES[status] if status is not None else "nothing",
            moved), int(seen[1] is not None), 0)
        if opcode == fr.WRITE:
            h.read(fr.REG_LOOP, check=tag + ".kept", expect_data=[LOOP_FRONT], note="LOOP after the refused write")
    elif seen[1] is None:
        h.fail(tag + ".held", "answered OK and the switches never moved")
    else:
        window = (1000.0 if opcode == fr.WRITE else 200.0) * NS
        h.zero(tag + ".held", seen[0], seen[0] + int(window), "no code of the shot once the switches move")
        if opcode == fr.WRITE:
            h.read(fr.REG_LOOP, check=tag + ".held", expect_data=[LOOP_BACK], note="LOOP after the write")
        else:
            h.range(tag + ".after_guard", "switches taken %.1f ns after the trigger, guard ends %.1f ns at the "
                    "earliest" % ((seen[1] - trigger) / NS, (early - trigger) / NS), seen[1] - early, 0, 10 ** 12)
    attempts.append({"opcode": opcode, "offset": offset, "taken": taken, "trigger": trigger,
                     "switched": seen[1], "late": late, "last": last})
    return taken


def case_guard(h):
    tag = "guard"
    h.connect(tag + ".connect")
    upload(h, tone_path(), tag + ".upload")
    h.write(fr.REG_SHOTS, 1, check=tag + ".upload")
    attempts = []
    turns = {}
    for opcode in (fr.WRITE, fr.CALIBRATE):
        bracket = bisect_release(h, lambda offset: guard_attempt(h, opcode, offset, attempts), OFFSETS_NS[0],
                                 OFFSETS_NS[1], RESOLUTION_NS)
        name = "write" if opcode == fr.WRITE else "calibrate"
        if bracket is None:
            h.fail(tag + ".boundaries", "%s never met the end of the shot between %.0f and %.0f ns" %
                   ((name,) + OFFSETS_NS))
            continue
        turns[opcode] = bracket
        h.record(kind="note", check=tag + ".boundaries", text="%s answered OK with the trigger %.0f ns into the "
                 "frame ahead, BUSY at %.0f ns" % ((name,) + bracket))

    # LOOP written in the guard takes the switches when it ends
    if fr.WRITE in turns:
        inside = [a for a in attempts if a["opcode"] == fr.WRITE and a["taken"] and a["switched"] is not None and
                  a["offset"] >= turns[fr.WRITE][0] - IN_GUARD_NS]
        for attempt in inside:
            h.range(tag + ".write.timing", "switches taken %.1f ns after the trigger with the write %.0f ns into the "
                    "frame ahead, last sample at %.1f ns, guard end no later than %.1f ns" % (
                        (attempt["switched"] - attempt["trigger"]) / NS, attempt["offset"],
                        (attempt["last"] - attempt["trigger"]) / NS, (attempt["late"] - attempt["trigger"]) / NS),
                    attempt["switched"], attempt["last"], attempt["late"] + int(PIN_ALLOWANCE_NS * NS))
    if len(turns) == 2:
        write_turn = sum(turns[fr.WRITE]) / 2
        calibrate_turn = sum(turns[fr.CALIBRATE]) / 2
        owed = GUARD_CYCLES * SAMPLE_NS + 2 * 8.0
        h.range(tag + ".boundaries", "calibrate turns %.1f ns before the LOOP write, %.1f ns owed" % (
            write_turn - calibrate_turn, owed), round(write_turn - calibrate_turn),
            owed - BOUNDARY_TOLERANCE_NS, owed + BOUNDARY_TOLERANCE_NS)


# ORACLE
class MiscOracle(OracleBackend):
    """The self-test oracle, with the switch pins where the host expects them and the status
    words exactly as the host predicts them."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.switches = []

    def _with_half(self, reply_hex, unit):
        return reply_hex

    def command(self, line):
        if line.split()[0] == "pins":
            word = self.loop
            for at, value in self.switches:
                if at <= self.now:
                    word = value
            return ["ok", str(self.now), "7", str(word & 1), str(word >> 1), "1", "0", "0"]
        return super().command(line)


# RUNS
RUNS = {
    "misc_link": {"case": case_link, "lock_phase": 0, "oracle": MiscOracle},
    "misc_guard": {"case": case_guard, "lock_phase": 1, "oracle": MiscOracle},
    "misc_overrange": {"case": case_overrange, "lock_phase": 0, "oracle": MiscOracle,
                       "board": {"seed": 7, "index": 2, "gain": 2.5}},
    "misc_valid": {"case": case_valid, "lock_phase": 1, "oracle": MiscOracle, "board": {"seed": 7, "index": 3}},
}
LONG_RUNS = {}


def checks():
    link = ["misc.connect", "misc.id", "misc.burst_cmd.format", "misc.burst_cmd.untouched",
            "misc.burst_cmd.neighbours", "misc.arming"] + \
        ["misc.echo.%s" % part for part in ("reply", "longest", "too_long", "bad_checksum", "other_type", "order",
                                           "counters")]
    guard = ["guard.connect", "guard.upload", "guard.arm", "guard.write", "guard.write.kept", "guard.write.held",
             "guard.write.timing", "guard.calibrate", "guard.calibrate.kept", "guard.calibrate.held",
             "guard.calibrate.after_guard", "guard.boundaries"] + \
        ["guard.shot.%s" % part for part in ("samples", "markers", "lanes_equal", "half_reported")]
    over = ["over.connect", "over.upload", "over.cleared", "over.arm", "over.sticky", "over.any_state", "over.clear",
            "over.sample_reset", "over.calibrate", "over.cal_failed", "over.cal_kept", "over.cal_switches",
            "over.cal_restart"] + ["over.shot.%s" % part for part in ("samples", "markers", "lanes_equal",
                                                                      "half_reported")]
    valid = ["valid.connect", "valid.settings", "valid.set", "valid.kept", "valid.refused", "valid.cleared"]
    found = {"misc_link": link, "misc_guard": guard, "misc_overrange": over, "misc_valid": valid}
    return {name: names + ["drift.clocks", "host.executed"] for name, names in found.items()}


# SCENARIO FILES AND THE ECHO JUDGE ALONE
def judge_selftest():
    """The echo judge on a good reply and on replies with one planted fault each."""
    class Quiet:
        def next_ident(self):
            return 0x77
    request = echo_request(Quiet(), 41, 9)
    good = echo_reply(request)

    def rebuilt(change):
        raw = bytearray(good)
        change(raw)
        body = bytes(raw[8:-4])
        return bytes(raw[:8]) + body + fr.fcs(body)
    planted = {
        "ICMP checksum": rebuilt(lambda raw: raw.__setitem__(8 + 34 + 3, raw[8 + 34 + 3] ^ 1)),
        "data byte": rebuilt(lambda raw: raw.__setitem__(8 + 34 + 20, raw[8 + 34 + 20] ^ 0x10)),
        "type": rebuilt(lambda raw: raw.__setitem__(8 + 34, ECHO_REQUEST)),
        "IPv4 checksum": rebuilt(lambda raw: raw.__setitem__(8 + 14 + 11, raw[8 + 14 + 11] ^ 4)),
        "FCS": good[:-1] + bytes([good[-1] ^ 1]),
        "destination MAC": rebuilt(lambda raw: raw.__setitem__(8, raw[8] ^ 2)),
        "short frame": rebuilt(lambda raw: raw.__delitem__(slice(len(raw) - 6, len(raw) - 4))),
    }
    failed = 0
    problems = echo_problems(good, request)
    print("%s echo judge: good reply %s" % ("FAIL" if problems else "PASS", "; ".join(problems) or "accepted"))
    failed += bool(problems)
    for name, raw in planted.items():
        problems = echo_problems(raw, request)
        print("%s echo judge: planted %s caught (%s)" % ("PASS" if problems else "FAIL", name,
                                                         "; ".join(problems) or "nothing found"))
        failed += not problems
    return failed


def main():
    parser = argparse.ArgumentParser(description="Write the tone scenarios of the misc runs, or test the echo judge.")
    parser.add_argument("--check", action="store_true", help="fail if a scenario file differs from the generator")
    parser.add_argument("--judge", action="store_true", help="run the echo judge on planted replies")
    args = parser.parse_args()
    if args.judge:
        return 1 if judge_selftest() else 0
    return model_bridge.write_cases(scenario_files(), args.check)


if __name__ == "__main__":
    sys.exit(main())
