import argparse
import re
import sys

CELL = re.compile(r"^  TRELLIS_IO #\((.*?)\)\s*(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$|^1'b[01]$")


def main():
    parser = argparse.ArgumentParser(description="Check that the MDIO and reload_n pads of a netlist keep a live output enable.")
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
    names = {"mdio": "MDIO", "reload_n": "reload_n"}
    found = {}
    for parameters, name, body in pads:
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found[pins.get("B", "")] = (parameters, name, pins)
    if len(pads) != len(names) or set(found) != set(names):
        print("FAIL %d TRELLIS_IO cells in %s on %s, expected the MDIO and reload_n pads alone"
              % (len(pads), args.netlist, ", ".join(sorted(found)) or "no pin"))
        return 1

    problems = []
    for pin, label in names.items():
        parameters, name, pins = found[pin]
        print("%s pad %s: %s" % (label, name, ", ".join("%s=%s" % item for item in sorted(pins.items()))))
        if '.DIR("BIDIR")' not in parameters:
            problems.append("%s pad: DIR is not BIDIR" % label)

        # The enable must come from logic. A constant, directly or through one
        # assignment, is the folded enable of the cells_sim.v model of BB.
        enable = pins.get("T", "")
        driver = re.search(r"^\s*assign\s+%s\s*=\s*([^;]+);" % re.escape(enable), text, re.M) if enable else None
        if not enable:
            problems.append("%s pad: T is not connected" % label)
        elif CONSTANT.match(enable):
            problems.append("%s pad: T is tied to the constant %s" % (label, enable))
        elif driver and CONSTANT.match(driver.group(1).strip()):
            problems.append("%s pad: T is driven by the constant %s" % (label, driver.group(1).strip()))
        elif not problems:
            print("PASS %s pad keeps its output enable (T from %s)" % (label, enable))

    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
