import json
import random

import frames as fr
import model_bridge
from frames import OK, BUSY, ADDR, FORMAT, SESSION, RESET, FALLBACK
from host import SAMPLE_NS, NS

OTHER_PORT = 0x4158

# Reference edge to trigger edge for the reference-coherent trigger. Sample
# clock edges fall on every 4 ns of the reference grid in either lock phase,
# so 2 ns keeps the trigger clear of both.
COHERENT_NS = 2.0

STATE_MASK = 0x7
IDLE, ARMED, PLAYING, CALIBRATING, FALLBACK_STATE, ARMING = range(6)
IMAGE_VERSION = 0x32            # ID 15:8
ID_MASK = 0xFFFFFF0F

# With feedback enabled a start must still be high 14 cycles after its edge,
# so every start pulse of the testbench is 16 cycles long, as the master's.
START_NS = 128.0


# VARIANT
# The same cases run on either variant. Scenario names end in the variant
# letter, and a slot number of a lane in variant A names slot n mod 4 in B.
def configure(variant):
    global VARIANT, PLAY, LONG, HOLD, TONES, ID_WORD, SLOTS
    VARIANT = variant
    PLAY = "tests/cases/top_play_%s.json" % variant.lower()
    LONG = "tests/cases/top_long_%s.json" % variant.lower()
    HOLD = "tests/cases/top_hold_%s.json" % variant.lower()      # the lanes of LONG, playing for 1.2 ms
    TONES = "tests/cases/top_tones_%s.json" % variant.lower()
    ID_WORD = 0x41570000 | IMAGE_VERSION << 8 | int(variant, 16)
    SLOTS = 8 if variant == "A" else 4


def slot_of(lane_slot):
    return lane_slot % SLOTS


configure("A")


# UPLOAD
def lane_words(lane):
    """Table and envelope words of a lane (variant A) or pair (variant B), by index and block."""
    table = {}
    for index, (ftw, phase, amp, block) in lane["table"].items():
        table[int(index)] = [ftw & 0xFFFFFFFF, ((phase & 0xFFFF) << 16) | (amp & 0xFFFF), block & 0xFF, 0]
    envelope = {}
    for block, samples in lane["envelope"].items():
        if isinstance(samples[0], list):
            words = [(i & 0xFFFF) | ((q & 0xFFFF) << 16) for i, q in samples]
        else:
            words = [(samples[i] & 0xFFFF) | ((samples[i + 1] & 0xFFFF) << 16) for i in range(0, 32, 2)]
        envelope[int(block)] = words
    return table, envelope


def envelope_address(channel, block):
    """Envelope words of a block: 16 in variant A, 32 (I and Q) in variant B."""
    return 0x4000 + (32 if "gain" in channel else 16) * block


def pair16(values):
    return (values[0] & 0xFFFF) | ((values[1] & 0xFFFF) << 16)


def correction_words(channel):
    """Correction and setting registers of a lane or pair as (offset, word)."""
    if "gain" not in channel:
        return [(0x1000, channel["delay"] & 0x7FF), (0x1001, pair16(channel["nco"]))]
    return [(0x1000, channel["delay"][0] & 0x7FF), (0x1001, pair16(channel["nco"])),
            (0x1008, channel["delay"][1] & 0x7FF), (0x1009, pair16(channel["gain"])),
            (0x100A, pair16(channel["offset"])), (0x100B, channel["skew"] & 0xFFFF),
            (0x100C, pair16(channel["cal_skew"]))]


# A sample-domain reset clears DELAY and NCO_OFFSET (DELAY_I and DELAY_Q in
# variant B). The pair settings after them are not read back cleared.
CLEARED = {0x1000, 0x1001, 0x1008}


def program_words(program):
    words = []
    for step in program:
        target = step.get("target", 0) & 0x3FF
        words.append((step["index"] & 0x1FF) | ((target & 0x7F) << 9) | ((step["markers"] & 0xFF) << 16) |
                     ((target >> 7) << 24) | (int(step.get("branch", False)) << 30) | (int(step["last"]) << 31))
        words.append(step["duration"] & 0xFFFFFFFF)
    return words


def runs(table):
    """Consecutive table indices grouped into bursts."""
    indices = sorted(table)
    groups, current = [], []
    for index in indices:
        if current and index != current[-1] + 1:
            groups.append(current)
            current = []
        current.append(index)
    if current:
        groups.append(current)
    return groups


def upload(h, scenario_path, check, expect=OK):
    scenario = model_bridge.load(scenario_path)
    for slot, lane in enumerate(model_bridge.channels(scenario)):
        table, envelope = lane_words(lane)
        for group in runs(table):
            words = [w for index in group for w in table[index]]
            h.burst(fr.region(slot, 4 * group[0]), words, check=check, expect=expect)
        for group in runs(envelope):
            words = [w for block in group for w in envelope[block]]
            h.burst(fr.region(slot, envelope_address(lane, group[0])), words, check=check, expect=expect)
        for offset, word in correction_words(lane):
            h.write(fr.region(slot, offset), word, check=check, expect=expect)
    h.burst(fr.PROGRAM_BASE, program_words(scenario["program"]), check=check, expect=expect)


def write_program(h, scenario_path, check):
    h.burst(fr.PROGRAM_BASE, program_words(model_bridge.load(scenario_path)["program"]), check=check)


def write_corrections(h, scenario_path, check):
    for slot, lane in enumerate(model_bridge.channels(scenario_path)):
        for offset, word in correction_words(lane):
            h.write(fr.region(slot, offset), word, check=check)


def read_corrections(h, check, expect=None, nominal=None):
    """Correction registers of every lane or pair by slot, as {offset: word}. Those in expect are
    checked, and nominal gives the oracle its answers for the others."""
    found = []
    for slot in range(SLOTS):
        words = {}
        offsets = [0x1000, 0x1001] if VARIANT == "A" else [0x1000, 0x1001, 0x1008, 0x1009, 0x100A, 0x100B, 0x100C]
        for offset in offsets:
            want = expect[slot].get(offset) if expect else None
            guess = want if want is not None else (nominal[slot].get(offset, 0) if nominal else 0)
            got = h.read(fr.region(slot, offset), check=check, expect_data=None if want is None else [want],
                         nominal=[guess])
            words[offset] = got[0] if got else 0
        found.append(words)
    return found


def readback(h, scenario_path, check, slots=None, corrections=True, program=True):
    """Read back memories and program, and the correction registers: the scenario's values, zero
    for those a sample-domain reset clears (corrections False), or those given by slot."""
    scenario = model_bridge.load(scenario_path)
    for slot in range(SLOTS) if slots is None else slots:
        lane = model_bridge.channels(scenario)[slot]
        table, envelope = lane_words(lane)
        for group in runs(table):
            words = [w for index in group for w in table[index]]
            h.read(fr.region(slot, 4 * group[0]), len(words), check=check, expect_data=words)
        for group in runs(envelope):
            words = [w for block in group for w in envelope[block]]
            for start in range(0, len(words), 256):
                h.read(fr.region(slot, envelope_address(lane, group[0]) + start), len(words[start:start + 256]),
                       check=check, expect_data=words[start:start + 256])
        if corrections is True:
            expected = correction_words(lane)
        elif corrections is False:
            expected = [(offset, 0) for offset, _ in correction_words(lane) if offset in CLEARED]
        elif corrections is None:
            expected = []
        else:
            expected = sorted(corrections[slot].items())
        for offset, word in expected:
            h.read(fr.region(slot, offset), check=check, expect_data=[word])
    words = program_words(scenario["program"]) if program else []
    for start in range(0, len(words), 256):
        chunk = words[start:start + 256]
        h.read(fr.PROGRAM_BASE + start, len(chunk), check=check, expect_data=chunk)


