#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from flash_record import FLASH_SIZE, GOLDEN, IMAGE_PAD, JUMP_SECTOR, PRIMARY, SETTINGS, SLOT


def place(flash, address, data, name, limit):
    if address + len(data) > limit:
        sys.exit(f"flash_image: {name} needs {len(data):,} bytes at 0x{address:06X}, past 0x{limit:06X}")
    flash[address:address + len(data)] = data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--primary", required=True, help="bitstream with boot address 0, uncompressed")
    parser.add_argument("--golden", required=True, help="bitstream with boot address 0, uncompressed")
    parser.add_argument("--multi", required=True, help="ecpmulti output that ends in the jump page")
    parser.add_argument("--record", required=True, help="settings record for copy 0")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    flash = bytearray(b"\xff" * FLASH_SIZE)
    for name, path, slot in (("primary", arguments.primary, PRIMARY), ("golden", arguments.golden, GOLDEN)):
        place(flash, slot + IMAGE_PAD, Path(path).read_bytes(), f"{name} image", slot + SLOT)

    # ecpmulti writes its jump page at the last page of the flash and ends the file there.
    multi = Path(arguments.multi).read_bytes()
    page = FLASH_SIZE - 256
    if not FLASH_SIZE - 256 < len(multi) <= FLASH_SIZE:
        sys.exit(f"flash_image: {arguments.multi} is {len(multi):,} bytes, so it ends in no jump page")
    if multi[JUMP_SECTOR:page].count(0xFF) != page - JUMP_SECTOR:
        sys.exit(f"flash_image: {arguments.multi} holds data in the top sector below its jump page")
    place(flash, page, multi[page:], "jump page", FLASH_SIZE)

    place(flash, SETTINGS[0], Path(arguments.record).read_bytes(), "settings record", SETTINGS[0] + 256)
    Path(arguments.output).write_bytes(flash)
    print(f"flash_image: {arguments.output}, primary at 0x{PRIMARY:06X}, golden at 0x{GOLDEN:06X}, "
          f"jump page at 0x{page:06X}, settings copy 0 at 0x{SETTINGS[0]:06X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
