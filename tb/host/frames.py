import struct
import zlib

UNIT_MAC = bytes.fromhex("024157000001")
UNIT_IP = bytes([192, 0, 2, 50])
UNIT_PORT = 0x4157
HOST_MAC = bytes.fromhex("020000000a01")
HOST_IP = bytes([192, 0, 2, 10])
HOST_PORT = 50000
MAGIC = 0x4157

PREAMBLE = bytes([0x55] * 7 + [0xD5])

# OPCODES AND STATUS
WRITE, READ, BURST, ARM, ABORT, CALIBRATE, STATUS = 0x01, 0x02, 0x03, 0x10, 0x11, 0x12, 0x13
OK, SEQ, SESSION, BUSY, ADDR, FORMAT, RESET, FALLBACK = range(8)
STATUS_NAMES = ["OK", "SEQ", "SESSION", "BUSY", "ADDR", "FORMAT", "RESET", "FALLBACK"]

# REGISTERS
REG_ID, REG_STATE, REG_SHOTS_DONE, REG_CMD, REG_TRIG_MISSED = 0x00000, 0x00001, 0x00002, 0x00004, 0x00005
REG_SHOTS, REG_START_DELAY, REG_TRIG_CTRL, REG_TRIG_HOLDOFF = 0x00008, 0x00009, 0x0000A, 0x0000B
REG_CAL_TONE_1, REG_CAL_TONE_2, REG_CAL_TONE_3, REG_CAL_FREQ = 0x00010, 0x00011, 0x00012, 0x00013
REG_CAL_LEVEL, REG_CAL_COUNT, REG_CAL_SETTLE = 0x00014, 0x00015, 0x00016
REG_LOOP = 0x00020
PROGRAM_BASE = 0x00800
REG_CLK_STATUS, REG_CLK_CMD, REG_SESSION = 0xF0000, 0xF0001, 0xF0002
REG_RX_FRAMES, REG_RX_ERRORS, REG_RX_OTHER = 0xF0003, 0xF0004, 0xF0007


def region(slot, offset):
    return 0x80000 | (slot << 15) | offset