def shot_length_ns(scenario_path):
    """Trigger to the last code of the shot at the pins: the latency, the samples, and 32 samples
    of delay-line tail."""
    scenario = model_bridge.load(scenario_path)
    samples = sum(max(step["duration"], 32) for step in scenario["program"])
    return model_bridge.latency_figure_ns() + (samples + 32) * SAMPLE_NS


# SHOTS
def arm(h, check, poll_check=None):
    h.request(fr.ARM, check=check)
    return h.poll(poll_check or check, "STATE armed", None, STATE_MASK, ARMED, nominal=[ARMED, 0, 0x2B, h.session, h.executed])


def play(h, scenario_path, check, mode="coherent", offset=COHERENT_NS, state_check=None, shots_done=1, parity=-1):
    """Trigger an armed unit, log the pins through the shot and read back the half it took."""
    h.cmd("log 1")
    h.wait(200)
    if mode == "coherent":
        at = h.trigger("coherent", offset, START_NS, parity)
    elif mode == "armed":
        at = h.trigger("armed", 100000, START_NS)
    else:
        at = h.trigger("now", 0, START_NS)
    if at is None:
        h.fail(check + ".samples", "trigger not fired")
        h.cmd("log 0")
        return None
    h.wait(shot_length_ns(scenario_path) + 3000)
    h.cmd("log 0")
    words = h.status(check=state_check or check, nominal=[IDLE, shots_done, 0x2B, h.session, h.executed])
    late = (words[0] >> 9) & 1 if words else None
    if words:
        h.value(state_check or check, "STATE idle after the shot", words[0], IDLE, STATE_MASK)
        h.value(state_check or check, "SHOTS_DONE", words[1], shots_done)
    event = h.expect_shot(scenario_path, at, late, check)
    if mode == "coherent":
        event["coherent_offset_ns"] = offset
    h.last_shot = event
    return at


# CASE 1 AND 6: PLAY EVERY LANE
def case_play(h):
    h.connect("play.connect")
    h.read(fr.REG_ID, check="play.id", expect_data=[ID_WORD], mask=[ID_MASK])
    upload(h, PLAY, "play.upload")
    readback(h, PLAY, "play.readback")
    h.write(fr.REG_SHOTS, 1, check="play.upload")

    # A reference period is 12.5 samples, so triggers after even and odd
    # reference edges fall in opposite halves of the sample period.
    arm(h, "play.arm")
    play(h, PLAY, "play.coherent_even", "coherent", COHERENT_NS, state_check="play.arm", parity=0)
    arm(h, "play.arm")
    play(h, PLAY, "play.coherent_odd", "coherent", COHERENT_NS, state_check="play.arm", parity=1)

    # an asynchronous trigger
    arm(h, "play.arm")
    h.wait(random.Random(7).uniform(100, 900))
    play(h, PLAY, "play.async", "now", state_check="play.arm")


