import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "host"))

import model_bridge  # noqa: E402

ENTRIES = ("0", "1")


def smoke_of(play):
    """The first two table entries of every lane or pair of a play scenario, the envelope
    blocks they name, its settings, and a two-step program over them."""
    key = "lanes" if play.get("variant", "A") == "A" else "pairs"
    channels = []
    for channel in play[key]:
        table = {index: channel["table"][index] for index in ENTRIES}
        blocks = sorted({str(entry[3]) for entry in table.values()}, key=int)
        kept = dict(channel, table=table, envelope={block: channel["envelope"][block] for block in blocks})
        channels.append(kept)
    program = [dict(step) for step in play["program"][:len(ENTRIES)]]
    for step in program:
        step["last"] = False
    program[-1]["last"] = True
    return {"variant": play.get("variant", "A"), key: channels, "program": program, "shots": play["shots"]}


def main():
    parser = argparse.ArgumentParser(description="Write the netlist smoke scenario of a variant from its play scenario.")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file in tests/cases instead of writing it")
    args = parser.parse_args()

    source = model_bridge.ROOT / ("tests/cases/top_play_%s.json" % args.variant.lower())
    target = model_bridge.ROOT / ("tests/cases/smoke_%s.json" % args.variant.lower())
    smoke = smoke_of(json.loads(source.read_text()))

    # The model must render it, or a block the filter reaches was left out.
    for late_half in (0, 1):
        model_bridge.render(smoke, late_half)

    if args.check:
        if not target.exists() or json.loads(target.read_text()) != smoke:
            print("FAIL %s does not follow from %s" % (target, source))
            return 1
        return 0
    target.write_text(json.dumps(smoke, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
