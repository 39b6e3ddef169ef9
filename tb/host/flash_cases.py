import pathlib
import random
import struct
import zlib

import frames as fr
from frames import ADDR, BUSY, OK, SESSION, SEQ
from host import NS, OracleBackend, SimBackend

# REGISTERS
REG_FLASH_ADDR, REG_FLASH_LENGTH, REG_FLASH_CMD, REG_FLASH_UNLOCK = 0xF0010, 0xF0011, 0xF0012, 0xF0013
REG_FLASH_STATUS, REG_FLASH_ID, REG_FLASH_SEQUENCE, REG_FLASH_CRC = 0xF0014, 0xF0015, 0xF0016, 0xF0017
REG_HOST_MAC_HIGH, REG_HOST_MAC_LOW, REG_HOST_IP, REG_HOST_PORT = 0xF0018, 0xF0019, 0xF001A, 0xF001B
FLASH_BUFFER = 0xF0100
UNLOCK = 0x554E4C4B
READ_PAGE, PROGRAM_PAGE, ERASE_SECTOR, CRC, RELOAD = 1, 2, 3, 4, 5

# FLASH_STATUS bits
BUSY_BIT, DONE, CAUSE, LOCKED, DEFAULTS, UNLOCKED = 0x1, 0x2, 0xC, 0x10, 0x20, 0x40
COPY0_VALID, COPY1_VALID, COPY1_USED, LAST_CMD = 0x100, 0x200, 0x400, 0xF000
STATUS_MASK = 0xF77F

# FLASH MAP
COPY_BASE = (0xFD0000, 0xFE0000)
GOLDEN, TOP = 0x280000, 0xFF0000
JEDEC_ID = 0xEF4018             # the flash model's default
PROGRAM_TIMEOUT_NS = 2 ** 18 * 20.0
RELOAD_DELAY_NS = 4096 * 20.0
CLK_CTRL_NS = 20.0

# Fields of the settings written by the load, and their power-on values
SETTINGS = ((fr.REG_TRIG_CTRL, "trig_ctrl", 0x7F07), (fr.REG_START_DELAY, "start_delay", 0xFFF),
            (fr.REG_TRIG_HOLDOFF, "holdoff", 0xFFFFFFFF), (fr.REG_LOOP, "loop", 0xF))
POWER_ON = {"trig_ctrl": 0, "start_delay": 0, "holdoff": 0, "loop": 0}
DEFAULT_ID = (fr.UNIT_MAC, fr.UNIT_IP, fr.UNIT_PORT)

# Stored identities and settings. Every setting has bits outside its field set,
# which the register must drop.
UNIT_A = {"mac": bytes.fromhex("024157102030"), "ip": bytes([192, 0, 2, 77]), "port": 0x5A01,
          "trig_ctrl": 0x80001A06, "start_delay": 0x0000F123, "holdoff": 0x00012345, "loop": 0x000000F6}
UNIT_B = {"mac": bytes.fromhex("0241579abcde"), "ip": bytes([192, 0, 2, 91]), "port": 0x6123,
          "trig_ctrl": 0x40002501, "start_delay": 0x00020ABC, "holdoff": 0x00000777, "loop": 0x0000000B}
UNIT_C = {"mac": bytes.fromhex("024157c0ffee"), "ip": bytes([192, 0, 2, 103]), "port": 0x7001,
          "trig_ctrl": 0x00000F02, "start_delay": 0x00000002, "holdoff": 0xFFFFFFF0, "loop": 0x00000004}


def identity(unit):
    return (unit["mac"], unit["ip"], unit["port"])


# SETTINGS RECORD
def record(sequence, unit, magic=0x41575352, version=1, length=44, bad_crc=False):
    body = struct.pack(">IHHI6sH4sIIII", magic, version, length, sequence & 0xFFFFFFFF, unit["mac"], unit["port"],
                       unit["ip"], unit["trig_ctrl"], unit["start_delay"], unit["holdoff"], unit["loop"])
    crc = zlib.crc32(body) ^ (1 if bad_crc else 0)
    return body + struct.pack(">I", crc & 0xFFFFFFFF)


def image(copies):
    """Flash contents as {address: bytes} from (copy, record) pairs."""
    return {COPY_BASE[copy]: data for copy, data in copies}


def write_image(path, contents):
    """Sparse hex image for the model's $readmemh, erased bytes left out."""
    lines = []
    for address, data in sorted(contents.items()):
        lines.append("@%x" % address)
        for start in range(0, len(data), 16):
            lines.append(" ".join("%02x" % b for b in data[start:start + 16]))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return path


def setup(contents, extra=()):
    """Run set-up: the flash image of the first power-on and the model's plusargs."""
    def make(folder):
        path = write_image(pathlib.Path(folder).resolve() / "flash_0.hex", contents)
        return ["+flash_load=%s" % path] + list(extra)
    return make


# EXPECTATIONS
def expected_load(copies):
    """Unit, sequence and FLASH_STATUS bits the load must give for the records of both copies."""
    valid = {}
    for copy, (sequence, unit, good) in copies.items():
        if good:
            valid[copy] = (sequence, unit)
    bits = (COPY0_VALID if 0 in valid else 0) | (COPY1_VALID if 1 in valid else 0)
    if not valid:
        return None, 0, bits | DEFAULTS
    if len(valid) == 2:
        used = 1 if valid[1][0] > valid[0][0] else 0
    else:
        used = next(iter(valid))
    return valid[used][1], valid[used][0], bits | (COPY1_USED if used else 0)


# HOST HELPERS
def is_oracle(h):
    return isinstance(h.backend, OracleBackend)


def flash_state(h):
    """The model's counters and the flash pins, from the testbench."""
    words = h.cmd("flash")
    if words[0] != "ok" or len(words) < 14:
        return None
    names = ("now", "errors", "cuts", "programs", "erases", "busy", "remaining_ns", "selects", "reload_n",
             "reload_fell", "first_select", "last_select", "last_deselect")
    values = [float(w) if "." in w else int(w) for w in words[1:14]]
    return dict(zip(names, values))


def protocol(h, label="end of the run"):
    """The model's protocol-error counter, zero in every run."""
    state = flash_state(h)
    h.value("flash.protocol", "flash model protocol errors at the %s" % label,
            None if state is None else state["errors"], 0)


def read_word(h, address, check, want=None, mask=0xFFFFFFFF, nominal=0, note=""):
    words = h.read(address, check=check, expect_data=None if want is None else [want],
                   mask=mask, nominal=[nominal if want is None else want], note=note)
    return words[0] if words else None


def unlock(h, check):
    h.write(REG_FLASH_UNLOCK, UNLOCK, check=check)


def command(h, code, check, address=None, length=None, expect=OK, unlocked=False, note=""):
    if address is not None:
        h.write(REG_FLASH_ADDR, address, check=check)
    if length is not None:
        h.write(REG_FLASH_LENGTH, length, check=check)
    if unlocked:
        unlock(h, check)
    return h.write(REG_FLASH_CMD, code, check=check, expect=expect, note=note)


def wait_done(h, check, code, nominal_bits=0, limit_ns=4.0e6, interval=2000.0, cause=0):
    """Poll FLASH_STATUS until the command has ended, then judge its status word."""
    word = None
    tries = int(limit_ns / interval) + 1
    final = (code << 12) | DONE | (cause << 2) | nominal_bits
    for _ in range(tries):
        word = read_word(h, REG_FLASH_STATUS, check, nominal=final)
        if word is not None and not word & BUSY_BIT:
            break
        h.wait(interval)
    h.value(check, "FLASH_STATUS at the end of command %d" % code, word, final, STATUS_MASK & ~0x700 & ~DEFAULTS)
    return word


def buffer_words(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, 256, 4)]


def page_bytes(words):
    return b"".join(struct.pack(">I", w) for w in words)