# CASE 2: HOST LINK
def case_link(h):
    h.connect("link.connect")
    rng = random.Random(11)

    # counters before the bad frames
    before = h.read(fr.REG_RX_ERRORS, check="link.rx_errors", nominal=[0])

    good = fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1)
    whole = fr.udp_frame(good, ident=h.next_ident())
    for cut in (20, 45, 60):
        h.raw(whole[:cut], check="link.runt", note="frame cut to %d bytes" % cut)
    h.raw(fr.udp_frame(good, bad_fcs=True), check="link.fcs")
    h.raw(fr.udp_frame(good, bad_ip_checksum=True), check="link.ip_checksum")
    h.raw(fr.udp_frame(good, with_udp_checksum=True, bad_udp_checksum=True), check="link.udp_checksum")
    h.raw(fr.udp_frame(good, ip_options=bytes([1, 1, 1, 0])), check="link.ip_header")
    h.raw(fr.udp_frame(good, fragment=True), check="link.ip_header")
    h.raw(fr.udp_frame(good[:12]), check="link.short_payload")
    after = h.read(fr.REG_RX_ERRORS, check="link.rx_errors", nominal=[9])
    if before is not None and after is not None:
        # A runt fails its FCS, but a MAC may also drop it before counting, so
        # the three runts may or may not be counted.
        h.range("link.rx_errors", "RX_ERRORS increase over six bad frames and three runts",
                (after[0] - before[0]) & 0xFFFFFFFF, 6, 9)

    # frames for someone else
    h.raw(fr.udp_frame(good, dst_mac=bytes.fromhex("020000000b02")), check="link.foreign")
    h.raw(fr.udp_frame(good, dst_ip=bytes([192, 0, 2, 99])), check="link.foreign")
    h.raw(fr.udp_frame(good, dst_port=OTHER_PORT), check="link.foreign")
    h.raw(fr.ethernet(fr.UNIT_MAC, fr.HOST_MAC, 0x88B5, bytes(46)), check="link.foreign")
    h.raw(fr.arp_request(target_ip=bytes([192, 0, 2, 99])), check="link.arp")

    # none of them moved the sequence
    h.read(fr.REG_ID, check="link.no_advance", expect_data=[ID_WORD], mask=[0xFFFF000F])

    # checksummed datagram is accepted
    h.request(fr.READ, fr.REG_ID, count=1, check="link.udp_checksum", expect_data=[ID_WORD],
              mask=[0xFFFF000F], frame_options={"with_udp_checksum": True})

    # ARP
    h.raw(fr.arp_request(), check="link.arp", expect_frames=[fr.arp_reply_expected()])

    # gaps between frames, from the minimum to long stalls
    for gap in (96, 96, 200, 1000, 20000, 96, 50000, 96):
        h.request(fr.STATUS, check="link.stalls", gap=gap, nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    h.raw(fr.arp_request(), check="link.stalls", expect_frames=[fr.arp_reply_expected()])

    # malformed requests
    seq = h.expected
    h.request(fr.WRITE, fr.REG_SHOTS, [1], check="link.format", expect=FORMAT, trim=4, note="write without its word")
    h.request(fr.READ, fr.REG_ID, count=1, check="link.format", expect=FORMAT, trim=-4, note="read with a data word")
    h.request(fr.READ, fr.REG_ID, count=0, check="link.format", expect=FORMAT, note="read of zero words")
    h.request(fr.READ, fr.REG_ID, count=257, check="link.format", expect=FORMAT, note="read of 257 words")
    h.request(fr.BURST, fr.PROGRAM_BASE, [0] * 4, count=257, check="link.format", expect=FORMAT,
              note="burst count against length")
    h.request(0x55, 0, count=0, check="link.format", expect=FORMAT, note="unknown opcode")
    h.request(fr.STATUS, check="link.format", expect=FORMAT, flags=1, note="flags set")
    h.request(fr.STATUS, check="link.format", expect=FORMAT, reserved=1, note="reserved set")
    h.request(fr.ARM, count=1, check="link.format", expect=FORMAT, note="arm with a count")
    h.value("link.format", "host sequence unchanged by FORMAT", h.expected, seq)
    h.request(fr.READ, fr.REG_ID, count=1, check="link.format", expect_data=[ID_WORD], mask=[0xFFFF000F],
              note="sequence did not advance")

    # session and sequence refusals
    h.request(fr.STATUS, session=h.session + 5, check="link.session", expect=SESSION)
    h.request(fr.STATUS, sequence=(h.expected + 5) & 0xFFFF, check="link.sequence", expect=fr.SEQ)
    h.request(fr.STATUS, sequence=(h.expected - 2) & 0xFFFF, check="link.sequence", expect=fr.SEQ)

    # a duplicate gets the stored response: a read of RX_FRAMES would differ if executed again
    first = h.read(fr.REG_RX_FRAMES, check="link.duplicate", nominal=[20])
    h.request(fr.READ, fr.REG_RX_FRAMES, count=1, sequence=(h.expected - 1) & 0xFFFF, check="link.duplicate")
    h.request(fr.READ, fr.REG_RX_FRAMES, count=1, sequence=(h.expected - 1) & 0xFFFF, check="link.duplicate")
    fresh = h.read(fr.REG_RX_FRAMES, check="link.duplicate", nominal=[23])
    if first is not None and fresh is not None:
        h.value("link.duplicate", "RX_FRAMES counted the duplicates", (fresh[0] - first[0]) & 0xFFFFFFFF, 3)

    # a duplicated arm is not armed twice: a second execution would answer BUSY
    h.burst(fr.PROGRAM_BASE, [0x80000000, 64], check="link.duplicate")
    h.request(fr.ARM, check="link.duplicate")
    h.request(fr.ARM, sequence=(h.expected - 1) & 0xFFFF, check="link.duplicate")
    h.poll("link.duplicate", "STATE armed", None, STATE_MASK, ARMED)
    h.request(fr.ABORT, check="link.duplicate")
    h.request(fr.ABORT, sequence=(h.expected - 1) & 0xFFFF, check="link.duplicate")
    h.poll("link.duplicate", "STATE idle", None, STATE_MASK, IDLE)

    # status opcode and addressing
    words = h.status(check="link.status", nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    if words:
        h.value("link.status", "status word 3 is SESSION", words[3], h.session, 0xFFFF)
        h.value("link.status", "CLK_STATUS edges, lock, no fallback, crystal lock", words[2], 0x23, 0x27)
    h.read(fr.REG_SESSION, check="link.status", expect_data=[h.session], mask=[0xFFFF])
    h.write(fr.REG_ID, 0, check="link.address", expect=ADDR)
    h.write(fr.REG_STATE, 0, check="link.address", expect=ADDR)
    h.read(0x00400, check="link.address", expect=ADDR)
    h.read(fr.region(9, 0), check="link.address", expect_data=[0])
    h.read(fr.region(0, 0x2000), check="link.address", expect_data=[0])
    h.burst(fr.region(0, 40), [0x11111111, 0x22222222, 0x33333333, 0x44444444], check="link.address")
    h.read(fr.region(0, 40), 4, check="link.address", expect_data=[0x11111111, 0x22222222, 0x33333333, 0],
           mask=[0xFFFFFFFF, 0xFFFFFFFF, 0xFF, 0xFFFFFFFF])
    h.read(fr.region(13, 0), check="link.address", expect_data=[ID_WORD & 0xF], mask=[0xF])

    # largest bursts back to back, every word read back
    for block in range(4):
        words = [rng.randrange(0, 2**32) for _ in range(256)]
        h.burst(fr.region(block, 0x4000 + 256 * block), words, check="link.max_burst", gap=96)
        h.read(fr.region(block, 0x4000 + 256 * block), 256, check="link.max_burst", expect_data=words, gap=96)



# CASE 3: SEQUENCER RULES
def busy_attempts(h, check):
    h.write(fr.region(0, 0), 0x12345678, check=check, expect=BUSY)
    h.burst(fr.region(3, 0x4000), [0x7FFF7FFF] * 16, check=check, expect=BUSY)
    h.write(fr.region(slot_of(5), 0x1000), 0x10, check=check, expect=BUSY)
    h.write(fr.PROGRAM_BASE, 0x80000000, check=check, expect=BUSY)
    h.write(fr.REG_SHOTS, 9, check=check, expect=BUSY)
    h.write(fr.REG_START_DELAY, 9, check=check, expect=BUSY)
    h.write(fr.REG_TRIG_CTRL, 0x0100, check=check, expect=BUSY)
    h.request(fr.CALIBRATE, check=check, expect=BUSY)
    h.request(fr.ARM, check=check, expect=BUSY)


def case_seq(h):
    h.connect("seq.connect")
    upload(h, LONG, "seq.upload")
    write_program(h, HOLD, "seq.upload")
    h.write(fr.REG_SHOTS, 1, check="seq.upload")

    # refused while armed, nothing changed
    arm(h, "seq.arm")
    busy_attempts(h, "seq.busy_armed")
    readback(h, HOLD, "seq.unchanged", slots=[slot_of(0), slot_of(3), slot_of(5)])
    h.read(fr.REG_SHOTS, check="seq.unchanged", expect_data=[1])

    # refused while playing, then an abort in mid-shot
    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(2000)
    h.poll("seq.busy_playing", "STATE playing", None, STATE_MASK, PLAYING, tries=1)
    busy_attempts(h, "seq.busy_playing")
    h.poll("seq.busy_playing", "STATE still playing", None, STATE_MASK, PLAYING, tries=1)
    abort_start = h.now()
    actual = h.request(fr.ABORT, check="seq.abort")
    abort_done = h.now()
    h.wait(2000)
    h.cmd("log 0")
    h.poll("seq.abort", "STATE idle after abort", None, STATE_MASK, IDLE, tries=5)
    h.expect_shot(HOLD, at, None, "seq.abort", stop_fs=abort_start)
    h.zero("seq.abort", abort_done + 200 * NS, abort_done + 2000 * NS, "outputs at zero after the abort")
    readback(h, HOLD, "seq.unchanged", slots=[1])
    write_program(h, LONG, "seq.upload")

    # a trigger before arm completes is ignored
    h.cmd("log 1")
    payload = fr.request(h.session, h.expected, fr.ARM)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    reply = h.frame_cmd("sendtrig %g %g 96 %s" % (len(raw) * 4, START_NS, raw.hex()),
                        [fr.response(h.session, h.expected, fr.ARM, OK, 0)])
    send_at, early = int(reply[1]), int(reply[3])
    got = h.collect(60000, 1)
    h.record(kind="request", check="seq.early_trigger", note="arm, with a trigger before it completes",
             frame=raw.hex(), t_start=send_at, t_end=send_at, responses=got,
             expect=fr.response(h.session, h.expected, fr.ARM, OK, 0).hex(), data_checked=True, mask=None,
             replay=False)
    h.stored = fr.response(h.session, h.expected, fr.ARM, OK, 0)
    h.expected = (h.expected + 1) & 0xFFFF
    h.executed = (h.executed + 1) & 0xFFFF
    h.poll("seq.early_trigger", "STATE armed, the early trigger ignored", None, STATE_MASK, ARMED)
    h.zero("seq.early_trigger", early, h.now(), "no shot from the early trigger")
    h.cmd("log 0")
    h.request(fr.ABORT, check="seq.early_trigger")

    # a trigger in the first cycle after arm completes, taken from the armed LED
    h.request(fr.ARM, check="seq.first_cycle")
    play(h, LONG, "seq.first_cycle", "armed", state_check="seq.first_cycle")


# CASE 4: DOMAIN RESETS
def case_reset(h):
    h.connect("reset.connect")
    upload(h, LONG, "reset.upload")
    write_program(h, HOLD, "reset.upload")
    h.write(fr.REG_SHOTS, 1, check="reset.upload")

    # SAMPLE DOMAIN IN A SHOT
    arm(h, "reset.sample_shot")
    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(6000)
    forced = int(h.cmd("reset sample 1")[1])
    h.wait(300)
    words = h.read(fr.REG_CLK_STATUS, check="reset.sample_status", nominal=[0x3B])
    if words:
        h.value("reset.sample_status", "CLK_STATUS sample domain in reset", words[0], 0x10, 0x10)
    h.read(fr.REG_STATE, check="reset.sample_refused", expect=RESET)
    h.write(fr.region(slot_of(2), 0), 0xDEADBEEF, check="reset.sample_refused", expect=RESET)
    h.wait(1000)
    released = int(h.cmd("reset sample 0")[1])
    h.wait(3000)
    h.cmd("log 0")
    h.zero("reset.sample_shot", forced + 200 * NS, released, "zero code while in reset")
    h.zero("reset.sample_shot", released, h.now(), "shot stays aborted after the reset")
    h.expect_shot(HOLD, at, None, "reset.sample_shot", stop_fs=forced)
    h.poll("reset.sample_shot", "STATE idle after the reset", None, STATE_MASK, IDLE, tries=5)
    h.read(fr.region(slot_of(2), 0), check="reset.sample_memory", expect_data=[model_table_word(LONG, slot_of(2), 0, 0)])
    readback(h, HOLD, "reset.sample_memory", corrections=False)
    write_corrections(h, LONG, "reset.sample_memory")
    write_program(h, LONG, "reset.upload")

    # SAMPLE DOMAIN DURING AN UPLOAD
    words = [0x01010101 * (i + 1) & 0xFFFFFFFF for i in range(64)]
    payload = fr.request(h.session, h.expected, fr.BURST, fr.region(slot_of(4), 0x4000 + 16 * 100), 64, words)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    reply = h.frame_cmd("sendrst sample 2000 3500 96 %s" % raw.hex(),
                        [fr.response(h.session, h.expected, fr.BURST, OK, fr.region(slot_of(4), 0x4000 + 16 * 100))])
    got = h.collect(60000, 1)
    h.record(kind="request", check="reset.sample_upload", note="burst with a sample reset after it",
             frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]), responses=got,
             expect_any=[fr.response(h.session, h.expected, fr.BURST, s, fr.region(slot_of(4), 0x4000 + 16 * 100)).hex()
                         for s in (OK, RESET)])
    h.stored = None
    h.expected = (h.expected + 1) & 0xFFFF
    if parse_status(got) == OK:
        h.executed = (h.executed + 1) & 0xFFFF
    h.burst(fr.region(slot_of(4), 0x4000 + 16 * 100), words, check="reset.sample_upload")
    h.read(fr.region(slot_of(4), 0x4000 + 16 * 100), 64, check="reset.sample_upload", expect_data=words)

    # FIRST ACCESS AFTER A SAMPLE RESET
    # The release sweeps across the time the request reaches the sample
    # domain. Each write must either be refused RESET with no effect or done.
    h.write(fr.region(slot_of(6), 20), 0, check="reset.sample_first_access")
    value_now = 0
    for step in range(24):
        h.cmd("reset sample 1")
        h.wait(500)
        new_value = 0xA5000000 | step
        payload = fr.request(h.session, h.expected, fr.WRITE, fr.region(slot_of(6), 20), 1, [new_value])
        raw = fr.udp_frame(payload, ident=h.next_ident())
        outcomes = [fr.response(h.session, h.expected, fr.WRITE, s, fr.region(slot_of(6), 20)) for s in (OK, RESET)]
        reply = h.frame_cmd("sendrst sample -1 %g 96 %s" % (400 + 40 * step, raw.hex()), outcomes[:1])
        got = h.collect(60000, 1)
        outcomes = [o.hex() for o in outcomes]
        event = h.record(kind="request", check="reset.sample_first_access", note="release %d ns into the frame" %
                         (400 + 40 * step), frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]),
                         responses=got, expect_any=outcomes)
        h.stored = None
        h.expected = (h.expected + 1) & 0xFFFF
        status = parse_status(got)
        if status == OK:
            value_now = new_value
            h.executed = (h.executed + 1) & 0xFFFF
        h.wait(300)
        h.read(fr.region(slot_of(6), 20), check="reset.sample_first_access", expect_data=[value_now],
               note="write took effect exactly when answered OK")

    # CONTROL DOMAIN DURING A SHOT
    # The sample domain runs on, so the shot plays on as the model says.
    write_corrections(h, LONG, "reset.ctrl_shot")
    arm(h, "reset.ctrl_shot")
    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(3000)
    h.cmd("reset ctrl 1")
    h.wait(1000)
    h.cmd("reset ctrl 0")
    h.session, h.expected, h.stored = h.session + 1, 0, None
    h.wait(shot_length_ns(LONG))
    h.cmd("log 0")
    words = h.status(check="reset.ctrl_shot", nominal=[IDLE, 1, 0x2B, h.session, h.executed])
    h.expect_shot(LONG, at, (words[0] >> 9) & 1 if words else None, "reset.ctrl_shot")
    if words:
        h.value("reset.ctrl_shot", "SHOTS_DONE after the shot", words[1], 1)
        h.value("reset.ctrl_shot", "SESSION counted the reset", words[3], h.session, 0xFFFF)

    # CONTROL DOMAIN DURING A BURST WRITE
    old_session, old_sequence = h.session, h.expected
    words = [0x5A5A0000 | i for i in range(200)]
    address = fr.region(slot_of(7), 0x4000 + 16 * 120)
    payload = fr.request(h.session, h.expected, fr.BURST, address, len(words), words)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    reply = h.frame_cmd("sendrst ctrl %g %g 96 %s" % (len(raw) * 8 + 100, len(raw) * 8 + 1500, raw.hex()), [])
    got = h.collect(30000, 0)
    h.record(kind="raw", check="reset.ctrl_burst", note="request in progress lost", frame=raw.hex(),
             t_start=int(reply[1]), t_end=int(reply[2]), responses=got, expect=[])

    # the retransmission of the old session is refused, then status tells whether it took effect
    h.session, h.expected, h.stored = old_session + 1, 0, None
    h.request(fr.BURST, address, words, session=old_session, sequence=old_sequence,
              check="reset.ctrl_session", expect=SESSION)
    h.read(fr.REG_SESSION, check="reset.ctrl_session", expect_data=[old_session + 1], mask=[0xFFFF])
    status = h.status(check="reset.ctrl_burst", nominal=[IDLE, 1, 0x2B, h.session, h.executed])
    if status and status[4] is not None and (status[4] - h.executed) & 0xFFFF == 1:
        h.executed = status[4]
    else:
        if status:
            h.value("reset.ctrl_burst", "EXECUTED unchanged by the lost burst", status[4], h.executed, 0xFFFF)
        h.burst(address, words, check="reset.ctrl_burst")
    h.read(address, len(words), check="reset.ctrl_burst", expect_data=words)

    # FIRST ACCESS AFTER A CONTROL RESET
    for step in range(12):
        h.cmd("reset ctrl 1")
        h.wait(500)
        h.session, h.expected, h.stored = h.session + 1, 0, None
        payload = fr.request(0, 0, fr.STATUS)
        raw = fr.udp_frame(payload, ident=h.next_ident())
        release = 100 + 60 * step
        reply = h.frame_cmd("sendrst ctrl -1 %g 96 %s" % (release, raw.hex()),
                            [fr.response(0, 0, fr.STATUS, SESSION, 0, [h.session << 16])])
        got = h.collect(60000, 1)
        h.record(kind="request", check="reset.ctrl_first_access", note="release %d ns into the frame" % release,
                 frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]), responses=got,
                 expect_any=[fr.response(0, 0, fr.STATUS, SESSION, 0, [h.session << 16]).hex(), None])
        h.request(fr.READ, fr.REG_SESSION, count=1, check="reset.ctrl_first_access",
                  expect_data=[h.session], mask=[0xFFFF], note="session counts every reset")

    # RECEIVE DOMAIN IN A FRAME, AND THE FIRST FRAME AFTER
    payload = fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    reply = h.frame_cmd("sendrst rx 200 600 96 %s" % raw.hex(), [])
    got = h.collect(30000, 0)
    h.record(kind="raw", check="reset.rx_frame", note="frame in progress dropped", frame=raw.hex(),
             t_start=int(reply[1]), t_end=int(reply[2]), responses=got, expect=[])
    h.read(fr.REG_ID, check="reset.rx_frame", expect_data=[ID_WORD], mask=[0xFFFF000F],
           note="host retransmission")
    for step in range(8):
        h.cmd("reset rx 1")
        h.wait(300)
        payload = fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1)
        raw = fr.udp_frame(payload, ident=h.next_ident())
        expect = fr.response(h.session, h.expected, fr.READ, OK, fr.REG_ID, [ID_WORD]).hex()
        reply = h.frame_cmd("relsend rx %g %s" % (8.0 * step, raw.hex()), [bytes.fromhex(expect)])
        got = h.collect(30000, 1)
        h.record(kind="request", check="reset.rx_first_access", note="frame %d cycles after release" % step,
                 frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]), responses=got,
                 expect_any=[expect, None])
        if got:
            h.stored = bytes.fromhex(expect)
            h.expected = (h.expected + 1) & 0xFFFF
        h.read(fr.REG_ID, check="reset.rx_first_access", expect_data=[ID_WORD], mask=[0xFFFF000F])

    # TRANSMIT DOMAIN IN A RESPONSE, AND THE FIRST RESPONSE AFTER
    first = h.read(fr.REG_RX_FRAMES, check="reset.tx_frame", nominal=[40])
    payload = fr.request(h.session, h.expected, fr.READ, fr.REG_RX_FRAMES, 1)
    raw = fr.udp_frame(payload, ident=h.next_ident())
    h.send_frame(raw, 96, [])
    reply = h.frame_cmd("txrst 160 1000 60000", [])
    got = h.collect(20000, 0)
    h.record(kind="raw", check="reset.tx_frame", note="response cut by a transmit reset", frame=raw.hex(),
             t_start=0, t_end=0, responses=got, expect=[], tx_reset=reply, allow_corrupt=True)
    h.expected = (h.expected + 1) & 0xFFFF
    expect_words = [(first[0] + 1) & 0xFFFFFFFF] if first else None
    h.stored = fr.response(h.session, (h.expected - 1) & 0xFFFF, fr.READ, OK, fr.REG_RX_FRAMES, expect_words or [0])
    h.request(fr.READ, fr.REG_RX_FRAMES, count=1, sequence=(h.expected - 1) & 0xFFFF, check="reset.tx_frame",
              note="retransmission answered from the stored response")
    for step in range(10):
        payload = fr.request(h.session, h.expected, fr.READ, fr.REG_ID, 1)
        raw = fr.udp_frame(payload, ident=h.next_ident())
        h.cmd("reset tx 1")
        expect = fr.response(h.session, h.expected, fr.READ, OK, fr.REG_ID, [ID_WORD]).hex()
        reply = h.frame_cmd("sendrst tx -1 %g 96 %s" % (len(raw) * 8 + 200 * step, raw.hex()),
                            [bytes.fromhex(expect)])
        got = h.collect(30000, 1)
        h.record(kind="request", check="reset.tx_first_access", note="release %d ns after the frame" % (200 * step),
                 frame=raw.hex(), t_start=int(reply[1]), t_end=int(reply[2]), responses=got,
                 expect_any=[expect, None], allow_corrupt=True)
        h.stored = bytes.fromhex(expect)
        h.expected = (h.expected + 1) & 0xFFFF
        h.request(fr.READ, fr.REG_ID, count=1, sequence=(h.expected - 1) & 0xFFFF, check="reset.tx_first_access",
                  note="retransmission answered from the stored response")

    # everything still plays
    arm(h, "reset.after")
    play(h, LONG, "reset.after", "coherent", COHERENT_NS, state_check="reset.after")


