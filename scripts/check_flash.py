#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flash_record as record
from flash_record import FLASH_SIZE, GOLDEN, IMAGE_PAD, JUMP_SECTOR, PRIMARY, SECTOR, SETTINGS, SLOT

TRELLIS_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE = "LFE5U-85F"
BOOT_TILE = "EFB1_PICB1"

PREAMBLE = b"\xff\xff\xbd\xb3"
MULTIBOOT = 0x00100000        # control register 0 bit that makes the device keep BOOTADDR

# BITSTREAM COMMANDS
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
CONTROL_0 = 0x22
INIT_ADDRESS = 0x46
FRAMES_PLAIN = 0x82
FRAMES_COMPRESSED = 0x80
USERCODE = 0xC2
EBR_ADDRESS = 0xF6
EBR_WRITE = 0xB2
DONE = 0x5E
JUMP = 0x7E
DUMMY = 0xFF


class FlashError(Exception):
    pass


def crc16_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC16 = crc16_table()


def crc16(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16[(crc >> 8) ^ byte]
    return crc


# DEVICE DATABASE

def load_device():
    devices = json.loads((TRELLIS_DB / "devices.json").read_text())
    info = devices["families"]["ECP5"]["devices"][DEVICE]
    grid = json.loads((TRELLIS_DB / "ECP5" / DEVICE / "tilegrid.json").read_text())
    tiles = [tile for name, tile in grid.items() if name.endswith(":" + BOOT_TILE)]
    if len(tiles) != 1:
        raise FlashError(f"{len(tiles)} {BOOT_TILE} tiles in the device database")
    bits = (TRELLIS_DB / "ECP5" / "tiledata" / BOOT_TILE / "bits.db").read_text()
    match = re.search(r"^\.config BOOTADDR \d+\n((?:F\d+B\d+\n)+)", bits, re.M)
    if not match:
        raise FlashError(f"no BOOTADDR word in the {BOOT_TILE} bit database")
    positions = [tuple(map(int, re.fullmatch(r"F(\d+)B(\d+)", line).groups())) for line in match.group(1).split()]
    boot_bits = [(tiles[0]["start_frame"] + frame, tiles[0]["start_bit"] + bit) for frame, bit in positions]
    frame_bits = info["bits_per_frame"] + info["pad_bits_before_frame"] + info["pad_bits_after_frame"]
    return {"idcode": int(info["idcode"], 16), "frames": info["frames"], "frame_bytes": frame_bits // 8,
            "pad_after": info["pad_bits_after_frame"], "boot_bits": boot_bits}


# IMAGE

def parse_image(flash, start, limit, device):
    """Length (from the slot start, pad included) and boot address of the image in one slot."""
    if flash[start:start + IMAGE_PAD] != b"\xff" * IMAGE_PAD:
        raise FlashError(f"the {IMAGE_PAD} bytes at 0x{start:06X} are not erased padding")
    position = start + IMAGE_PAD
    if flash[position:position + 2] != b"\xff\x00":
        raise FlashError(f"no bitstream header at 0x{position:06X} after the padding")
    header_end = flash.find(b"\x00\xff", position + 1, position + 1024)
    if header_end < 0:
        raise FlashError(f"unterminated bitstream header at 0x{position:06X}")
    position = header_end + 2
    if flash[position:position + 4] != PREAMBLE:
        raise FlashError(f"no preamble at 0x{position:06X}, found {flash[position:position + 4].hex()}")
    position += 4

    crc = None

    # Dummy bytes between commands stay out of the CRC, every other byte after the reset is in it.
    def take(count, checked=True):
        nonlocal position, crc
        if position + count > limit:
            raise FlashError(f"image at 0x{start:06X} runs past 0x{limit:06X}")
        data = flash[position:position + count]
        position += count
        if checked and crc is not None:
            crc = crc16(data, crc)
        return data

    def crc_good(what):
        if crc != 0:
            raise FlashError(f"CRC of {what} fails at 0x{position:06X}")

    idcode = control = frames = usercode = None
    boot_address = None
    ebr_blocks = 0
    while True:
        command = take(1, checked=False)[0]
        if command == DUMMY:
            continue
        where = f"0x{position - 1:06X}"
        if crc is not None:
            crc = crc16(bytes([command]), crc)
        if command == RESET_CRC:
            take(3)
            crc = 0
        elif crc is None:
            raise FlashError(f"command 0x{command:02X} at {where} before the CRC reset")
        elif command == VERIFY_ID:
            take(3)
            idcode = int.from_bytes(take(4), "big")
            if idcode != device["idcode"]:
                raise FlashError(f"IDCODE 0x{idcode:08X} at {where}, the {DEVICE} is 0x{device['idcode']:08X}")
        elif command == CONTROL_0:
            take(3)
            control = int.from_bytes(take(4), "big")
        elif command == INIT_ADDRESS:
            take(3)
        elif command == FRAMES_COMPRESSED:
            raise FlashError(f"compressed frames at {where}, a slot holds an uncompressed image")
        elif command == FRAMES_PLAIN:
            options = take(3)
            frames = int.from_bytes(options[1:3], "big")
            if frames != device["frames"]:
                raise FlashError(f"{frames} frames at {where}, the {DEVICE} has {device['frames']}")
            wanted = {}
            for bit_index, (frame, bit) in enumerate(device["boot_bits"]):
                wanted.setdefault(frames - 1 - frame, []).append((bit_index, bit))
            boot_address = 0
            data_bytes = device["frame_bytes"]
            for index in range(frames):
                chunk = take(data_bytes + 2)
                crc_good(f"frame {index}")
                if take(1)[0] != DUMMY:
                    raise FlashError(f"frame {index} of the image at 0x{start:06X} ends without its dummy byte")
                for bit_index, bit in wanted.get(index, []):
                    offset = bit + device["pad_after"]
                    if chunk[data_bytes - 1 - offset // 8] >> (offset % 8) & 1:
                        boot_address |= 1 << bit_index
        elif command == USERCODE:
            take(3)
            usercode = int.from_bytes(take(4), "big")
            take(2)
            crc_good("the usercode")
        elif command == EBR_ADDRESS:
            take(7)
        elif command == EBR_WRITE:
            options = take(3)
            take(int.from_bytes(options[1:3], "big") * 9 + 2)
            crc_good("block RAM data")
            ebr_blocks += 1
        elif command == DONE:
            take(3)
            break
        else:
            raise FlashError(f"unknown bitstream command 0x{command:02X} at {where}")

    if None in (idcode, control, frames, usercode):
        raise FlashError(f"image at 0x{start:06X} lacks its IDCODE, control, frames or usercode")
    if take(4) != b"\xff" * 4:
        raise FlashError(f"no trailing padding after the image at 0x{start:06X}")
    return {"length": position - start, "boot": boot_address << 16, "multiboot": bool(control & MULTIBOOT),
            "control": control, "ebr_blocks": ebr_blocks, "end": position}


def parse_jump(page, base):
    """Target address of the jump command in one page."""
    index = page.find(PREAMBLE)
    if index < 0:
        raise FlashError(f"no preamble in the jump page at 0x{base:06X}")
    if page[:index] != b"\xff" * index:
        raise FlashError(f"the jump page at 0x{base:06X} does not start with dummy bytes")
    position = index + 4
    while page[position] == DUMMY:
        position += 1
    if page[position] == CONTROL_0:
        position += 8
    if page[position] != JUMP or page[position + 1:position + 4] != bytes(3):
        raise FlashError(f"no jump command at 0x{base + position:06X}")
    target = int.from_bytes(page[position + 5:position + 8], "big")
    end = position + 8
    if page[end:] != b"\xff" * (len(page) - end):
        raise FlashError(f"the jump page at 0x{base:06X} holds data after the jump command")
    return target, page[position + 4], end


# FLASH FILE

def erased(flash, start, end):
    return flash.count(0xFF, start, end) == end - start


def check(flash, device, expect_golden=GOLDEN, lines=None):
    lines = [] if lines is None else lines

    def note(text):
        lines.append(text)

    if len(flash) != FLASH_SIZE:
        raise FlashError(f"file is {len(flash):,} bytes, the flash is {FLASH_SIZE:,}")
    note(f"size {len(flash):,} bytes (16 MiB)")

    used = []
    for name, start in (("primary", PRIMARY), ("golden", expect_golden)):
        try:
            image = parse_image(flash, start, start + SLOT, device)
        except FlashError as problem:
            raise FlashError(f"{name} slot at 0x{start:06X}: {problem}")
        if image["boot"] != 0:
            raise FlashError(f"{name} image boot address 0x{image['boot']:06X}, expected 0")
        if not image["multiboot"]:
            raise FlashError(f"{name} image has the multi-boot bit of control register 0 clear")
        if not erased(flash, image["end"], start + SLOT):
            raise FlashError(f"{name} slot holds data after its image, 0x{image['end']:06X} to 0x{start + SLOT:06X}")
        note(f"{name} image at 0x{start:06X}: {image['length']:,} bytes with its {IMAGE_PAD}-byte pad, "
             f"{SLOT - image['length']:,} left in its slot, boot address 0x{image['boot']:06X}, "
             f"control 0x{image['control']:08X}, {image['ebr_blocks']} block RAM inits, every frame CRC good")
        used.append((start, start + SLOT))

    jump_page = FLASH_SIZE - 256
    target, read_code, end = parse_jump(flash[jump_page:], jump_page)
    if target != expect_golden:
        raise FlashError(f"jump page points to 0x{target:06X}, the golden image is at 0x{expect_golden:06X}")
    if not erased(flash, JUMP_SECTOR, jump_page):
        raise FlashError(f"top sector holds data below the jump page at 0x{jump_page:06X}")
    note(f"jump page at 0x{jump_page:06X} to 0x{target:06X} (read command 0x{read_code:02X}), "
         f"rest of the top sector erased")
    used.append((JUMP_SECTOR, FLASH_SIZE))

    copies = []
    for copy, start in enumerate(SETTINGS):
        data = flash[start:start + record.LENGTH]
        if erased(flash, start, start + SECTOR):
            note(f"settings copy {copy} at 0x{start:06X}: erased")
            copies.append(None)
        else:
            try:
                fields = record.decode(data)
            except record.RecordError as problem:
                raise FlashError(f"settings copy {copy} at 0x{start:06X}: {problem}")
            if not erased(flash, start + record.LENGTH, start + SECTOR):
                raise FlashError(f"settings sector {copy} holds data after its record")
            note(f"settings copy {copy} at 0x{start:06X}: {record.describe(fields)}")
            copies.append(fields)
        used.append((start, start + SECTOR))
    if copies[0] is None:
        raise FlashError("settings copy 0 is erased, a new unit carries its record in copy 0")
    if copies[1] is not None:
        raise FlashError("settings copy 1 is written, a new unit has it erased")

    gaps, last = [], 0
    for low, high in sorted(used):
        if low > last:
            gaps.append((last, low))
        last = max(last, high)
    for low, high in gaps:
        if not erased(flash, low, high):
            first = next(index for index in range(low, high) if flash[index] != 0xFF)
            raise FlashError(f"unused range 0x{low:06X} to 0x{high - 1:06X} holds data at 0x{first:06X}")
        note(f"unused 0x{low:06X} to 0x{high - 1:06X} erased")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flash")
    arguments = parser.parse_args()
    lines = []
    try:
        device = load_device()
        flash = Path(arguments.flash).read_bytes()
        check(flash, device, lines=lines)
    except (FlashError, OSError, ValueError, KeyError, IndexError) as problem:
        for line in lines:
            print(f"check_flash: {line}")
        print(f"check_flash: FAIL: {arguments.flash}: {problem}", file=sys.stderr)
        return 1
    for line in lines:
        print(f"check_flash: {line}")
    print(f"check_flash: PASS: {arguments.flash}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