def fcs(body):
    return struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def ip_checksum(header):
    if len(header) % 2:
        header += b"\0"
    total = sum(struct.unpack("!%dH" % (len(header) // 2), header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def udp_checksum(src_ip, dst_ip, udp):
    pseudo = src_ip + dst_ip + struct.pack("!BBH", 0, 17, len(udp))
    value = ip_checksum(pseudo + udp)
    return value or 0xFFFF


def ethernet(dst, src, ethertype, payload, pad=True, bad_fcs=False):
    body = dst + src + struct.pack("!H", ethertype) + payload
    if pad and len(body) < 60:
        body += bytes(60 - len(body))
    check = fcs(body)
    if bad_fcs:
        check = bytes([check[0] ^ 0x01]) + check[1:]
    return PREAMBLE + body + check


def udp_frame(payload, src_port=HOST_PORT, dst_port=UNIT_PORT, dst_mac=UNIT_MAC,
              dst_ip=UNIT_IP, src_mac=HOST_MAC, src_ip=HOST_IP, ident=0,
              bad_ip_checksum=False, with_udp_checksum=False, bad_udp_checksum=False,
              ip_options=b"", fragment=False, bad_fcs=False):
    udp = struct.pack("!HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    if with_udp_checksum:
        value = udp_checksum(src_ip, dst_ip, udp)
        if bad_udp_checksum:
            value ^= 0x0100
        udp = udp[:6] + struct.pack("!H", value) + udp[8:]
    ihl = 5 + len(ip_options) // 4
    flags = 0x2000 if fragment else 0x4000
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, ihl * 4 + len(udp), ident & 0xFFFF,
                         flags, 64, 17, 0, src_ip, dst_ip) + ip_options
    value = ip_checksum(header)
    if bad_ip_checksum:
        value ^= 0x0010
    header = header[:10] + struct.pack("!H", value) + header[12:]
    return ethernet(dst_mac, src_mac, 0x0800, header + udp, bad_fcs=bad_fcs)


def arp_request(target_ip=UNIT_IP, src_mac=HOST_MAC, src_ip=HOST_IP):
    payload = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, src_mac, src_ip, bytes(6), target_ip)
    return ethernet(b"\xff" * 6, src_mac, 0x0806, payload)


def arp_reply_expected(src_mac=HOST_MAC, src_ip=HOST_IP, unit_mac=UNIT_MAC, unit_ip=UNIT_IP):
    payload = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, unit_mac, unit_ip, src_mac, src_ip)
    return ethernet(src_mac, unit_mac, 0x0806, payload)


def request(session, sequence, opcode, address=0, count=0, data=(), flags=0, reserved=0):
    payload = struct.pack("!HHHBBIHH", MAGIC, session & 0xFFFF, sequence & 0xFFFF, opcode,
                          flags, address, count, reserved)
    return payload + b"".join(struct.pack("!I", word & 0xFFFFFFFF) for word in data)


def response(session, sequence, opcode, status, address, data=()):
    payload = struct.pack("!HHHBBIHH", MAGIC, session & 0xFFFF, sequence & 0xFFFF, opcode,
                          status, address, len(data), 0)
    return payload + b"".join(struct.pack("!I", word & 0xFFFFFFFF) for word in data)


def response_frame(payload, ident=None, dst_mac=HOST_MAC, dst_ip=HOST_IP, dst_port=HOST_PORT, unit=None):
    # The identification field of a response is not specified, so the
    # expectation leaves it to the comparison to copy it from the frame seen.
    unit_mac, unit_ip, unit_port = unit or (UNIT_MAC, UNIT_IP, UNIT_PORT)
    return udp_frame(payload, src_port=unit_port, dst_port=dst_port, dst_mac=dst_mac,
                     dst_ip=dst_ip, src_mac=unit_mac, src_ip=unit_ip, ident=ident or 0)


# IDENTITY
# A unit loaded from a settings record answers at its stored addresses. Events
# carry them as hex text, so the checker judges each frame against its own unit.
def identity_text(unit):
    return [unit[0].hex(), unit[1].hex(), unit[2]]


def identity_of(text):
    if not text:
        return UNIT_MAC, UNIT_IP, UNIT_PORT
    return bytes.fromhex(text[0]), bytes.fromhex(text[1]), int(text[2])


class FrameError(Exception):
    pass


def parse(raw):
    """Split a frame seen at the pins into its layers, checking every layer."""
    if raw[:8] != PREAMBLE:
        raise FrameError("preamble or SFD wrong: %s" % raw[:8].hex())
    body, check = raw[8:-4], raw[-4:]
    if len(body) < 60:
        raise FrameError("frame of %d bytes is shorter than the Ethernet minimum" % (len(body) + 4))
    if fcs(body) != check:
        raise FrameError("FCS wrong")
    out = {"dst": body[0:6], "src": body[6:12], "type": struct.unpack("!H", body[12:14])[0]}
    payload = body[14:]
    if out["type"] == 0x0806:
        fields = struct.unpack("!HHBBH6s4s6s4s", payload[:28])
        out["arp"] = {"op": fields[4], "sha": fields[5], "spa": fields[6], "tha": fields[7], "tpa": fields[8]}
        return out
    if out["type"] != 0x0800:
        raise FrameError("unexpected ethertype 0x%04x" % out["type"])
    ihl = (payload[0] & 15) * 4
    header = payload[:ihl]
    if payload[0] >> 4 != 4 or ihl != 20:
        raise FrameError("IPv4 version or header length wrong")
    if ip_checksum(header) != 0:
        raise FrameError("IPv4 header checksum wrong")
    total = struct.unpack("!H", header[2:4])[0]
    out["ip"] = {"src": header[12:16], "dst": header[16:20], "proto": header[9],
                 "ident": struct.unpack("!H", header[4:6])[0], "total": total,
                 "flags": struct.unpack("!H", header[6:8])[0], "ttl": header[8]}
    udp = payload[ihl:total]
    if header[9] != 17 or len(udp) < 8:
        raise FrameError("not a UDP datagram")
    src_port, dst_port, length, checksum = struct.unpack("!HHHH", udp[:8])
    if length != len(udp):
        raise FrameError("UDP length %d against IPv4 length %d" % (length, len(udp)))
    out["udp"] = {"src": src_port, "dst": dst_port, "checksum": checksum}
    out["payload"] = udp[8:]
    return out


def parse_response(payload):
    if len(payload) < 16:
        raise FrameError("response payload of %d bytes" % len(payload))
    magic, session, sequence, opcode, status, address, count, zero = struct.unpack("!HHHBBIHH", payload[:16])
    if magic != MAGIC:
        raise FrameError("magic 0x%04x" % magic)
    if len(payload) != 16 + 4 * count:
        raise FrameError("payload of %d bytes for a count of %d" % (len(payload), count))
    data = list(struct.unpack("!%dI" % count, payload[16:]))
    return {"session": session, "sequence": sequence, "opcode": opcode, "status": status,
            "address": address, "count": count, "zero": zero, "data": data}