def model_table_word(path, slot, index, word):
    table, _ = lane_words(model_bridge.channels(path)[slot])
    return table[index][word]


def parse_status(got):
    if not got:
        return None
    try:
        return fr.parse_response(fr.parse(bytes.fromhex(got[0][2]))["payload"])["status"]
    except (fr.FrameError, KeyError, ValueError):
        return None


# CASE 5: REFERENCE LOSS
def case_refloss(h, hold_ms=1.0):
    h.connect("refloss.connect")
    upload(h, LONG, "refloss.upload")
    write_program(h, HOLD, "refloss.upload")
    h.write(fr.REG_SHOTS, 1, check="refloss.upload")
    arm(h, "refloss.arm")

    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(5000)
    stopped = int(h.cmd("ref 0")[1])
    h.wait(4000)
    fallback_status(h, "refloss.fallback")
    h.request(fr.ARM, check="refloss.refused", expect=FALLBACK)
    h.request(fr.CALIBRATE, check="refloss.refused", expect=FALLBACK)
    h.write(fr.REG_CLK_CMD, 1, check="refloss.refused", expect=FALLBACK)
    h.write(fr.REG_SHOTS, 1, check="refloss.link_up")
    h.read(fr.REG_ID, check="refloss.link_up", expect_data=[ID_WORD], mask=[0xFFFF000F])
    h.wait(5000)
    h.cmd("log 0")
    restarted = int(h.cmd("ref 1")[1])
    h.cmd("clockmark")
    h.expect_shot(HOLD, at, None, "refloss.mute", stop_fs=stopped)
    h.zero("refloss.mute", stopped + 2000 * NS, restarted, "zero code after the reference stopped")
    return_after_hold(h, "refloss", restarted, hold_ms)

    readback(h, HOLD, "refloss.return", slots=[slot_of(0), slot_of(3), slot_of(6)], corrections=False)
    write_corrections(h, LONG, "refloss.play")
    write_program(h, LONG, "refloss.play")
    arm(h, "refloss.play")
    play(h, LONG, "refloss.play", "coherent", COHERENT_NS, state_check="refloss.play")


