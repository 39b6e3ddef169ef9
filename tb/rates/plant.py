import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "rates"))

import rates  # noqa: E402
import spur_grid  # noqa: E402

NS = 1_000_000
US = 1000 * NS

# FAULTS IN THE RUNS
# Each names the run it is planted in and changes a copy of that run's files.


def cut_pin_log(folder):
    path = folder / "pins.log"
    text = path.read_text()
    path.write_text(text[:len(text) * 2 // 3].rsplit("\n", 1)[0] + "\n")


def wrong_code(folder):
    path = folder / "pins.log"
    lines = path.read_text().splitlines()
    shot = [i for i, line in enumerate(lines) if line.startswith("D ") and any(int(v) for v in line.split()[3:])]
    target = shot[len(shot) // 2]
    words = lines[target].split()
    words[3 + 4] = str(int(words[3 + 4]) + 1)
    lines[target] = " ".join(words)
    path.write_text("\n".join(lines) + "\n")


def dropped_response(folder):
    path = folder / "pins.log"
    lines = path.read_text().splitlines()
    answers = [i for i, line in enumerate(lines) if line.startswith("X ")]
    del lines[answers[len(answers) // 2]]
    path.write_text("\n".join(lines) + "\n")


def missing_run(folder):
    shutil.rmtree(folder)


def later_responses(folder, check, delay):
    """Every response to the requests of one check moved later, in the transcript and the pin log alike."""
    transcript = folder / "transcript.json"
    events = json.loads(transcript.read_text())
    moved = {}
    for event in events:
        if event["kind"] == "request" and event["check"] == check and event["responses"]:
            count = int.from_bytes(bytes.fromhex(event["frame"])[8 + 42 + 12:8 + 42 + 14], "big")
            at = event["responses"][0][0]
            moved[at] = at + delay(count)
            event["responses"][0][0] = moved[at]
    transcript.write_text(json.dumps(events))
    path = folder / "pins.log"
    lines = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "X" and int(words[1]) in moved:
            words[1] = str(moved[int(words[1])])
            line = " ".join(words)
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def slow_bursts(folder):
    later_responses(folder, "rates.upload", lambda count: 20 * US)


def slow_region_reads(folder):
    later_responses(folder, "rates.ladder_region_read", lambda count: 30 * NS * count)


def late_switches(folder):
    path = folder / "pins.log"
    lines = path.read_text().splitlines()
    loop = [i for i, line in enumerate(lines) if line.startswith("P ")]
    falls = [i for before, i in zip(loop, loop[1:])
             if lines[before].split()[2] == "1" and lines[i].split()[2] == "0"]
    words = lines[falls[0]].split()
    words[1] = str(int(words[1]) + 200 * US)
    lines[falls[0]] = " ".join(words)
    path.write_text("\n".join(sorted(lines, key=lambda line: int(line.split()[1]))) + "\n")


FAULTS = {
    "cut_pin_log": ("rates_full", cut_pin_log),
    "wrong_code": ("rates_full", wrong_code),
    "slow_bursts": ("rates_full", slow_bursts),
    "dropped_response": ("rates_bridge", dropped_response),
    "slow_region_reads": ("rates_bridge", slow_region_reads),
    "late_switches": ("rates_cal", late_switches),
    "missing_run": ("rates_cal", missing_run),
}


# FAULTS IN THE SPUR GRID AND THE SCENARIOS
def spur_faults(variant, build):
    found = []
    for fault in ("code", "truncate"):
        _, problems, _ = spur_grid.run(variant, build / "spurs", plant=fault, simulate=False)
        found.append(("spur_" + fault, bool(problems), problems[0] if problems else "not caught"))

    scratch = build / "plant" / "spur_bar"
    summary = json.loads((build / "spurs" / ("spurs_%s.json" % variant)).read_text())
    summary["points"][7]["spur_dbc"] = 79.9
    summary["worst"] = summary["points"][7]
    (scratch / "spurs").mkdir(parents=True, exist_ok=True)
    (scratch / "spurs" / ("spurs_%s.json" % variant)).write_text(json.dumps(summary))
    table, results = [], []
    rates.judge_spurs(scratch, variant, table, results)
    failed = [name for name, ok, _ in results if ok is False]
    found.append(("spur_bar", bool(failed), "caught by %s" % ", ".join(failed) if failed else "not caught"))

    cases = build / "plant" / "stale_scenario"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    for path in (ROOT / "tests" / "cases").glob("rates_full_*.json"):
        shutil.copy(path, cases)
    text = (cases / "rates_full_a.json").read_text()
    (cases / "rates_full_a.json").write_text(text.replace('"duration":32', '"duration":33', 1))
    result = subprocess.run([sys.executable, str(ROOT / "tb/rates/rates_scenarios.py"), "--check", "--cases",
                             str(cases)], capture_output=True, text=True)
    found.append(("stale_scenario", result.returncode != 0, result.stdout.strip() or "not caught"))
    return found


def main():
    parser = argparse.ArgumentParser(description="Judge copies of the rate runs with a fault planted in each.")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rates")
    args = parser.parse_args()
    found = spur_faults(args.variant, args.build)
    for fault, (run, change) in FAULTS.items():
        scratch = args.build / "plant" / fault
        if scratch.exists():
            shutil.rmtree(scratch)
        source = args.build / ("top_%s" % args.variant) / "runs" / run
        if not source.exists():
            found.append((fault, False, "no run %s to plant it in" % source))
            continue
        folder = scratch / ("top_%s" % args.variant) / "runs" / run
        shutil.copytree(source, folder, ignore=shutil.ignore_patterns("*.pipe"))
        change(folder)
        table, results = [], []
        rates.judge_top(scratch, args.variant, [run], table, results)
        failed = [name for name, ok, _ in results if ok is False]
        found.append((fault, bool(failed), "caught by %s" % ", ".join(failed[:4]) if failed else "not caught"))
    for fault, caught, message in found:
        print("%s %s: %s" % ("PASS" if caught else "FAIL", fault, message))
    caught = sum(c for _, c, _ in found)
    print("self-test: %d of %d planted faults caught" % (caught, len(found)))
    return 0 if caught == len(found) else 1


if __name__ == "__main__":
    sys.exit(main())
