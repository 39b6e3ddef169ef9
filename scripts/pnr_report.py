#!/usr/bin/env python3
import argparse
import csv
import heapq
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from lock_shell import side_of, stable_names

ROOT = Path(__file__).resolve().parent.parent
SHELL_X = (0, 55)
SHELL_Y = (36, 94)
RESOURCES = (("TRELLIS_COMB", "LUT4"), ("TRELLIS_FF", "FF"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT18"))
CLOCK_PINS = re.compile(r"^(CLK|SCLK|CLKA|CLKB|CLK[0-3]|WCK|ECLK)$")
CLOCK_INPUTS = re.compile(r"^(CLK\w*|SCLK|WCK|ECLK)$")


class ReportError(Exception):
    pass


def clock_name(name):
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


# LOG

def parse_log(path):
    lines = Path(path).read_text().splitlines()
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        raise ReportError(f"{path}: no 'Routing complete' line, the run did not finish routing")
    fmax, no_paths, hold_violations = {}, set(), 0
    for line in lines[routed[-1]:]:
        if "Max frequency for clock" in line:
            match = re.fullmatch(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                                 r"\((PASS|FAIL) at ([0-9.]+) MHz\)", line.strip())
            if not match:
                raise ReportError(f"{path}: unparsed line '{line}'")
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
        elif "has no interior paths" in line:
            match = re.fullmatch(r"Info: Clock '([^']+)' has no interior paths", line.strip())
            if not match:
                raise ReportError(f"{path}: unparsed line '{line}'")
            no_paths.add(clock_name(match.group(1)))
        elif "Hold/min time violations" in line:
            match = re.search(r"(\d+) Hold/min time violations", line)
            if not match:
                raise ReportError(f"{path}: unparsed line '{line}'")
            hold_violations = int(match.group(1))
    if not fmax:
        raise ReportError(f"{path}: no post-route 'Max frequency' lines")

    utilisation = {}
    try:
        start = lines.index("Info: Device utilisation:") + 1
    except ValueError:
        raise ReportError(f"{path}: no 'Device utilisation' section")
    for line in lines[start:]:
        if line.strip() in ("Info:", ""):
            break
        match = re.fullmatch(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line.strip())
        if not match:
            raise ReportError(f"{path}: unparsed utilisation line '{line}'")
        utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return fmax, no_paths, hold_violations, utilisation


def parse_paths(path):
    """Start, end, LUT levels and the logic and routing delays of each clock's critical path after routing."""
    lines = Path(path).read_text().splitlines()
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    paths = {}
    clock = None
    for line in lines[routed[-1]:] if routed else []:
        header = re.match(r"Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):", line)
        if header:
            clock = clock_name(header.group(1))
            paths[clock] = {"start": None, "end": None, "levels": 0, "edges": f"{header.group(2)} -> {header.group(3)}"}
            continue
        if clock is None:
            continue
        if line.startswith("Info: Critical path report for"):
            clock = None
            continue
        entry = paths[clock]
        row = re.match(r"Info:\s+(clk-to-q|logic|setup|routing|source)\s+[-0-9.]+\s+[-0-9.]+\s+(?:Source|Net)\s+(\S+)", line)
        if row:
            kind, name = row.groups()
            if kind in ("clk-to-q", "source") and entry["start"] is None:
                entry["start"] = name
            elif kind == "logic":
                entry["levels"] += 1
            elif kind == "setup":
                entry["end"] = name
            continue
        total = re.fullmatch(r"Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing", line.strip())
        if total:
            entry["logic_ns"], entry["routing_ns"] = float(total.group(1)), float(total.group(2))
            clock = None
    return paths


# ROUTED NETLIST

def parse_routed(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module["attributes"].get("top")]
    if len(tops) != 1:
        raise ReportError(f"{path}: {len(tops)} top modules")
    return tops[0]


def utilisation_by_side(top):
    counts = {side: defaultdict(int) for side in ("shell", "region", "top")}
    misplaced = []
    names = stable_names(top)
    for name, cell in top["cells"].items():
        side = side_of(names[name])
        counts[side][cell["type"]] += 1
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise ReportError(f"cell {name} has no placed BEL ('{bel}')")
        x, y = int(match.group(1)), int(match.group(2))
        inside = SHELL_X[0] <= x <= SHELL_X[1] and SHELL_Y[0] <= y <= SHELL_Y[1]
        if (side == "shell" and not inside) or (side == "region" and inside):
            misplaced.append((name, bel))
    return counts, misplaced


def clock_sinks(top, net):
    candidates = [net, f"$glbnet${net}", f"{net}$TRELLIS_IO_IN"]
    bits = set()
    for name in candidates:
        bits |= set(top["netnames"].get(name, {}).get("bits", []))
    if not bits:
        return None
    sinks = set()
    for depth in range(4):
        following = set()
        for cell in top["cells"].values():
            for port, connected in cell["connections"].items():
                if cell["port_directions"].get(port) != "input" or not bits & set(connected):
                    continue
                if cell["type"] in ("DCCA", "TRELLIS_IO"):
                    for out_port, out_bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            following |= set(out_bits)
                elif CLOCK_INPUTS.match(port):
                    sinks.add(cell["type"])
        if not following:
            break
        bits = following
    return sinks


# HOLD FROM THE SDF

def tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)


def parse_sexpr(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ReportError("SDF: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ReportError("SDF: unbalanced parentheses")
    return stack[0]


def triple(value, index):
    parts = value[0].split(":") if value else []
    if len(parts) != 3:
        raise ReportError(f"SDF: unparsed delay {value}")
    return float(parts[index])


def split_pin(reference):
    match = re.fullmatch(r"(.*?)(?<!\\)/([^/]+)", reference)
    if not match:
        raise ReportError(f"SDF: unparsed pin reference '{reference}'")
    return match.group(1), match.group(2)


def worst_hold(sdf_path):
    tree = parse_sexpr(Path(sdf_path).read_text())
    if not tree or tree[0][0] != "DELAYFILE":
        raise ReportError(f"{sdf_path}: not an SDF file")
    wires = defaultdict(list)       # pin -> [(pin, min, max)]
    arcs = defaultdict(list)        # (instance, pin) -> [(pin, min)]
    launches = []                   # (instance, clock pin, output pin, min)
    checks = []                     # (instance, data pin, clock pin, hold)
    for cell in tree[0][1:]:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        instance = None
        for field in cell[1:]:
            if field[0] == "INSTANCE":
                instance = field[1] if len(field) > 1 else ""
        clock_pins = set()
        for field in cell[1:]:
            if field[0] == "TIMINGCHECK":
                for check in field[1:]:
                    if check[0] != "SETUPHOLD":
                        raise ReportError(f"SDF: unhandled timing check {check[0]}")
                    data, clock = (item[-1] if isinstance(item, list) else item for item in check[1:3])
                    clock_pins.add(clock)
                    checks.append((instance, data, clock, triple(check[4], 2)))
        for field in cell[1:]:
            if field[0] != "DELAY":
                continue
            for absolute in field[1:]:
                for entry in absolute[1:]:
                    if entry[0] == "INTERCONNECT":
                        source, sink = split_pin(entry[1]), split_pin(entry[2])
                        wires[source].append((sink, min(triple(entry[3], 0), triple(entry[4], 0)),
                                              max(triple(entry[3], 2), triple(entry[4], 2))))
                    elif entry[0] == "IOPATH":
                        source = entry[1][-1] if isinstance(entry[1], list) else entry[1]
                        delay = min(triple(entry[3], 0), triple(entry[4], 0))
                        if source in clock_pins or CLOCK_PINS.match(source):
                            launches.append((instance, source, entry[2], delay))
                        else:
                            arcs[(instance, source)].append((entry[2], delay))
                    else:
                        raise ReportError(f"SDF: unhandled delay entry {entry[0]}")

    # Clock arrival at every clock pin, keyed by the net source that drives it.
    clock_arrival = {}
    for source, sinks in wires.items():
        for sink, earliest, latest in sinks:
            clock_arrival[sink] = (source, earliest, latest)

    arrival = {}
    queue = []
    for instance, clock_pin, output, delay in launches:
        if (instance, clock_pin) not in clock_arrival:
            continue
        root, earliest, _ = clock_arrival[(instance, clock_pin)]
        heapq.heappush(queue, (earliest + delay, (instance, output), root))
    while queue:
        time, pin, root = heapq.heappop(queue)
        if (pin, root) in arrival:
            continue
        arrival[(pin, root)] = time
        for sink, earliest, _ in wires.get(pin, ()):
            if (sink, root) not in arrival:
                heapq.heappush(queue, (time + earliest, sink, root))
                for output, delay in arcs.get(sink, ()):
                    heapq.heappush(queue, (time + earliest + delay, (sink[0], output), root))

    worst = None
    for instance, data, clock, hold in checks:
        if (instance, clock) not in clock_arrival:
            continue
        root, _, latest = clock_arrival[(instance, clock)]
        reached = arrival.get(((instance, data), root))
        if reached is None:
            continue
        slack = reached - (latest + hold)
        if worst is None or slack < worst[0]:
            worst = (slack, instance.replace("\\", ""), data, root[0].replace("\\", ""))
    return worst


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="run directory with nextpnr.log, report.json, routed.json and awg.sdf")
    parser.add_argument("--stamp", help="stage record holding the run time")
    parser.add_argument("--clocks", default=ROOT / "doc" / "clocks.csv")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run, timing only")
    parser.add_argument("--expect", default="", help="comma-separated clocks constrained in an out-of-context run")
    parser.add_argument("--known-miss", default="",
                        help="comma-separated clocks whose setup miss is a listed known issue; "
                             "it is printed as such and does not fail the report")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    failures = []
    known = []
    known_clocks = {name for name in arguments.known_miss.split(",") if name}

    try:
        fmax, no_paths, hold_violations, utilisation = parse_log(run / "nextpnr.log")
        report = json.loads((run / "report.json").read_text())
        if "fmax" not in report or "utilization" not in report:
            raise ReportError(f"{run / 'report.json'}: fmax or utilization section missing")
        for name, entry in report["fmax"].items():
            logged = fmax.get(clock_name(name))
            if logged is None or abs(logged[0] - entry["achieved"]) > 0.01:
                raise ReportError(f"clock {name}: report.json and the log disagree")

        print(f"{'clock':<16}{'target MHz':>11}{'achieved MHz':>14}{'slack ns':>10}  result")
        if arguments.ooc:
            targets = {name: values[1] for name, values in fmax.items()}
            expected = set(filter(None, arguments.expect.split(",")))
            for name in sorted(set(targets) - expected):
                failures.append(f"clock {name} has no constraint of its own (nextpnr default {targets[name]:g} MHz)")
            top = None
        else:
            with open(arguments.clocks, newline="") as handle:
                targets = {row["net"]: float(row["mhz"]) for row in csv.DictReader(handle) if row["lpf"]}
            top = parse_routed(run / "routed.json")
        for net, target in targets.items():
            if net in fmax:
                achieved = fmax[net][0]
                slack = 1000.0 / target - 1000.0 / achieved
                result = "met" if achieved >= target and fmax[net][2] == "PASS" else "FAIL"
                if result == "FAIL":
                    message = f"clock {net} reaches {achieved:.2f} MHz against {target:g} MHz"
                    (known if net in known_clocks else failures).append(message)
                print(f"{net:<16}{target:>11g}{achieved:>14.2f}{slack:>10.3f}  {result}")
                continue
            sinks = clock_sinks(top, net) if top else None
            if net in no_paths:
                print(f"{net:<16}{target:>11g}{'-':>14}{'-':>10}  no register-to-register paths")
            elif sinks and sinks <= {"DCSC", "EHXPLLL"}:
                print(f"{net:<16}{target:>11g}{'-':>14}{'-':>10}  feeds {' and '.join(sorted(sinks))} only")
            else:
                failures.append(f"clock {net} is constrained but missing from the timing report")
                print(f"{net:<16}{target:>11g}{'-':>14}{'-':>10}  MISSING")

        paths = parse_paths(run / "nextpnr.log")
        print("\nworst path of each clock")
        for net in targets:
            if net not in fmax:
                continue
            entry = paths.get(net)
            if not entry or not entry["start"] or not entry["end"] or "logic_ns" not in entry:
                raise ReportError(f"clock {net}: no complete critical path report after routing")
            print(f"  {net}: {entry['start']} -> {entry['end']}, {entry['levels']} logic cells, "
                  f"{entry['logic_ns']:.2f} ns logic, {entry['routing_ns']:.2f} ns routing")

        if hold_violations:
            failures.append(f"nextpnr lists {hold_violations} hold violations")
        if not arguments.ooc:
            worst = worst_hold(run / "awg.sdf")
            if worst is None:
                raise ReportError("no register-to-register path found in the SDF for the hold check")
            slack, instance, data, clock = worst
            print(f"\nworst hold slack {slack / 1000:.3f} ns at {instance}/{data} ({clock}), "
                  f"nextpnr hold violations {hold_violations}")
            if slack < 0:
                failures.append(f"hold slack {slack / 1000:.3f} ns at {instance}/{data}")

            counts, misplaced = utilisation_by_side(top)
            print(f"\n{'resource':<10}{'shell':>10}{'region':>10}{'top':>8}{'device':>16}")
            for cell_type, label in RESOURCES:
                used, available = utilisation.get(cell_type, (None, None))
                if used is None:
                    raise ReportError(f"utilisation of {cell_type} missing from the log")
                total = sum(counts[side][cell_type] for side in counts)
                if total != used:
                    raise ReportError(f"{cell_type}: {total} placed cells but the log counts {used}")
                print(f"{label:<10}{counts['shell'][cell_type]:>10}{counts['region'][cell_type]:>10}"
                      f"{counts['top'][cell_type]:>8}{f'{used}/{available}':>16}")
            if misplaced:
                failures.append(f"{len(misplaced)} cells on the wrong side of the shell rectangle, "
                                f"first {misplaced[:3]}")
    except (ReportError, OSError, ValueError, KeyError) as problem:
        print(f"pnr_report: FAIL: {problem}", file=sys.stderr)
        return 1

    if arguments.stamp:
        try:
            seconds = json.loads(Path(arguments.stamp).read_text())["seconds"]
            print(f"\nrun time {seconds / 60:.1f} min")
        except (OSError, ValueError, KeyError) as problem:
            print(f"pnr_report: FAIL: run time unreadable: {problem}", file=sys.stderr)
            return 1

    for message in known:
        print(f"pnr_report: KNOWN MISS: {message}")
    for message in failures:
        print(f"pnr_report: FAIL: {message}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