def fallback_status(h, check):
    words = h.status(check=check, nominal=[FALLBACK_STATE, 0, 0x24, h.session, h.executed])
    if words:
        h.value(check, "STATE fallback", words[0], FALLBACK_STATE, STATE_MASK)
        h.value(check, "CLK_STATUS fallback set, reference lock clear", words[2], 0x24, 0x26)


def return_after_hold(h, tag, restarted, hold_ms=1.0):
    """Lock held 1 ms after the restart, then the return by command."""
    last_clear = None
    first_set = None
    deadline = restarted + int((hold_ms + 0.6) * 1e6 * NS)
    while h.now() < deadline:
        held = h.now() - restarted >= hold_ms * 1e6 * NS + 50000 * NS
        words = h.read(fr.REG_CLK_STATUS, check=tag + ".lock_held", nominal=[0x2F if held else 0x27])
        if words and words[0] & 0x8:
            first_set = h.now()
            break
        last_clear = h.now()
        h.wait(20000)
    h.record(kind="hold", check=tag + ".lock_held", restart_fs=restarted, last_clear_fs=last_clear,
             first_set_fs=first_set, hold_ms=hold_ms)
    h.write(fr.REG_CLK_CMD, 1, check=tag + ".return")
    h.poll(tag + ".return", "STATE idle after the return", None, STATE_MASK, IDLE)
    words = h.status(check=tag + ".return", nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    if words:
        h.value(tag + ".return", "calibration marked stale", words[0], 0, 0x100)
        h.value(tag + ".return", "CLK_STATUS no fallback, locked", words[2], 0x0A, 0x0E)


# CASE 5B: REFERENCE LOSS WITH THE PLL STILL LOCKED
# The PLL model holds its lock for 2 us after the last reference edge, so the
# monitor's timeout sees the loss first. The PLL must then run on through the
# hold, which the clock stop rule and the zero code at the pins show.
LOCK_HOLD_NS = 2000
ZERO_AFTER_EDGE_NS = 700.0
ZERO_AFTER_SWITCH_EDGES = 4
HELD_MARKERS = 0x5A
HELD_STEP = 16384               # samples, well past the restart
HELD_BLOCKS = 64                # envelope blocks at a constant level, 2,048 samples from the shot start


def held_scenarios(h):
    """The lanes of LONG with a constant envelope, as one long step and as a short shot for after the return."""
    source = model_bridge.load(LONG)
    source.pop("continuity_lane", None)
    for channel in model_bridge.channels(source):
        pair = "gain" in channel
        channel["table"] = {"0": channel["table"]["0"][:3] + [0]}
        channel["envelope"] = {str(block): [[12000, -9000] if pair else 12000] * 32 for block in range(HELD_BLOCKS)}
    paths = []
    for name, duration in (("held_long", HELD_STEP), ("held_short", 1024)):
        source["program"] = [{"index": 0, "duration": duration, "markers": HELD_MARKERS, "last": True}]
        path = h.folder / ("%s_%s.json" % (name, VARIANT.lower()))
        path.write_text(json.dumps(source))
        paths.append(str(path))
    return paths


def case_refhold(h):
    long_path, short_path = held_scenarios(h)
    h.connect("refhold.connect")
    upload(h, long_path, "refhold.upload")
    h.write(fr.REG_SHOTS, 1, check="refhold.upload")
    arm(h, "refhold.arm")

    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(4000)
    stopped = int(h.cmd("ref 0")[1])
    edge = int(h.cmd("refedge")[2])
    h.wait(4000)
    fallback_status(h, "refhold.fallback")
    h.wait(2000)
    h.cmd("log 0")
    restarted = int(h.cmd("ref 1")[1])
    h.cmd("clockmark")
    h.expect_shot(long_path, at, None, "refhold.shot", stop_fs=stopped)
    h.record(kind="stopzero", check="refhold.zero_edge", start="edge", edge_fs=edge, restart_fs=restarted,
             after_ns=ZERO_AFTER_EDGE_NS)
    h.record(kind="stopzero", check="refhold.zero_switch", start="switch", edge_fs=edge, restart_fs=restarted,
             edges=ZERO_AFTER_SWITCH_EDGES)
    return_after_hold(h, "refhold", restarted)

    write_corrections(h, short_path, "refhold.play")
    write_program(h, short_path, "refhold.play")
    arm(h, "refhold.play")
    play(h, short_path, "refhold.play", "coherent", COHERENT_NS, state_check="refhold.play")


# CASE 5C: CRYSTAL PLL UNLOCK ON THE REFERENCE
# A crystal PLL unlock is a power-on while clk_sample runs from the reference.
# The DCSC may leave the reference only 17 clk_ctrl cycles into the power-on
# reset, with the sample domain held by then, which clocks.stop_rule judges.
# The stored record keeps TRIG_CTRL and START_DELAY at 0 in their fields, so
# the shots need no settings of their own, and sets TRIG_HOLDOFF and LOOP_SEL,
# which a shot of one step with LOOP_EN clear does not use.
XTAL_UNIT = {"mac": bytes.fromhex("02415700c0de"), "ip": bytes([192, 0, 2, 61]), "port": 0x5A3C,
             "trig_ctrl": 0x80000000, "start_delay": 0x0000F000, "holdoff": 0x00012345, "loop": 0x000000F6}
XTAL_SEQUENCE = 9
XTAL_STOP_NS = 1000.0

# Zero code is due at the pins 260 ns after the crystal stops. LOCK of the PLL
# model falls within 2.5 crystal periods and its 20 ns poll (120 ns), por_ctrl
# rises on the fourth clk_ctrl edge at the latest, the third of its
# synchronizer and then its own register (80 ns), and rst_sample on the third
# clk_sample edge after that (24 ns). The region's two boundary stages of
# rst_sample, the lane's output register and the output DDR cell take four
# clk_sample cycles, and the dac_clk edge that latches the zero code comes
# half a sample later (36 ns).
ZERO_AFTER_STOP_NS = 260.0

# The automatic return comes once lock has held 1 ms, which cannot start
# before the crystal runs again. The crystal PLL's relock (1.6 us in the
# model), the power-on reset (20.5 us), the reference PLL's relock (8 us in
# the model), the switch (0.7 us) and the 20 us between status reads add up
# to 51 us, so the first read out of fallback is due within 100 us after it.
RETURN_WINDOW_US = (1000, 1100)


def case_xtalloss(h):
    long_path, short_path = held_scenarios(h)
    h.connect("xtalloss.connect")
    upload(h, long_path, "xtalloss.upload")
    h.write(fr.REG_SHOTS, 1, check="xtalloss.upload")
    h.write(fr.REG_TRIG_HOLDOFF, 0x777, check="xtalloss.upload")
    h.write(fr.REG_LOOP, 0xA, check="xtalloss.upload")
    arm(h, "xtalloss.arm")

    # crystal stopped 4 us into the shot, every sample logged until the next shot
    h.cmd("log 1")
    at = h.trigger("now", 0, START_NS)
    h.wait(4000)
    before = flash_cases.flash_state(h)
    stopped = int(h.cmd("xtal 0")[1])
    # A new logging period from the stop keeps the oracle's idle samples on the grid of the next shot.
    h.cmd("log 0")
    h.cmd("log 1")
    h.wait(XTAL_STOP_NS)
    restarted = int(h.cmd("xtal 1")[1])
    h.expect_shot(long_path, at, None, "xtalloss.shot", stop_fs=stopped)

    # the load after the power-on reset
    flash_cases.wait_load(h)
    after = flash_cases.flash_state(h)
    h.value("xtalloss.load", "four transfers in the load after the unlock",
            after["selects"] - before["selects"] if after and before else None, 4)
    flash_cases.connect_at(h, XTAL_UNIT, "xtalloss.load")
    flash_cases.settings_read(h, "xtalloss.load", XTAL_UNIT, "after a crystal PLL unlock")
    flash_cases.load_status(h, "xtalloss.load", XTAL_SEQUENCE, flash_cases.COPY0_VALID, "after a crystal PLL unlock")

    # fallback, with the link up
    words = h.status(check="xtalloss.fallback", nominal=[FALLBACK_STATE, 0, 0x27, h.session, h.executed])
    if words:
        h.value("xtalloss.fallback", "STATE fallback", words[0], FALLBACK_STATE, STATE_MASK)
        h.value("xtalloss.fallback", "CLK_STATUS fallback, both PLLs locked, lock not held 1 ms", words[2],
                0x27, 0x3F)
    h.request(fr.ARM, check="xtalloss.fallback", expect=FALLBACK)
    h.request(fr.CALIBRATE, check="xtalloss.fallback", expect=FALLBACK)
    h.read(fr.REG_ID, check="xtalloss.link_up", expect_data=[ID_WORD], mask=[0xFFFF000F])
    h.write(fr.REG_SHOTS, 1, check="xtalloss.link_up")

    # the return without CLK_CMD
    returned = None
    deadline = restarted + int((RETURN_WINDOW_US[1] + 40) * 1000 * NS)
    while h.now() < deadline:
        due = h.now() - restarted >= (RETURN_WINDOW_US[0] + 40) * 1000 * NS
        words = h.read(fr.REG_CLK_STATUS, check="xtalloss.return", nominal=[0x2B if due else 0x27])
        if words and not words[0] & 0x4:
            returned = h.now()
            break
        h.wait(20000)
    h.range("xtalloss.auto_return", "crystal restart to the first CLK_STATUS read out of fallback, us",
            None if returned is None else (returned - restarted) // (1000 * NS), *RETURN_WINDOW_US)
    h.poll("xtalloss.return", "STATE idle after the return", None, STATE_MASK, IDLE)
    words = h.status(check="xtalloss.return", nominal=[IDLE, 0, 0x2B, h.session, h.executed])
    if words:
        h.value("xtalloss.return", "CLK_STATUS on the reference, lock held", words[2], 0x2B, 0x3F)
    h.cmd("clockmark")

    write_corrections(h, short_path, "xtalloss.play")
    write_program(h, short_path, "xtalloss.play")
    arm(h, "xtalloss.play")
    next_at = play(h, short_path, "xtalloss.play", "coherent", COHERENT_NS, state_check="xtalloss.play")
    h.record(kind="zero", check="xtalloss.zero", from_fs=stopped + int(ZERO_AFTER_STOP_NS * NS),
             to_fs=next_at if next_at is not None else h.now(), since_fs=stopped, markers=True, logged=True,
             note="every lane and the markers from %.0f ns after the crystal stopped to the next shot" %
             ZERO_AFTER_STOP_NS, unit=h.unit)


# START OF EVERY RUN
def bring_up(h, expect_word=0x00010000):
    """Power-on: learn the session, then wait for the unit to run from the reference.

    The unit starts in fallback and returns by itself once lock has held 1 ms.
    If it has not, the check fails and the host returns it, so the run goes on.
    """
    # The host port starts once the flash load has ended, about 35 us after the power-on reset.
    h.wait(100000)
    h.connect("session.power_on", expect_data=[expect_word])
    start = h.now()
    state = None
    held_reads = 0
    for _ in range(160):
        words = h.read(fr.REG_CLK_STATUS, check="bringup.reference", nominal=[0x2B])
        state = words[0] if words else None
        if state is not None and not state & 0x4:
            break
        held_reads = held_reads + 1 if state is not None and state & 0x8 else 0
        if held_reads == 4:
            h.fail("bringup.reference", "still in fallback 100 us after lock held 1 ms, returned by CLK_CMD")
            h.write(fr.REG_CLK_CMD, 1, check="bringup.reference", note="return to the reference after power-on")
        h.wait(25000)
    h.value("bringup.reference", "CLK_STATUS locked and out of fallback", state, 0x2A, 0x2E)
    h.record(kind="note", check="bringup.reference",
             text="on the reference %.3f ms after the first read" % ((h.now() - start) / 1e12))
    h.poll("bringup.reference", "STATE idle", None, STATE_MASK, IDLE, tries=20)
    h.cmd("clockmark")


# END OF EVERY RUN
def final_status(h):
    words = h.status(check="host.executed", nominal=[0, 0, 0x2B, h.session, h.executed])
    if words:
        h.value("host.executed", "EXECUTED against the host's count", words[4], h.executed, 0xFFFF)


# CASE 7: CLOCK OFFSETS, RECORDED IN EVERY RUN
def record_clocks(h, settings):
    reply = h.cmd("clocks")
    h.record(kind="clocks", check="drift.clocks", xtal_mhz=float(reply[2]), ref_mhz=float(reply[3]),
             rx_mhz=float(reply[4]), tx_mhz=float(reply[5]), dac_mhz=float(reply[6]), settings=settings)


# RUNS
DRIFT = {"xtal_ppm": 40.0, "ref_ppm": 43.0, "rx_ppm": -60.0}

RUNS = {
    "play_p0": {"case": case_play, "lock_phase": 0},
    "play_p1": {"case": case_play, "lock_phase": 1},
    "link": {"case": case_link, "lock_phase": 0},
    "seq": {"case": case_seq, "lock_phase": 1},
    "reset": {"case": case_reset, "lock_phase": 0},
    "refloss": {"case": case_refloss, "lock_phase": 0, "relock_phase": 1},
    "refhold": {"case": case_refhold, "lock_phase": 1, "relock_phase": 0, "ref_stopped": True,
                "plusargs": ["+pll_lock_hold_ns=%d" % LOCK_HOLD_NS]},
}

# SOAK, BEHIND --long
def case_soak(h):
    h.connect("soak.connect")
    rng = random.Random(5)
    upload(h, PLAY, "soak.upload")
    h.write(fr.REG_SHOTS, 1, check="soak.upload")
    for round_ in range(40):
        words = [rng.randrange(0, 2**32) for _ in range(256)]
        address = fr.region(slot_of(round_ % 8), 0x4000 + 16 * (128 + 16 * (round_ // 8)))
        h.burst(address, words, check="soak.bursts", gap=rng.choice([96, 96, 500, 5000]))
        h.read(address, 256, check="soak.bursts", expect_data=words, gap=rng.choice([96, 1000]))
    for shot in range(6):
        arm(h, "soak.arm")
        h.wait(rng.uniform(100, 2000))
        play(h, PLAY, "soak.shot%d" % shot, "now", state_check="soak.arm")


# TWO UNITS ON ONE REFERENCE AND TRIGGER LINE, BEHIND --long
def case_twin(h):
    from host import Host
    second = Host(h.backend, h.case, unit=2)
    second.events = h.events
    second.ident = 0x4000
    bring_up(second)
    for unit in (h, second):
        upload(unit, PLAY, "twin.upload")
        unit.write(fr.REG_SHOTS, 1, check="twin.upload")
    for parity, name in ((0, "even"), (1, "odd")):
        arm(h, "twin.arm")
        arm(second, "twin.arm")
        h.cmd("log 1")
        h.wait(200)
        at = h.trigger("coherent", COHERENT_NS, START_NS, parity)
        h.wait(shot_length_ns(PLAY) + 3000)
        h.cmd("log 0")
        for unit, tag in ((h, "a"), (second, "b")):
            words = unit.status(check="twin.arm", nominal=[IDLE, 1, 0x2B, unit.session, unit.executed])
            late = (words[0] >> 9) & 1 if words else 0
            event = unit.expect_shot(PLAY, at, late, "twin.%s_%s" % (tag, name))
            event["coherent_offset_ns"] = COHERENT_NS
    final_status(second)


LONG_RUNS = {"soak": {"case": case_soak, "lock_phase": 1},
             "twin": {"case": case_twin, "lock_phase": 0, "lock_phase2": 1, "binary": "twin"}}

# CALIBRATION AT THE PINS
# Each run calibrates one drawn board, forced to have lanes that lag and lead
# lane 0 by more than a sample and by a fraction. The second also draws its
# calibration frequency.
import cal_cases  # noqa: E402

CAL_SEED = 7
RUNS["cal_p0"] = {"case": cal_cases.case_cal_p0, "lock_phase": 0, "ref_stopped": True,
                  "board": {"seed": CAL_SEED, "index": 0, "force": True}}
RUNS["cal_p1"] = {"case": cal_cases.case_cal_p1, "lock_phase": 1,
                  "board": {"seed": CAL_SEED, "index": 1, "force": True, "cal_freq": True}}


def board_runs(count, seed=1):
    """Runs of the long board test, outside CI: boards of the Monte Carlo draw, unforced."""
    found = {}
    for index in range(count):
        name = "board_%03d" % index
        found[name] = {"case": cal_cases.case_board, "lock_phase": index % 2,
                       "board": {"seed": seed, "index": index, "cal_freq": True}}
        ALL_RUNS[name] = found[name]
        CHECKS[name] = list(cal_cases.BOARD_CHECKS) + ["clocks.stop_rule"]
    return found


# HOST-LEVEL CASES OF THE HOST PROTOCOL NOTE
import replay  # noqa: E402

REPLAY_CASES = sorted(path.stem for path in (model_bridge.ROOT / "tests" / "cases").glob("replay_*.json")
                      if replay.playable(replay.load(path.stem)))
REPLAY_LONG = ("replay_session_wraps", "replay_reload_at_sequence_zero")
for _name in REPLAY_CASES:
    spec = {"case": replay.case_factory(_name), "lock_phase": 0, "plain": True}
    if replay.reloads(replay.load(_name)):
        spec.update(oracle=replay.ReloadOracle, setup=replay.flash_setup())
    # 65,534 clk_ctrl resets or requests take about 150 ms of simulated time, longer than the default limit.
    if _name in REPLAY_LONG:
        spec["wall_limit"] = 3600.0
    (LONG_RUNS if _name in REPLAY_LONG else RUNS)[_name] = spec

# EVERY UNIT AT THE PINS, AND THE REPLAY CASES WITH A FORCED MOMENT
import fb_cases  # noqa: E402
import misc_cases  # noqa: E402
import pin_cases  # noqa: E402
import replay_forced  # noqa: E402
import unit_cases  # noqa: E402

RUNS.update(unit_cases.RUNS)
LONG_RUNS.update(unit_cases.LONG_RUNS)
RUNS.update(misc_cases.RUNS)
LONG_RUNS.update(misc_cases.LONG_RUNS)
RUNS.update(fb_cases.RUNS)
LONG_RUNS.update(fb_cases.LONG_RUNS)
RUNS.update(pin_cases.RUNS)
LONG_RUNS.update(pin_cases.LONG_RUNS)
for _name in replay_forced.NAMES:
    LONG_RUNS[_name] = {"case": replay_forced.case_factory(_name), "lock_phase": 0, "plain": True,
                        "oracle": unit_cases.UnitOracle}
RUNS_DEFAULT = dict(RUNS)
ALL_RUNS = dict(RUNS, **LONG_RUNS)

CHECKS = {
    "play_p0": ["play.connect", "play.id", "play.upload", "play.readback", "play.arm",
                "play.coherent_even.samples", "play.coherent_even.half_reported", "play.coherent_even.markers", "play.coherent_even.lanes_equal",
                "play.coherent_even.continuity", "play.coherent_even.latency_figure",
                "play.coherent_odd.samples", "play.coherent_odd.half_reported", "play.coherent_odd.markers", "play.coherent_odd.lanes_equal",
                "play.coherent_odd.continuity", "play.coherent_odd.latency_figure", "play.halves",
                "play.async.samples", "play.async.half_reported", "play.async.lanes_equal", "play.async.latency", "drift.clocks", "host.executed"],
    "link": ["link.connect", "link.runt", "link.fcs", "link.ip_checksum", "link.udp_checksum", "link.ip_header",
             "link.short_payload", "link.rx_errors", "link.foreign", "link.arp", "link.no_advance",
             "link.stalls", "link.format", "link.session", "link.sequence", "link.duplicate", "link.status",
             "link.address", "link.max_burst", "drift.clocks", "host.executed"],
    "seq": ["seq.connect", "seq.upload", "seq.arm", "seq.busy_armed", "seq.unchanged", "seq.busy_playing",
            "seq.abort", "seq.abort.samples", "seq.early_trigger", "seq.first_cycle", "seq.first_cycle.samples", "seq.first_cycle.half_reported",
            "seq.first_cycle.markers", "drift.clocks", "host.executed"],
    "reset": ["reset.connect", "reset.upload", "reset.sample_shot", "reset.sample_shot.samples",
              "reset.sample_status", "reset.sample_refused", "reset.sample_memory", "reset.sample_upload",
              "reset.sample_first_access", "reset.ctrl_shot", "reset.ctrl_shot.samples", "reset.ctrl_shot.half_reported", "reset.ctrl_burst",
              "reset.ctrl_session", "reset.ctrl_first_access", "reset.rx_frame", "reset.rx_first_access",
              "reset.tx_frame", "reset.tx_first_access", "reset.after", "reset.after.samples", "reset.after.half_reported", "drift.clocks", "host.executed"],
    "refloss": ["refloss.connect", "refloss.upload", "refloss.arm", "refloss.fallback", "refloss.refused",
                "refloss.link_up", "refloss.mute", "refloss.mute.samples", "refloss.lock_held", "refloss.return",
                "refloss.play", "refloss.play.samples", "refloss.play.half_reported", "drift.clocks", "host.executed"],
    "refhold": ["refhold.connect", "refhold.upload", "refhold.arm", "refhold.fallback", "refhold.shot.samples",
                "refhold.zero_edge", "refhold.zero_switch", "refhold.lock_held", "refhold.return", "refhold.play",
                "refhold.play.samples", "refhold.play.half_reported", "refhold.play.markers",
                "refhold.play.lanes_equal", "refhold.play.latency_figure", "drift.clocks", "host.executed"],
    "xtalloss": ["xtalloss.connect", "xtalloss.upload", "xtalloss.arm", "xtalloss.shot.samples", "xtalloss.load",
                 "xtalloss.fallback", "xtalloss.link_up", "xtalloss.return", "xtalloss.auto_return",
                 "xtalloss.play", "xtalloss.play.samples", "xtalloss.play.half_reported", "xtalloss.play.markers",
                 "xtalloss.play.lanes_equal", "xtalloss.play.latency_figure", "xtalloss.zero", "drift.clocks",
                 "host.executed"],
}
CHECKS["soak"] = ["soak.connect", "soak.upload", "soak.bursts", "soak.arm", "drift.clocks", "host.executed"] + \
    ["soak.shot%d.%s" % (shot, part) for shot in range(6) for part in ("samples", "markers", "lanes_equal", "half_reported")]
CHECKS.update(cal_cases.CHECKS)
CHECKS["twin"] = ["twin.upload", "twin.arm", "twin.latency_equal", "twin.grids_differ", "drift.clocks",
                  "host.executed"] + ["twin.%s_%s.%s" % (tag, name, part) for tag in "ab" for name in ("even", "odd")
                                      for part in ("samples", "half_reported", "markers", "lanes_equal")]
CHECKS.update(unit_cases.checks())
CHECKS.update(misc_cases.checks())
CHECKS.update(fb_cases.checks())
CHECKS.update(pin_cases.checks())
for name in CHECKS:
    CHECKS[name] += ["session.power_on", "bringup.reference"]
for _name in REPLAY_CASES + list(replay_forced.NAMES):
    CHECKS[_name] = ["replay." + _name[len("replay_"):], "drift.clocks"]
CHECKS["play_p1"] = list(CHECKS["play_p0"])

# CONFIGURATION FLASH AT THE PINS
import flash_cases  # noqa: E402

RUNS.update(flash_cases.RUNS)
LONG_RUNS.update(flash_cases.LONG_RUNS)
# the crystal PLL unlock starts from a stored record, so that the load after it shows
RUNS["xtalloss"] = {"case": case_xtalloss, "lock_phase": 0, "relock_phase": 1, "oracle": flash_cases.FlashOracle,
                    "unit_id": flash_cases.identity(XTAL_UNIT),
                    "setup": flash_cases.setup(flash_cases.record_contents({0: (XTAL_SEQUENCE, XTAL_UNIT, True)}))}
RUNS_DEFAULT = dict(RUNS)
ALL_RUNS = dict(RUNS, **LONG_RUNS)
CHECKS.update(flash_cases.checks())
for _name in CHECKS:
    CHECKS[_name] += ["flash.protocol", "clocks.stop_rule"]
CROSS_CHECKS = ["lockphase.first_sample_time", "lockphase.grids_differ"]
