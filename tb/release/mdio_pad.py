import argparse
import re
import sys

CELL = re.compile(r"^  TRELLIS_IO #\((.*?)\)\s*(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$|^1'b[01]$")


def main():
    parser = argparse.ArgumentParser(description="Check that the MDIO pad of a netlist keeps a live output enable.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pads = CELL.findall(text)
    buffer = re.search(r"^  \\\$_TBUF_\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if buffer:
        pins = dict(PIN.findall(buffer.group(1)))
        print("FAIL a generic tristate buffer is left on %s with enable %s, the BB model was synthesized"
              % (pins.get("Y", "?"), pins.get("E", "?")))
        return 1
    if len(pads) != 1:
        print("FAIL %d TRELLIS_IO cells in %s, expected the MDIO pad alone" % (len(pads), args.netlist))
        return 1
    parameters, name, body = pads[0]
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    print("MDIO pad %s: %s" % (name, ", ".join("%s=%s" % item for item in sorted(pins.items()))))

    problems = []
    if '.DIR("BIDIR")' not in parameters:
        problems.append("DIR is not BIDIR")
    if pins.get("B") != "mdio":
        problems.append("B is not on the mdio pin")

    # The enable must come from logic. A constant, directly or through one
    # assignment, is the folded enable of the cells_sim.v model of BB.
    enable = pins.get("T", "")
    driver = re.search(r"^\s*assign\s+%s\s*=\s*([^;]+);" % re.escape(enable), text, re.M) if enable else None
    if not enable:
        problems.append("T is not connected")
    elif CONSTANT.match(enable):
        problems.append("T is tied to the constant %s" % enable)
    elif driver and CONSTANT.match(driver.group(1).strip()):
        problems.append("T is driven by the constant %s" % driver.group(1).strip())

    for problem in problems:
        print("FAIL MDIO pad: %s" % problem)
    if not problems:
        print("PASS MDIO pad keeps its output enable (T from %s)" % enable)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