def write_page(h, check, address, data, nominal_bits=0, unlocked=False):
    h.burst(FLASH_BUFFER, buffer_words(data), check=check)
    command(h, PROGRAM_PAGE, check, address=address, unlocked=unlocked)
    wait_done(h, check, PROGRAM_PAGE, nominal_bits)


def read_page(h, check, address, want=None, nominal_bits=0):
    command(h, READ_PAGE, check, address=address)
    wait_done(h, check, READ_PAGE, nominal_bits)
    words = h.read(FLASH_BUFFER, 64, check=check, expect_data=None if want is None else buffer_words(want),
                   nominal=buffer_words(want or bytes([0xFF] * 256)))
    return page_bytes(words) if words else None


def erase(h, check, address, nominal_bits=0, unlocked=False, limit_ns=4.0e6):
    command(h, ERASE_SECTOR, check, address=address, unlocked=unlocked)
    wait_done(h, check, ERASE_SECTOR, nominal_bits, limit_ns=limit_ns, interval=10000.0)


def crc_of(h, check, address, length, want, nominal_bits=0, limit_ns=4.0e6):
    command(h, CRC, check, address=address, length=length)
    wait_done(h, check, CRC, nominal_bits, limit_ns=limit_ns, interval=max(2000.0, length * 0.32 / 4))
    return read_word(h, REG_FLASH_CRC, check, want=want)


# IDENTITY AND SETTINGS AT THE PINS
def arp(h, check, target, answered_by=None, note=""):
    expect = [fr.arp_reply_expected(unit_mac=answered_by[0], unit_ip=answered_by[1])] if answered_by else []
    saved = h.unit_id
    h.unit_id = answered_by or saved
    h.raw(fr.arp_request(target_ip=target), check=check, expect_frames=expect, note=note)
    h.unit_id = saved


def echo_frame(h, unit, sequence, size=40):
    rng = random.Random(sequence)
    data = bytes(rng.randrange(256) for _ in range(size - 8))
    header = struct.pack("!BBHHH", 8, 0, 0, 0x4854, sequence)
    value = fr.ip_checksum(header + data)
    message = header[:2] + struct.pack("!H", value) + header[4:] + data
    return ipv4(message, h.next_ident(), fr.HOST_MAC, unit[0], fr.HOST_IP, unit[1]), message


def ipv4(message, ident, src_mac, dst_mac, src_ip, dst_ip):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(message), ident, 0x4000, 64, 1, 0, src_ip, dst_ip)
    header = header[:10] + struct.pack("!H", fr.ip_checksum(header)) + header[12:]
    return fr.ethernet(dst_mac, src_mac, 0x0800, header + message)


def echo_problems(raw, unit, message):
    """What differs in a frame from the unit from the echo reply it owes at the identity."""
    if raw[:8] != fr.PREAMBLE:
        return "preamble or SFD wrong"
    body = raw[8:-4]
    if fr.fcs(body) != raw[-4:]:
        return "FCS wrong"
    header = body[14:34]
    reply = body[34:34 + len(message)]
    problems = []
    if body[6:12] != unit[0] or body[0:6] != fr.HOST_MAC or body[12:14] != b"\x08\x00":
        problems.append("MAC %s to %s" % (body[6:12].hex(), body[0:6].hex()))
    if fr.ip_checksum(header) != 0 or header[12:16] != unit[1] or header[16:20] != fr.HOST_IP or header[9] != 1:
        problems.append("IPv4 %s to %s, protocol %d" % (header[12:16].hex(), header[16:20].hex(), header[9]))
    if reply[:1] != b"\0" or reply[4:] != message[4:] or fr.ip_checksum(reply) != 0:
        problems.append("echo reply differs")
    return "; ".join(problems)


def echo(h, check, unit, sequence, answered=True, note="echo request"):
    raw, message = echo_frame(h, unit, sequence)
    reply = ipv4(b"\0" + message[1:2] + b"\0\0" + message[4:], 0, unit[0], fr.HOST_MAC, unit[1], fr.HOST_IP)
    body = bytearray(reply[8:-4])
    icmp = body[34:]
    value = fr.ip_checksum(bytes(icmp))
    body[34 + 2:34 + 4] = struct.pack("!H", value)
    reply = fr.PREAMBLE + bytes(body) + fr.fcs(bytes(body))
    start, end = h.send_frame(raw, 96.0, [reply] if answered else [])
    got = h.collect(20000.0, 1 if answered else 0)
    if answered:
        problem = "no reply" if not got else echo_problems(bytes.fromhex(got[0][2]), unit, message)
        if len(got) > 1:
            problem = "%d frames back" % len(got)
        h.record(kind="value", check=check, label="%s: %s" % (note, problem or "answered"),
                 got=int(not problem), expect=1, mask=1)
    else:
        h.record(kind="value", check=check, label="%s: %d frames back, none expected" % (note, len(got)),
                 got=len(got), expect=0, mask=0xFFFFFFFF)


def settings_read(h, check, unit, note=""):
    """Every stored setting and the identity registers against the unit's record (None for defaults)."""
    mac, ip, port = identity(unit) if unit else DEFAULT_ID
    read_word(h, REG_HOST_MAC_HIGH, check, int.from_bytes(mac[:4], "big"), note=note)
    read_word(h, REG_HOST_MAC_LOW, check, int.from_bytes(mac[4:], "big"), note=note)
    read_word(h, REG_HOST_IP, check, int.from_bytes(ip, "big"), note=note)
    read_word(h, REG_HOST_PORT, check, port, note=note)
    for address, name, mask in SETTINGS:
        want = (unit[name] if unit else POWER_ON[name]) & mask
        read_word(h, address, check, want, note="%s %s" % (note, name))
    read_word(h, fr.REG_SHOTS, check, 1, note=note + " SHOTS at its power-on value")


def load_status(h, check, sequence, bits, note=""):
    read_word(h, REG_FLASH_SEQUENCE, check, sequence, note=note)
    read_word(h, REG_FLASH_ID, check, JEDEC_ID, note=note)
    read_word(h, REG_FLASH_STATUS, check, bits, mask=DEFAULTS | COPY0_VALID | COPY1_VALID | COPY1_USED | BUSY_BIT,
              nominal=bits, note=note)


def connect_at(h, unit, check, session=1):
    """A new session at the unit's identity: session 0 probe, then status."""
    h.unit_id = identity(unit) if unit else None
    h.session, h.expected, h.stored = session, 0, None
    h.request(fr.STATUS, session=0, check=check, expect=SESSION, expect_data=[session << 16])
    words = h.status(check=check, nominal=[0, 0, 0x2B, h.session, h.executed])
    if words and words[4] is not None:
        h.executed = words[4] & 0xFFFF
    return words


def wait_load(h, settle_ns=150000.0):
    """Power-on: PLL lock, power-on reset, then the load, which ends well inside settle_ns."""
    h.wait(settle_ns)


# POWER CYCLE
# A reconfiguration restarts the simulator with the flash carried over, a
# program or erase still running inside the part included. Every flip-flop,
# memory and calibration setting of the unit starts again from configuration.
def power_cycle(h, contents=None, label="power cycle"):
    protocol(h, label)
    h.power_cycles = getattr(h, "power_cycles", 0) + 1
    h.executed = 0
    if is_oracle(h):
        h.backend.command("wait 1000")
        h.backend.power_on()
        return
    folder = h.folder / ("power_%d" % h.power_cycles)
    folder.mkdir(exist_ok=True)
    path = folder / "flash.hex"
    state = flash_state(h)
    if contents is None:
        h.cmd("flashdump %s" % path)
    else:
        write_image(path, contents)
    binary, plusargs = h.backend.binary, h.backend.plusargs
    h.backend.close()
    kept = [a for a in plusargs if not a.startswith(("+flash_load=", "+flash_busy_ns=", "+flash_hang"))]
    extra = ["+flash_load=%s" % path]
    if contents is None and state and state["busy"]:
        extra.append("+flash_busy_ns=%g" % max(state["remaining_ns"], 0.0))
        if state["remaining_ns"] < 0:
            extra.append("+flash_hang")
    h.backend = SimBackend(binary, folder, kept + extra)
    h.record(kind="note", check="flash.power", text="%s: simulator restarted in %s" % (label, folder.name))


