#!/usr/bin/env python3
import argparse
import ipaddress
import re
import struct
import sys
import zlib
from pathlib import Path

# FLASH MAP
FLASH_SIZE = 16 << 20
SECTOR = 64 << 10
SLOT = 2 << 20
PRIMARY = 0x000000
GOLDEN = 0x200000
SETTINGS = (0xFD0000, 0xFE0000)
JUMP_SECTOR = 0xFF0000
IMAGE_PAD = 256

# SETTINGS RECORD
MAGIC = 0x41575352
VERSION = 1
LENGTH = 44
LAYOUT = struct.Struct(">IHHI6sHIIIII")

FIELD_MASKS = {
    "trig_ctrl": 0x7F07,       # 0 master, 1 falling edge, 2 feedback, 14:8 DELAYF taps
    "start_delay": 0xFFF,
    "trig_holdoff": 0xFFFFFFFF,
    "loop": 0xF,
    "sequence": 0xFFFFFFFF,
}


class RecordError(Exception):
    pass


def parse_mac(text):
    if not re.fullmatch(r"[0-9A-Fa-f]{2}(:[0-9A-Fa-f]{2}){5}", text):
        raise RecordError(f"MAC address '{text}' is not six hex octets separated by colons")
    value = bytes(int(octet, 16) for octet in text.split(":"))
    if value[0] & 1:
        raise RecordError(f"MAC address {text} is a group address")
    if value == bytes(6):
        raise RecordError("MAC address is all zeros")
    return value


def format_mac(value):
    return ":".join(f"{octet:02x}" for octet in value)


def parse_ip(text):
    try:
        address = ipaddress.IPv4Address(text)
    except ValueError:
        raise RecordError(f"IPv4 address '{text}' is not a dotted quad")
    if address.is_multicast or address.is_unspecified or str(address) == "255.255.255.255":
        raise RecordError(f"IPv4 address {text} is not a unicast host address")
    return int(address)


def parse_number(name, text):
    try:
        value = int(str(text), 0)
    except ValueError:
        raise RecordError(f"{name} '{text}' is not an integer")
    mask = FIELD_MASKS[name]
    if value < 0 or value & ~mask:
        raise RecordError(f"{name} 0x{value:X} has bits outside its field (mask 0x{mask:X})")
    return value


def encode(mac, ip, port, trig_ctrl, start_delay, trig_holdoff, loop, sequence):
    if not 1 <= port <= 0xFFFF:
        raise RecordError(f"UDP port {port} out of range 1 to 65535")
    body = LAYOUT.pack(MAGIC, VERSION, LENGTH, sequence, mac, port, ip,
                       trig_ctrl, start_delay, trig_holdoff, loop)
    return body + struct.pack(">I", zlib.crc32(body))


def decode(data):
    """Fields of a valid copy, or RecordError naming the first check that fails."""
    if len(data) < LENGTH:
        raise RecordError(f"copy has {len(data)} bytes, a record has {LENGTH}")
    magic, version, length, sequence, mac, port, ip, trig_ctrl, start_delay, trig_holdoff, loop = \
        LAYOUT.unpack(data[:LENGTH - 4])
    if magic != MAGIC:
        raise RecordError(f"magic 0x{magic:08X}, expected 0x{MAGIC:08X}")
    if version != VERSION:
        raise RecordError(f"format version {version}, expected {VERSION}")
    if length != LENGTH:
        raise RecordError(f"record length {length}, expected {LENGTH}")
    stored = struct.unpack(">I", data[LENGTH - 4:LENGTH])[0]
    computed = zlib.crc32(data[:LENGTH - 4])
    if stored != computed:
        raise RecordError(f"CRC 0x{stored:08X} stored, 0x{computed:08X} computed")
    return {"sequence": sequence, "mac": format_mac(mac), "ip": str(ipaddress.IPv4Address(ip)), "port": port,
            "trig_ctrl": trig_ctrl, "start_delay": start_delay, "trig_holdoff": trig_holdoff, "loop": loop}


def describe(fields):
    return (f"sequence {fields['sequence']}, MAC {fields['mac']}, IPv4 {fields['ip']}, UDP port {fields['port']}, "
            f"TRIG_CTRL 0x{fields['trig_ctrl']:X}, START_DELAY {fields['start_delay']}, "
            f"TRIG_HOLDOFF {fields['trig_holdoff']}, LOOP 0x{fields['loop']:X}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("encode", help="write one 44-byte record")
    writer.add_argument("--mac", required=True)
    writer.add_argument("--ip", required=True)
    writer.add_argument("--port", required=True)
    writer.add_argument("--trig-ctrl", default="0")
    writer.add_argument("--start-delay", default="0")
    writer.add_argument("--trig-holdoff", default="0")
    writer.add_argument("--loop", default="0")
    writer.add_argument("--sequence", default="1")
    writer.add_argument("-o", "--output", required=True)
    reader = commands.add_parser("decode", help="decode the record at an offset of a file")
    reader.add_argument("file")
    reader.add_argument("--offset", default="0")
    arguments = parser.parse_args()

    try:
        if arguments.command == "encode":
            port = arguments.port
            try:
                port = int(port, 0)
            except ValueError:
                raise RecordError(f"UDP port '{port}' is not an integer")
            record = encode(parse_mac(arguments.mac), parse_ip(arguments.ip), port,
                            parse_number("trig_ctrl", arguments.trig_ctrl),
                            parse_number("start_delay", arguments.start_delay),
                            parse_number("trig_holdoff", arguments.trig_holdoff),
                            parse_number("loop", arguments.loop),
                            parse_number("sequence", arguments.sequence))
            Path(arguments.output).write_bytes(record)
            print(f"flash_record: {describe(decode(record))}, CRC 0x{zlib.crc32(record[:LENGTH - 4]):08X}")
        else:
            offset = int(arguments.offset, 0)
            data = Path(arguments.file).read_bytes()[offset:offset + LENGTH]
            print(f"flash_record: at 0x{offset:06X} {describe(decode(data))}")
    except (RecordError, OSError) as problem:
        print(f"flash_record: FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