# ORACLE
class FlashOracle(OracleBackend):
    """The self-test oracle, with a flash that is never busy, a load of four transfers and a reload
    that a clk_ctrl reset does not stop."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.selects = 0
        self.cuts = 0
        self.cut_allowed = False
        self.reset_at = -1
        self.reload_answered = None
        self.reload_fell = -1

    def command(self, line):
        words = line.split()
        op = words[0]
        if op == "flash":
            deselect = self.reset_at + 50 * NS if self.reset_at >= 0 else self.now - 100 * NS
            return ["ok", str(self.now), "0", str(self.cuts), "0", "0", "0", "0.000", str(self.selects),
                    "1" if self.reload_fell < 0 else "0", str(self.reload_fell), str(self.now - 90000 * NS),
                    str(self.now - 1000 * NS), str(deselect)]
        if op == "flashset":
            if words[1] == "cut":
                self.cut_allowed = words[2] != "0"
            return ["ok", str(self.now)]
        if op == "xtal" and words[1] != "0":
            self.selects += 4
        if op in ("flashdump", "flashmark"):
            return ["ok", str(self.now)]
        if op == "flashwait":
            self.selects = max(self.selects, int(float(words[1])))
            return ["ok", str(self.now), str(self.selects)]
        if op == "reset" and words[1] == "ctrl":
            if words[2] != "0":
                self.reset_at = self.now
                self.cuts += self.cut_allowed
            else:
                self.selects += 1
        if op == "reloadwait":
            if self.reload_answered is not None and self.reload_fell < 0:
                self.reload_fell = self.reload_answered + int(RELOAD_DELAY_NS * NS) - 600 * NS
                self.now = max(self.now, self.reload_fell)
                return ["ok", str(self.now), str(self.reload_fell)]
            self.now += int(float(words[1]) * NS)
            return ["timeout", str(self.now), "-1"]
        if op == "send":
            request = bytes.fromhex(words[-1])
            reload = (fr.request(0, 0, fr.WRITE, REG_FLASH_CMD, 1, [RELOAD])[6:] in request and
                      self.pending[1] is not None and len(self.pending[1]) == 1)
            reply = super().command(line)
            if reload and self.reload_answered is None:
                self.reload_answered = self.now + 2000 * NS + 90 * 8 * NS
            return reply
        return super().command(line)

    def power_on(self):
        self.reload_answered = None
        self.reload_fell = -1
        self.reset_at = -1
        self.selects = 4


# POWER-ON FROM EACH KIND OF RECORD
def power_on_check(h, check, copies, note):
    """After a power-on: answered at the identity the records give, every setting and the load status."""
    unit, sequence, bits = expected_load(copies)
    wait_load(h)
    words = connect_at(h, unit, check)
    h.value(check, note + ": EXECUTED 0, the load's writes not counted", words[4] if words else None, 0, 0xFFFF)
    ident = identity(unit) if unit else DEFAULT_ID
    arp(h, check, ident[1], ident, note=note + ": ARP for the stored address")
    for other in (UNIT_A, UNIT_B, UNIT_C, None):
        other_ip = other["ip"] if other else fr.UNIT_IP
        if other_ip != ident[1]:
            arp(h, check, other_ip, None, note=note + ": ARP for another address")
    echo(h, check, ident, 7, note=note + ": echo request to the stored address")
    settings_read(h, check, unit, note)
    load_status(h, check, sequence, bits, note)


RECORD_POWER_ONS = {
    "valid": {0: (5, UNIT_A, True)},
    "erased": {},
    "corrupt": {0: (5, UNIT_A, "crc"), 1: (6, UNIT_B, "magic")},
    "bad_format": {0: (5, UNIT_A, "version"), 1: (6, UNIT_B, "length")},
    "higher": {0: (9, UNIT_A, True), 1: (10, UNIT_B, True)},
    "unsigned": {0: (0x80000001, UNIT_A, True), 1: (3, UNIT_B, True)},
    "tie": {0: (4, UNIT_A, True), 1: (4, UNIT_B, True)},
    "newer_corrupt": {0: (6, UNIT_A, True), 1: (7, UNIT_B, "crc")},
    "copy1_only": {1: (2, UNIT_C, True)},
}


def record_contents(copies):
    built = []
    for copy, (sequence, unit, kind) in copies.items():
        options = {"crc": {"bad_crc": True}, "magic": {"magic": 0x41575353}, "version": {"version": 2},
                   "length": {"length": 40}}.get(kind, {})
        built.append((copy, record(sequence, unit, **options)))
    return image(built)


def judged(copies):
    return {copy: (sequence, unit, kind is True) for copy, (sequence, unit, kind) in copies.items()}


def records_case(names):
    def case(h):
        for index, name in enumerate(names):
            copies = RECORD_POWER_ONS[name]
            if index:
                power_cycle(h, record_contents(copies), "power-on with the %s records" % name)
            power_on_check(h, "records." + name, judged(copies), name)
    return case


RECORDS_FIRST = ("valid", "erased", "corrupt", "bad_format", "copy1_only")
RECORDS_SECOND = ("higher", "unsigned", "tie", "newer_corrupt")


# THE LOAD AGAINST TRAFFIC, RESETS AND A CRYSTAL PLL UNLOCK
def load_frames(h, check, unit):
    """ARP requests and requests at both identities, none of which may be answered."""
    sent = []
    for target in (unit["ip"], fr.UNIT_IP):
        event = h.raw(fr.arp_request(target_ip=target), check=check, timeout=500.0, note="ARP during the load")
        sent.append(event["t_end"])
    for ident in (identity(unit), DEFAULT_ID):
        payload = fr.request(0, 0, fr.STATUS)
        raw = fr.udp_frame(payload, ident=h.next_ident(), dst_mac=ident[0], dst_ip=ident[1], dst_port=ident[2])
        event = h.raw(raw, check=check, timeout=500.0, note="request during the load")
        sent.append(event["t_end"])
    return sent


def select_rise_window():
    """Least and most whole ns from a clk_ctrl reset request to the rise of flash_cs_n."""
    # The first plain stage takes the catch on the next clk_ctrl edge, so rst_ctrl rises on the second
    # edge and the SPI register raises flash_cs_n on the third, or on the second for a request that
    # meets an edge. The later rst_ctrl of the silicon needs a metastable first stage, which the
    # simulation does not model.
    import cases
    period = CLK_CTRL_NS / (1.0 + cases.DRIFT["xtal_ppm"] * 1e-6)
    return int(2 * period), int(3 * period)


def reset_during_load(h, tag, selects, delay_ns, rise, domain="ctrl", width_ns=200.0, session=2):
    """A crystal PLL unlock starts a load, and a reset meets it after the given select."""
    check = "load.reset." + tag
    state = flash_state(h)
    start = state["selects"] if state else 0
    h.cmd("xtal 0")
    h.wait(1000)
    h.cmd("xtal 1")
    reply = h.cmd("flashwait %d 200000 %d" % (start + selects, int(rise)))
    h.value(check, "load reached select %d" % selects, int(reply[0] == "ok"), 1)
    h.cmd("clockmark")
    h.wait(delay_ns)
    h.cmd("flashset cut 1")
    at = h.now()
    h.cmd("reset %s 1" % domain)
    h.wait(width_ns)
    after = flash_state(h)
    if domain == "ctrl" and not rise and after:
        h.range(check, "flash_cs_n rise after the reset request, ns",
                (after["last_deselect"] - at) // NS if after["last_deselect"] > 0 else None, *select_rise_window())
    h.cmd("reset %s 0" % domain)
    h.wait(1000)
    h.cmd("flashset cut 0")
    wait_load(h)
    connect_at(h, UNIT_A, check, session=session if domain == "ctrl" else 1)
    settings_read(h, check, UNIT_A, tag)
    load_status(h, check, 5, COPY0_VALID, tag)
    for counter in (fr.REG_RX_ERRORS, fr.REG_RX_OTHER):
        read_word(h, counter, check, 0, note=tag + " receive counters")


def case_load(h):
    unit = UNIT_A

    # frames during the first load
    reply = h.cmd("flashwait 1 200000")
    h.value("load.traffic", "the load began", int(reply[0] == "ok"), 1)
    sent = load_frames(h, "load.traffic", unit)
    reply = h.cmd("flashwait 4 200000 1")
    state = flash_state(h)
    last = state["last_deselect"] if state else 0
    h.value("load.traffic", "frames ended before the load's last transfer", int(max(sent) < last), 1)
    wait_load(h, 60000.0)
    h.unit_id = identity(unit)
    arp(h, "load.traffic", unit["ip"], identity(unit), note="ARP after the load")
    connect_at(h, unit, "load.traffic")
    read_word(h, fr.REG_RX_ERRORS, "load.traffic", 0, note="frames of the load not counted")
    read_word(h, fr.REG_RX_OTHER, "load.traffic", 0, note="frames of the load not counted")
    settings_read(h, "load.traffic", unit, "after the first load")
    state = flash_state(h)
    h.value("load.transfers", "four transfers in a load from an idle flash", state["selects"] if state else None, 4)

    # a clk_ctrl reset after the load keeps the settings and reads the status alone
    h.write(fr.REG_START_DELAY, 0x55, check="load.after_reset")
    before = flash_state(h)
    h.cmd("reset ctrl 1")
    h.wait(200)
    h.cmd("reset ctrl 0")
    h.wait(20000)
    connect_at(h, unit, "load.after_reset", session=2)
    read_word(h, fr.REG_START_DELAY, "load.after_reset", 0x55, note="host setting kept through the reset")
    read_word(h, REG_HOST_IP, "load.after_reset", int.from_bytes(unit["ip"], "big"))
    after = flash_state(h)
    h.value("load.after_reset", "one status read after the reset, no load",
            after["selects"] - before["selects"] if after and before else None, 1)

    # a crystal PLL unlock runs the load again and clears what the host wrote
    before = flash_state(h)
    h.cmd("xtal 0")
    h.wait(1000)
    h.cmd("xtal 1")
    h.cmd("clockmark")
    wait_load(h)
    after = flash_state(h)
    h.value("load.unlock", "four transfers in the load after the unlock",
            after["selects"] - before["selects"] if after and before else None, 4)
    connect_at(h, unit, "load.unlock")
    settings_read(h, "load.unlock", unit, "after a crystal PLL unlock")
    load_status(h, "load.unlock", 5, COPY0_VALID, "after a crystal PLL unlock")

    # a clk_ctrl reset at several points of the load
    for tag, selects, delay, rise in (("status", 1, 100.0, False), ("jedec_id", 2, 600.0, False),
                                      ("copy0", 3, 8000.0, False), ("copy1", 4, 8000.0, False),
                                      ("writes_0", 4, 100.0, True), ("writes_1", 4, 600.0, True),
                                      ("writes_2", 4, 1100.0, True), ("writes_3", 4, 1600.0, True)):
        reset_during_load(h, tag, selects, delay, rise)
    reset_during_load(h, "sample_in_writes", 4, 100.0, True, domain="sample", width_ns=2000.0)


# A NEW RECORD, AND A RECORD WRITE CUT BY A RESET
def padded(data):
    return data + bytes([0xFF] * (256 - len(data)))


def case_update(h):
    first = record(7, UNIT_A)
    wait_load(h)
    connect_at(h, UNIT_A, "update.connect")
    bits = COPY0_VALID

    # the new record goes to copy 1
    new = record(8, UNIT_B)
    command(h, ERASE_SECTOR, "update.locked", address=COPY_BASE[1], expect=ADDR, note="settings erase, no unlock")
    erase(h, "update.write", COPY_BASE[1], bits, unlocked=True)
    h.burst(FLASH_BUFFER, buffer_words(padded(new)), check="update.write")
    command(h, PROGRAM_PAGE, "update.locked", address=COPY_BASE[1], expect=ADDR, note="settings program, no unlock")
    command(h, PROGRAM_PAGE, "update.write", address=COPY_BASE[1], unlocked=True)
    wait_done(h, "update.write", PROGRAM_PAGE, bits)
    read_page(h, "update.write", COPY_BASE[1], padded(new), bits)
    crc_of(h, "update.write", COPY_BASE[1], 44, zlib.crc32(new) & 0xFFFFFFFF, bits)
    read_word(h, REG_FLASH_SEQUENCE, "update.write", 7, note="the record in use until the next power-on")
    read_word(h, REG_HOST_IP, "update.write", int.from_bytes(UNIT_A["ip"], "big"))
    power_cycle(h, None, "power-on after the new record")
    power_on_check(h, "update.taken", {0: (7, UNIT_A, True), 1: (8, UNIT_B, True)}, "new record")

    # a program inside the part runs on through a reset, and commands wait for it
    data = bytes(random.Random(3).randrange(256) for _ in range(256))
    erase(h, "update.runs_on", 0x500000, bits | COPY1_VALID | COPY1_USED)
    h.burst(FLASH_BUFFER, buffer_words(data), check="update.runs_on")
    state = flash_state(h)
    command(h, PROGRAM_PAGE, "update.runs_on", address=0x500000)
    reply = h.cmd("flashwait %d 400000 1" % (state["selects"] + 3))
    h.value("update.runs_on", "program transfer ended", int(reply[0] == "ok"), 1)
    h.wait(2000)
    # The reset cuts a status poll of the busy wait.
    h.cmd("flashset cut 1")
    h.cmd("reset ctrl 1")
    h.wait(200)
    h.cmd("reset ctrl 0")
    h.cmd("flashset cut 0")
    h.session, h.expected, h.stored = h.session + 1, 0, None
    h.write(REG_FLASH_CMD, READ_PAGE, check="update.runs_on", expect=BUSY, note="idle wait after the reset")
    read_word(h, REG_FLASH_STATUS, "update.runs_on", 0, mask=DONE | CAUSE, note="no completion after the reset")
    h.wait(60000)
    h.write(REG_FLASH_ADDR, 0x500000, check="update.runs_on")
    for _ in range(100):
        if either(h, fr.WRITE, REG_FLASH_CMD, [READ_PAGE], check="update.runs_on", note="idle wait") == OK:
            break
        h.wait(5000)
    wait_done(h, "update.runs_on", READ_PAGE, bits | COPY1_VALID | COPY1_USED)
    h.read(FLASH_BUFFER, 64, check="update.runs_on", expect_data=buffer_words(data))

    # the next record to copy 0, cut in the program transfer by a reset
    cut = record(9, UNIT_C)
    erase(h, "update.cut", COPY_BASE[0], bits | COPY1_VALID | COPY1_USED, unlocked=True)
    h.burst(FLASH_BUFFER, buffer_words(padded(cut)), check="update.cut")
    state = flash_state(h)
    command(h, PROGRAM_PAGE, "update.cut", address=COPY_BASE[0], unlocked=True)
    h.cmd("flashset cut 1")
    reply = h.cmd("flashwait %d 400000" % (state["selects"] + 3))
    h.value("update.cut", "program transfer began", int(reply[0] == "ok"), 1)
    h.wait(30000)
    reset_at = h.now()
    h.cmd("reset ctrl 1")
    h.wait(200)
    h.cmd("reset ctrl 0")
    h.cmd("flashset cut 0")
    h.session, h.expected, h.stored = h.session + 1, 0, None
    after = flash_state(h)
    if after and state:
        h.value("update.cut", "program transfer cut, page not programmed", after["cuts"] - state["cuts"], 1)
        h.value("update.cut", "programs sent", after["programs"] - state["programs"], 0)
        h.range("update.cut", "flash_cs_n rise after the reset request, ns",
                (after["last_deselect"] - reset_at) // NS if after["last_deselect"] > 0 else None,
                *select_rise_window())
    read_word(h, REG_FLASH_STATUS, "update.cut", 0, mask=DONE | CAUSE, note="no completion after the reset")
    power_cycle(h, None, "power-on after the cut record write")
    power_on_check(h, "update.older", {0: (9, UNIT_C, False), 1: (8, UNIT_B, True)}, "cut record")


# REQUESTS OF EITHER OUTCOME
def either(h, opcode, address, data=(), *, check, statuses=(OK, BUSY), note="", count=None, guess=None,
           nominal=None):
    """A request whose status may be any of statuses, all judged otherwise in full. Returns the status.
    The self-test oracle answers guess (the first status by default)."""
    session, sequence = h.session, h.expected
    words = count or 1
    guess = statuses[0] if guess is None else guess
    actual = h.request(opcode, address, list(data), count=count, check=check, expect=guess, note=note,
                       nominal=nominal)
    event = h.events[-1]
    event["expect_any"] = [fr.response(session, sequence, opcode, status, address,
                                       [0] * words if status == OK and opcode == fr.READ else []).hex()
                           for status in statuses]
    event["data_checked"] = False
    if actual is None:
        return None
    return actual["status"]


# COMMANDS: REFUSALS, A SECOND COMMAND, CRC AND THE WRITE ENABLE CAUSE
def refused(h, check, code, address=None, length=None, unlocked=False, status=ADDR, note=""):
    """A command refused: its status, no flash transfer, and the last accepted command unchanged."""
    before = flash_state(h)
    last = read_word(h, REG_FLASH_STATUS, check, nominal=0)
    command(h, code, check, address=address, length=length, unlocked=unlocked, expect=status, note=note)
    h.wait(3000)
    after = flash_state(h)
    h.value(check, note + ": no flash transfer", after["selects"] - before["selects"] if after and before else None, 0)
    read_word(h, REG_FLASH_STATUS, check, last or 0, mask=LAST_CMD | UNLOCKED, nominal=last or 0,
              note=note + ": last accepted command kept, unlock cleared")


def case_commands(h):
    wait_load(h)
    connect_at(h, UNIT_A, "commands.connect")
    bits = COPY0_VALID

    # erase and program refused in the golden slot, the top sector and the settings sectors
    for address in (GOLDEN, 0x4F0000, TOP):
        for unlocked in (False, True):
            refused(h, "commands.protected", ERASE_SECTOR, address, unlocked=unlocked,
                    note="erase 0x%06x%s" % (address, " with the unlock" if unlocked else ""))
    for address in (GOLDEN, 0x4FFF00, TOP, 0xFFFF00):
        for unlocked in (False, True):
            refused(h, "commands.protected", PROGRAM_PAGE, address, unlocked=unlocked,
                    note="program 0x%06x%s" % (address, " with the unlock" if unlocked else ""))
    for address in (COPY_BASE[0], COPY_BASE[1], COPY_BASE[1] + 0xFF00):
        refused(h, "commands.unlock", PROGRAM_PAGE, address, note="program 0x%06x without the unlock" % address)
    for address in COPY_BASE:
        refused(h, "commands.unlock", ERASE_SECTOR, address, note="erase 0x%06x without the unlock" % address)
    refused(h, "commands.unlock", RELOAD, note="reload without the unlock")

    # codes, alignment and CRC ranges
    for code in (0, 6, 7, 15):
        refused(h, "commands.codes", code, note="code %d" % code)
    refused(h, "commands.alignment", PROGRAM_PAGE, 0x000010, note="program with bits 7:0 set")
    refused(h, "commands.alignment", READ_PAGE, 0x000101, note="read page with bits 7:0 set")
    refused(h, "commands.alignment", ERASE_SECTOR, 0x018000, note="erase with bits 15:0 set")
    refused(h, "commands.alignment", CRC, 0x000000, 0, note="CRC of length 0")
    refused(h, "commands.alignment", CRC, 0xFFFF00, 0x101, note="CRC past 0xFFFFFF")
    refused(h, "commands.alignment", CRC, 0x000001, 0x1000000, note="CRC of 2^24 bytes from 1")

    # the unlock
    h.write(REG_FLASH_UNLOCK, 0x554E4C4A, check="commands.unlock_value", expect=ADDR, note="wrong unlock value")
    read_word(h, REG_FLASH_STATUS, "commands.unlock_value", 0, mask=UNLOCKED, note="still locked")
    unlock(h, "commands.unlock_value")
    read_word(h, REG_FLASH_STATUS, "commands.unlock_value", UNLOCKED, mask=UNLOCKED, note="unlocked")
    read_word(h, REG_FLASH_UNLOCK, "commands.unlock_value", 0, note="FLASH_UNLOCK reads 0")
    read_word(h, REG_FLASH_CMD, "commands.unlock_value", 0, note="FLASH_CMD reads 0")
    h.write(REG_FLASH_UNLOCK, 0, check="commands.unlock_value", expect=ADDR, note="other value clears it")
    read_word(h, REG_FLASH_STATUS, "commands.unlock_value", 0, mask=UNLOCKED, note="cleared")
    refused(h, "commands.unlock_value", ERASE_SECTOR, COPY_BASE[0], note="settings erase after the clearing value")

    # CRC over the whole record sector start and over an erased range
    crc_of(h, "commands.crc", COPY_BASE[0], 44, zlib.crc32(record(1, UNIT_A)) & 0xFFFFFFFF, bits)
    crc_of(h, "commands.crc", 0x500000, 1000, zlib.crc32(bytes([0xFF] * 1000)) & 0xFFFFFFFF, bits)
    crc_of(h, "commands.crc", 0xFFFF00, 0x100, zlib.crc32(bytes([0xFF] * 256)) & 0xFFFFFFFF, bits)

    # program and read back across the primary slot and the unused range
    rng = random.Random(11)
    pages = {}
    for address in (0x010000, 0x27FF00, 0x500000, 0xFCFF00):
        erase(h, "commands.program", address & 0xFF0000, bits)
        data = bytes(rng.randrange(256) for _ in range(256))
        write_page(h, "commands.program", address, data, bits)
        pages[address] = data
    for address, data in pages.items():
        read_page(h, "commands.program", address, data, bits)
    span = pages[0x010000][16:] + bytes([0xFF] * 40)
    crc_of(h, "commands.crc", 0x010010, len(span), zlib.crc32(span) & 0xFFFFFFFF, bits)

    # a second command while one runs
    erase_target = 0x500000
    h.write(REG_FLASH_ADDR, erase_target, check="commands.second")
    h.write(REG_FLASH_CMD, ERASE_SECTOR, check="commands.second")
    h.write(REG_FLASH_CMD, READ_PAGE, check="commands.second", expect=BUSY, note="read page while erasing")
    h.write(REG_FLASH_ADDR, 0x010000, check="commands.second", expect=BUSY, note="FLASH_ADDR while erasing")
    h.write(REG_FLASH_LENGTH, 16, check="commands.second", expect=BUSY, note="FLASH_LENGTH while erasing")
    unlock(h, "commands.second")
    h.write(REG_FLASH_CMD, RELOAD, check="commands.second", expect=BUSY, note="reload while erasing")
    read_word(h, REG_FLASH_STATUS, "commands.second", BUSY_BIT | (ERASE_SECTOR << 12),
              mask=BUSY_BIT | UNLOCKED | LAST_CMD, note="erase running, unlock cleared by the refused command")
    read_word(h, REG_FLASH_ADDR, "commands.second", erase_target, note="operand kept")
    wait_done(h, "commands.second", ERASE_SECTOR, bits, interval=10000.0)
    read_page(h, "commands.second", erase_target, bytes([0xFF] * 256), bits)
    read_page(h, "commands.second", 0x010000, pages[0x010000], bits)

    # write enable latch read clear
    h.burst(FLASH_BUFFER, buffer_words(pages[0x010000]), check="commands.cause2")
    before = flash_state(h)
    h.cmd("flashset deaf 1")
    command(h, PROGRAM_PAGE, "commands.cause2", address=0x520000)
    wait_done(h, "commands.cause2", PROGRAM_PAGE, bits, cause=2)
    h.cmd("flashset deaf 0")
    after = flash_state(h)
    h.value("commands.cause2", "no program sent", after["programs"] - before["programs"] if after and before else None, 0)
    read_page(h, "commands.cause2", 0x520000, bytes([0xFF] * 256), bits)


# PROGRAM TIMEOUT
def case_timeout(h):
    wait_load(h)
    connect_at(h, UNIT_A, "timeout.connect")
    bits = COPY0_VALID
    data = bytes(random.Random(5).randrange(256) for _ in range(256))
    h.burst(FLASH_BUFFER, buffer_words(data), check="timeout.program")
    state = flash_state(h)
    h.cmd("flashset hang 1")
    command(h, PROGRAM_PAGE, "timeout.program", address=0x030000)
    reply = h.cmd("flashwait %d 400000 1" % (state["selects"] + 3))
    h.value("timeout.program", "program transfer ended", int(reply[0] == "ok"), 1)
    program_end = flash_state(h)["last_deselect"] if not is_oracle(h) else h.now()
    h.wait(PROGRAM_TIMEOUT_NS - 200000.0)
    word = None
    seen = None
    for _ in range(40):
        word = read_word(h, REG_FLASH_STATUS, "timeout.program", nominal=(PROGRAM_PAGE << 12) | DONE | (1 << 2))
        if word is not None and not word & BUSY_BIT:
            seen = h.now()
            break
        h.wait(10000)
    h.value("timeout.program", "FLASH_STATUS after the timeout", word, (PROGRAM_PAGE << 12) | DONE | (1 << 2),
            BUSY_BIT | DONE | CAUSE | LAST_CMD)
    if is_oracle(h):
        seen = program_end + int((PROGRAM_TIMEOUT_NS + 20000.0) * NS)
    h.range("timeout.time", "end of the command after the program transfer, us",
            None if seen is None else (seen - program_end) // (1000 * NS),
            int(PROGRAM_TIMEOUT_NS / 1000), int(PROGRAM_TIMEOUT_NS / 1000) + 40)
    h.cmd("flashset hang 0")
    h.wait(1000)
    read_page(h, "timeout.after", 0x030000, data, bits)


# PAGE BUFFER LOCK AT ITS EDGES
def lock_edge(h, tag, code, target, fill, probe):
    """A buffer access sent so that the engine meets it around the end of the lock, bisected to one
    cycle. Returns the closest refused and carried-out offsets from the end of the flash transfer."""
    check = "buffer." + tag
    duration = {}

    def attempt(lead_ns):
        h.burst(FLASH_BUFFER, buffer_words(fill), check=check)
        state = flash_state(h)
        command(h, code, check, address=target)
        reply = h.cmd("flashwait %d 400000" % (state["selects"] + (3 if code == PROGRAM_PAGE else 1)))
        h.value(check, "buffer transfer began", int(reply[0] == "ok"), 1)
        now = flash_state(h)
        fall = now["last_select"] if now else h.now()
        if "ns" not in duration:
            h.cmd("flashwait %d 400000 1" % (state["selects"] + (3 if code == PROGRAM_PAGE else 1)))
            done = flash_state(h)
            duration["ns"] = (done["last_deselect"] - fall) / NS if done else 83220.0
            h.record(kind="note", check=check, text="buffer transfer %.1f ns" % duration["ns"])
            outcome = None
        else:
            end = fall + int(duration["ns"] * NS)
            h.wait_until(end - int(lead_ns * NS))
            opcode, address, data, nominal = probe()
            outcome = either(h, opcode, address, data, check=check, nominal=nominal,
                             guess=OK if lead_ns < 1000.0 else BUSY,
                             note="buffer access %.0f ns before the transfer ends" % lead_ns)
        wait_done(h, check, code, COPY0_VALID)
        return outcome

    attempt(0.0)
    results = {}

    def taken(lead_ns):
        results[lead_ns] = attempt(lead_ns)
        return results[lead_ns] == OK
    low, high = 0.0, 4000.0
    edges = None
    if taken(low) != taken(high):
        while high - low > CLK_CTRL_NS:
            middle = (low + high) / 2
            if taken(middle) == taken(low):
                low = middle
            else:
                high = middle
        edges = (low, high)
    h.value(check, "outcomes change between two leads one cycle apart", int(edges is not None), 1)
    return edges, results


def case_buffer(h):
    wait_load(h)
    connect_at(h, UNIT_A, "buffer.connect")
    bits = COPY0_VALID
    rng = random.Random(17)
    old = bytes(rng.randrange(256) for _ in range(256))
    new = bytes(rng.randrange(256) for _ in range(256))

    # right behind the acceptance of a program and of a page read
    for code, name in ((PROGRAM_PAGE, "program"), (READ_PAGE, "read")):
        target = 0x600000 if code == PROGRAM_PAGE else COPY_BASE[0]
        if code == PROGRAM_PAGE:
            erase(h, "buffer.accept", 0x600000, bits)
        h.burst(FLASH_BUFFER, buffer_words(old), check="buffer.accept")
        h.write(REG_FLASH_ADDR, target, check="buffer.accept")
        items = [misc_queued(h, fr.WRITE, REG_FLASH_CMD, [code]),
                 misc_queued(h, fr.WRITE, FLASH_BUFFER + 63, [0x12345678], expect=BUSY),
                 misc_queued(h, fr.READ, FLASH_BUFFER + 63, expect=BUSY),
                 misc_queued(h, fr.READ, REG_FLASH_STATUS, reply=[(code << 12) | BUSY_BIT | LOCKED | bits])]
        sent = [h.send_frame(raw, 96.0, [fr.response_frame(answer, unit=h.unit_id)]) for raw, answer in items]
        got = h.collect(60000.0, len(items))
        for index, ((raw, answer), span) in enumerate(zip(items, sent)):
            event = h.record(kind="request", check="buffer.accept", note="%s: queued request %d" % (name, index),
                             frame=raw.hex(), t_start=span[0], t_end=span[1], responses=got[index:index + 1],
                             expect=answer.hex(), data_checked=index == 3, replay=False,
                             mask=BUSY_BIT | LOCKED | LAST_CMD)
            event["unit_id"] = fr.identity_text(h.unit_id)
        wait_done(h, "buffer.accept", code, bits)
        if code == PROGRAM_PAGE:
            read_page(h, "buffer.accept", 0x600000, old, bits)
        else:
            h.read(FLASH_BUFFER, 64, check="buffer.accept", expect_data=buffer_words(padded(record(1, UNIT_A))))

    # the first cycle after the program transfer: a write of the last word must not reach the flash
    erase(h, "buffer.program_edge", 0x610000, bits)
    edges, _ = lock_edge(h, "program_edge", PROGRAM_PAGE, 0x610000, old,
                               lambda: (fr.WRITE, FLASH_BUFFER + 63, [0x0BADF00D], None))
    read_page(h, "buffer.program_edge", 0x610000, old, bits)

    # the first cycle after a page read: the last word read there is the new page's
    erase(h, "buffer.read_edge", 0x620000, bits)
    write_page(h, "buffer.read_edge", 0x620000, new, bits)
    last_word = int.from_bytes(new[252:256], "big")
    edges_read, _ = lock_edge(h, "read_edge", READ_PAGE, 0x620000, old,
                                    lambda: (fr.READ, FLASH_BUFFER + 63, [], [last_word]))
    for event in h.events:
        if event.get("check") == "buffer.read_edge" and event["kind"] == "request" and event.get("expect_any") \
                and event.get("actual") and event["actual"]["status"] == OK:
            h.value("buffer.read_edge", "%s: last word of the new page" % event["note"],
                    event["actual"]["data"][0] if event["actual"]["data"] else None, last_word)
    for name, found in (("program", edges), ("read", edges_read)):
        if found:
            h.record(kind="note", check="buffer." + name + "_edge",
                     text="%s: last refused %.0f ns and first carried out %.0f ns before the transfer ends" %
                     (name, found[0] if found[0] > found[1] else found[1], min(found)))


def misc_queued(h, opcode, address=0, data=(), expect=OK, reply=()):
    """Frame of a request sent without waiting, and its expected response, with the host's numbers
    moved on as if it had been answered."""
    data = list(data)
    count = len(data) if opcode in (fr.WRITE, fr.BURST) else 1
    payload = fr.request(h.session, h.expected, opcode, address, count, data)
    ident = h.unit_id or DEFAULT_ID
    raw = fr.udp_frame(payload, ident=h.next_ident(), dst_mac=ident[0], dst_ip=ident[1], dst_port=ident[2])
    if opcode == fr.READ and expect == OK and not reply:
        reply = [0]
    answer = fr.response(h.session, h.expected, opcode, expect, address, reply if expect == OK else [])
    h.expected = (h.expected + 1) & 0xFFFF
    h.stored = answer
    return raw, answer


# RELOAD
def send_expect(h, raw, payload, check, note, timeout=60000.0):
    """A frame built here, judged as a request against the response payload (None for no answer)."""
    start, end = h.send_frame(raw, 96.0, [fr.response_frame(payload, unit=h.unit_id)] if payload else [])
    got = h.collect(timeout, 1 if payload else 0)
    event = h.record(kind="request", check=check, note=note, frame=raw.hex(), t_start=start, t_end=end,
                     responses=got, expect=payload.hex() if payload else "", data_checked=True, mask=None,
                     replay=False)
    if payload is None:
        event["expect_any"] = [None]
    event["unit_id"] = fr.identity_text(h.unit_id or DEFAULT_ID)
    return got


def reload_frame(h):
    payload = fr.request(h.session, h.expected, fr.WRITE, REG_FLASH_CMD, 1, [RELOAD])
    ident = h.unit_id or DEFAULT_ID
    return fr.udp_frame(payload, ident=h.next_ident(), dst_mac=ident[0], dst_ip=ident[1], dst_port=ident[2])


def unanswered_status_frame(h):
    payload = fr.request(h.session, h.expected, fr.STATUS)
    ident = h.unit_id or DEFAULT_ID
    return fr.udp_frame(payload, ident=h.next_ident(), dst_mac=ident[0], dst_ip=ident[1], dst_port=ident[2])


def unanswered_status(h, check, note):
    send_expect(h, unanswered_status_frame(h), None, check, note, timeout=20000.0)


def reload_refused(h, check, note):
    unlock(h, check)
    h.write(REG_FLASH_CMD, RELOAD, check=check, expect=BUSY, note=note)
    read_word(h, REG_FLASH_STATUS, check, 0, mask=UNLOCKED, note=note + ": unlock cleared")
    state = flash_state(h)
    h.value(check, note + ": reload_n released", state["reload_n"] if state else None, 1)


def case_reload(h):
    import cases
    wait_load(h, 60000.0)
    h.unit_id = identity(UNIT_A)
    cases.bring_up(h)
    refused(h, "reload.unlock", RELOAD, note="reload without the unlock")

    # refused while armed, playing and calibrating
    h.burst(fr.PROGRAM_BASE, [1 << 31, 200000], check="reload.busy")
    cases.arm(h, "reload.busy")
    reload_refused(h, "reload.busy", "reload while armed")
    h.trigger("now", 0.0, cases.START_NS)
    h.poll("reload.busy", "STATE playing", fr.REG_STATE, cases.STATE_MASK, cases.PLAYING, tries=20, interval=500.0)
    reload_refused(h, "reload.busy", "reload while playing")
    h.request(fr.ABORT, check="reload.busy")
    h.poll("reload.busy", "STATE idle", fr.REG_STATE, cases.STATE_MASK, cases.IDLE, tries=20, interval=2000.0)
    h.request(fr.CALIBRATE, check="reload.busy")
    h.poll("reload.busy", "STATE calibrating", fr.REG_STATE, cases.STATE_MASK, cases.CALIBRATING, tries=20,
           interval=500.0)
    reload_refused(h, "reload.busy", "reload while calibrating")
    h.request(fr.ABORT, check="reload.busy")
    h.poll("reload.busy", "STATE idle", fr.REG_STATE, cases.STATE_MASK, cases.IDLE, tries=40, interval=5000.0)

    # carried out through a clk_ctrl reset: no request taken after it, reload_n low, then session 1
    unlock(h, "reload.reset")
    h.write(REG_FLASH_CMD, RELOAD, check="reload.reset")
    queued = unanswered_status_frame(h)
    send_expect(h, queued, None, "reload.reset", "request after the reload's answer", timeout=20000.0)
    h.cmd("reset ctrl 1")
    h.wait(200)
    h.cmd("reset ctrl 0")
    unanswered_status(h, "reload.reset", "request after the clk_ctrl reset")
    reply = h.cmd("reloadwait 150000")
    h.value("reload.reset", "reload_n low after the clk_ctrl reset", int(reply[0] == "ok"), 1)
    power_cycle(h, None, "reload through a clk_ctrl reset")
    wait_load(h)
    words = connect_at(h, UNIT_A, "reload.reset")
    h.value("reload.reset", "EXECUTED 0 after the reload", words[4] if words else None, 0, 0xFFFF)
    h.executed = 0

    # answer delivered: nothing answered after it, reload_n low RELOAD_DELAY after it, then session 1
    unlock(h, "reload.delivered")
    actual = h.write(REG_FLASH_CMD, RELOAD, check="reload.delivered")
    event = h.events[-1]
    answer_end = None
    if event["responses"]:
        at, _, text = event["responses"][0]
        answer_end = at + len(text) // 2 * 8 * NS
    unanswered_status(h, "reload.delivered", "request after the reload's answer")
    reply = h.cmd("reloadwait 200000")
    fell = int(reply[2]) if reply[0] == "ok" else None
    h.range("reload.delay", "reload_n low after the end of the answer, ns",
            None if fell is None or answer_end is None else (fell - answer_end) // NS,
            int(RELOAD_DELAY_NS) - 2000, int(RELOAD_DELAY_NS))
    h.wait(10000)
    state = flash_state(h)
    h.value("reload.delivered", "reload_n held low", state["reload_n"] if state else None, 0)
    power_cycle(h, None, "reload with its answer delivered")
    wait_load(h)
    words = connect_at(h, UNIT_A, "reload.delivered")
    h.value("reload.delivered", "EXECUTED 0 after the reload", words[4] if words else None, 0, 0xFFFF)

    # answer lost: the retransmission goes unanswered, and after the reconfiguration gets SEQ
    unlock(h, "reload.lost")
    session, sequence = h.session, h.expected
    raw = reload_frame(h)
    answer = fr.response(session, sequence, fr.WRITE, OK, REG_FLASH_CMD)
    send_expect(h, raw, answer, "reload.lost", "reload, answer lost on the way back")
    send_expect(h, raw, None, "reload.lost", "retransmitted reload before the reconfiguration")
    reply = h.cmd("reloadwait 200000")
    h.value("reload.lost", "reload_n low", int(reply[0] == "ok"), 1)
    power_cycle(h, None, "reload with its answer lost")
    wait_load(h)
    unit_word = (1 << 16) | 0
    status = SEQ if session == 1 else SESSION
    send_expect(h, raw, fr.response(session, sequence, fr.WRITE, status, REG_FLASH_CMD, [unit_word]), "reload.lost",
                "retransmitted reload after the reconfiguration")
    words = connect_at(h, UNIT_A, "reload.lost")
    h.value("reload.lost", "EXECUTED 0 in the new session", words[4] if words else None, 0, 0xFFFF)
    h.executed = 0


# FULL PRIMARY SLOT
# clk_sample is stopped while the slot is written and checked, which leaves the
# flash path in clk_ctrl alone and makes the run about six times faster.
SLOT_BYTES = 40 * 65536
SLOT_PROGRAM_NS = 20000.0
SLOT_ERASE_NS = 1000000.0
PAGE_CYCLES = 4250              # write enable, latch read and program transfer of one page


def dump_bytes(path, length):
    """The first length bytes of a sparse hex image, erased bytes as 0xFF."""
    found = bytearray([0xFF] * length)
    address = 0
    for line in pathlib.Path(path).read_text().split():
        if line.startswith("@"):
            address = int(line[1:], 16)
        else:
            if address < length:
                found[address] = int(line, 16)
            address += 1
    return bytes(found)


def case_slot(h):
    wait_load(h)
    connect_at(h, UNIT_A, "slot.connect")
    bits = COPY0_VALID
    # The self-test oracle writes two sectors, enough to exercise the checks.
    size = 2 * 65536 if is_oracle(h) else SLOT_BYTES
    data = random.Random(29).randbytes(size)

    # The unit returns to the reference by itself once lock has held 1 ms. clk_sample is stopped only
    # after that, because a DCSC switch into a clock the testbench holds stopped would meet a sample
    # domain that cannot take its reset.
    h.poll("slot.connect", "CLK_STATUS fallback clear before clk_sample is stopped", fr.REG_CLK_STATUS, 0x4, 0,
           tries=64, interval=20000.0, nominal=0x2B)
    h.cmd("stopclk 1")
    started = h.now()
    for sector in range(size // 65536):
        erase(h, "slot.erase", sector << 16, bits, limit_ns=SLOT_ERASE_NS * 3)
    erased = h.now()

    page_times = []
    for page in range(size // 256):
        chunk = data[page * 256:(page + 1) * 256]
        h.burst(FLASH_BUFFER, buffer_words(chunk), check="slot.program")
        h.write(REG_FLASH_ADDR, page * 256, check="slot.program")
        h.cmd("flashmark")
        h.write(REG_FLASH_CMD, PROGRAM_PAGE, check="slot.program")
        h.wait(85000.0 + SLOT_PROGRAM_NS)
        wait_done(h, "slot.program", PROGRAM_PAGE, bits, interval=1000.0)
        state = flash_state(h)
        if state and state["first_select"] > 0:
            page_times.append((state["last_deselect"] - state["first_select"]) / NS)
    programmed = h.now()

    crc_of(h, "slot.crc", 0, size, zlib.crc32(data) & 0xFFFFFFFF, bits, limit_ns=1.0e9)
    checked = h.now()
    h.cmd("stopclk 0")

    # figures of the unit's own share
    if is_oracle(h):
        page_times = [PAGE_CYCLES * CLK_CTRL_NS + SLOT_PROGRAM_NS + 800.0] * (size // 256)
    mean = sum(page_times) / len(page_times) if page_times else None
    low = PAGE_CYCLES * CLK_CTRL_NS * (1 - 1e-4) + SLOT_PROGRAM_NS
    h.range("slot.page_time", "mean unit time per page, ns", None if mean is None else int(mean), int(low),
            int(low + 2000))
    h.range("slot.page_time", "longest unit time per page, ns", int(max(page_times)) if page_times else None,
            int(low), int(low + 2000))
    h.record(kind="note", check="slot.page_time",
             text="part times %.0f us per page and %.0f us per sector; unit time per page %.2f us mean, %.2f us "
                  "longest; erase %.3f ms, program %.3f ms, CRC %.3f ms, slot %.3f ms" % (
                      SLOT_PROGRAM_NS / 1000, SLOT_ERASE_NS / 1000, (mean or 0) / 1000,
                      max(page_times or [0]) / 1000, (erased - started) / NS / 1e6,
                      (programmed - erased) / NS / 1e6, (checked - programmed) / NS / 1e6,
                      (checked - started) / NS / 1e6))

    # reload, then the image as the flash holds it
    h.wait(20000)
    unlock(h, "slot.reload")
    h.write(REG_FLASH_CMD, RELOAD, check="slot.reload")
    reply = h.cmd("reloadwait 200000")
    h.value("slot.reload", "reload_n low", int(reply[0] == "ok"), 1)
    power_cycle(h, None, "reload after the slot update")
    if not is_oracle(h):
        held = dump_bytes(h.backend.outdir / "flash.hex", SLOT_BYTES)
        h.value("slot.image", "slot in the flash equal to the image sent", int(held == data), 1)
    else:
        h.value("slot.image", "slot in the flash equal to the image sent", 1, 1)
    wait_load(h)
    connect_at(h, UNIT_A, "slot.reload")
    load_status(h, "slot.reload", 1, bits, "after the reload")


# RUNS
SHORT_TIMES = ["+flash_erase_ns=100000", "+flash_program_ns=20000"]


def flash_run(case, copies, extra=(), lock_phase=0, **options):
    spec = {"case": case, "lock_phase": lock_phase, "plain": True, "oracle": FlashOracle, "ref_stopped": True,
            "setup": setup(record_contents(copies), extra)}
    spec.update(options)
    return spec


RUNS = {
    "flash_records_a": flash_run(records_case(RECORDS_FIRST), RECORD_POWER_ONS[RECORDS_FIRST[0]]),
    "flash_records_b": flash_run(records_case(RECORDS_SECOND), RECORD_POWER_ONS[RECORDS_SECOND[0]], lock_phase=1),
    "flash_load": flash_run(case_load, {0: (5, UNIT_A, True)}),
    "flash_update": flash_run(case_update, {0: (7, UNIT_A, True)},
                              ["+flash_erase_ns=200000", "+flash_program_ns=50000"], lock_phase=1),
    "flash_commands": flash_run(case_commands, {0: (1, UNIT_A, True)}, SHORT_TIMES),
    "flash_buffer": flash_run(case_buffer, {0: (1, UNIT_A, True)}, SHORT_TIMES, lock_phase=1),
    "flash_timeout": flash_run(case_timeout, {0: (1, UNIT_A, True)}, SHORT_TIMES),
    "flash_reload": flash_run(case_reload, {0: (3, UNIT_A, True)}, SHORT_TIMES, lock_phase=1),
}
LONG_RUNS = {
    "flash_slot": flash_run(case_slot, {0: (1, UNIT_A, True)},
                            ["+flash_erase_ns=%g" % SLOT_ERASE_NS, "+flash_program_ns=%g" % SLOT_PROGRAM_NS],
                            wall_limit=6 * 3600.0, slow=True),
}


def checks():
    found = {
        "flash_records_a": ["records." + name for name in RECORDS_FIRST],
        "flash_records_b": ["records." + name for name in RECORDS_SECOND],
        "flash_load": ["load.traffic", "load.transfers", "load.after_reset", "load.unlock"] +
                      ["load.reset." + tag for tag in ("status", "jedec_id", "copy0", "copy1", "writes_0", "writes_1",
                                                       "writes_2", "writes_3", "sample_in_writes")],
        "flash_update": ["update.connect", "update.locked", "update.write", "update.taken", "update.runs_on",
                         "update.cut", "update.older"],
        "flash_commands": ["commands.connect", "commands.protected", "commands.unlock", "commands.codes",
                           "commands.alignment", "commands.unlock_value", "commands.crc", "commands.program",
                           "commands.second", "commands.cause2"],
        "flash_buffer": ["buffer.connect", "buffer.accept", "buffer.program_edge", "buffer.read_edge"],
        "flash_timeout": ["timeout.connect", "timeout.program", "timeout.time", "timeout.after"],
        "flash_slot": ["slot.connect", "slot.erase", "slot.program", "slot.crc", "slot.page_time", "slot.reload",
                       "slot.image"],
        "flash_reload": ["reload.unlock", "reload.busy", "reload.reset", "reload.delivered", "reload.delay",
                         "reload.lost", "session.power_on", "bringup.reference"],
    }
    return {name: names + ["drift.clocks"] for name, names in found.items()}
