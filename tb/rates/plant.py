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
from frames import fcs  # noqa: E402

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


# FAULTS IN THE BRANCH SHOTS
DATA_AT = 8 + 14 + 20 + 8 + 16          # first data word of a response frame


def response_word(check, note, index, change, which=0):
    """One data word of the response to a request of the given check and note, changed."""
    def plant(folder):
        transcript = folder / "transcript.json"
        events = json.loads(transcript.read_text())
        found = [e for e in events if e["kind"] == "request" and e["check"] == check and e["note"].startswith(note)]
        entry = found[which]["responses"][0]
        raw = bytearray(bytes.fromhex(entry[2]))
        at = DATA_AT + 4 * index
        word = change(int.from_bytes(raw[at:at + 4], "big"))
        raw[at:at + 4] = word.to_bytes(4, "big")
        body = bytes(raw[8:-4])
        entry[2] = (bytes(raw[:8]) + body + fcs(body)).hex()
        transcript.write_text(json.dumps(events))
    return plant


def branch_scenario(change):
    """The run's branch scenario copied into the planted run, changed, and named by its shots."""
    def plant(folder):
        path = folder / "branch_scenario.json"
        scenario = json.loads(path.read_text())
        change(scenario)
        path.write_text(json.dumps(scenario))
        transcript = folder / "transcript.json"
        events = json.loads(transcript.read_text())
        for event in events:
            if event["kind"] == "shot":
                event["scenario"] = str(path.resolve())
        transcript.write_text(json.dumps(events))
    return plant


def symbol_read_as_zero(scenario):
    symbol = next(s for s in scenario["symbols"] if s.get("bit") == 1)
    symbol.update(bit=0, width=4)


def plan_apart(scenario):
    scenario["plan"]["final"]["fb_pulses"] += 1


def hop_phase(folder):
    """Lane 5 turned over for the 32 samples of the first step of the second loop pass."""
    scenario = json.loads((folder / "branch_scenario.json").read_text())
    path = scenario["plan"]["path"]
    start = 32 * [i for i, k in enumerate(path) if k == 100][1]
    events = json.loads((folder / "transcript.json").read_text())
    shot = next(e for e in events if e["kind"] == "shot")
    path = folder / "pins.log"
    lines = path.read_text().splitlines()
    samples = [i for i, line in enumerate(lines) if line.startswith("D ") and int(line.split()[1]) > shot["trigger_fs"]]
    first = next(k for k, i in enumerate(samples) if any(int(v) for v in lines[i].split()[3:]))
    for i in samples[first + start + 8:first + start + 40]:
        words = lines[i].split()
        words[3 + 5] = str(-int(words[3 + 5]))
        lines[i] = " ".join(words)
    path.write_text("\n".join(lines) + "\n")


FAULTS = {
    "cut_pin_log": ("rates_full", cut_pin_log),
    "wrong_code": ("rates_full", wrong_code),
    "slow_bursts": ("rates_full", slow_bursts),
    "dropped_response": ("rates_bridge", dropped_response),
    "slow_region_reads": ("rates_bridge", slow_region_reads),
    "late_switches": ("rates_cal", late_switches),
    "branch_read_as_zero": ("rates_branch", branch_scenario(symbol_read_as_zero), "rates.branch_even.samples"),
    "plan_apart": ("rates_branch", branch_scenario(plan_apart), "rates.branch.model"),
    "hop_phase": ("rates_branch", hop_phase, "rates.branch_even.every_hop"),
    "decision_count": ("rates_branch", response_word("rates.branch_even.registers", "feedback registers after the shot",
                                                     2, lambda word: word + 1), "rates.branch_even.registers"),
    "counts_kept_by_arm": ("rates_branch", response_word("rates.branch_arm", "feedback registers after the arm", 0,
                                                         lambda word: 3, which=1), "rates.branch_arm"),
    "target_lost": ("rates_branch", response_word("rates.branch_program", "", 230, lambda word: word & ~0x0700FE00),
                    "rates.branch_program"),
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
    for path in (ROOT / "tests" / "cases").glob("rates_*.json"):
        shutil.copy(path, cases)
    for name, old, new in (("rates_full_a.json", '"duration":32', '"duration":33'),
                           ("rates_branch_a.json", '"width":12', '"width":11')):
        original = (cases / name).read_text()
        (cases / name).write_text(original.replace(old, new, 1))
        result = subprocess.run([sys.executable, str(ROOT / "tb/rates/rates_scenarios.py"), "--check", "--cases",
                                 str(cases)], capture_output=True, text=True)
        (cases / name).write_text(original)
        found.append(("stale_" + name.split("_")[1], result.returncode != 0, result.stdout.strip() or "not caught"))
    return found


def main():
    parser = argparse.ArgumentParser(description="Judge copies of the rate runs with a fault planted in each.")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rates")
    args = parser.parse_args()
    found = spur_faults(args.variant, args.build)
    for fault, (run, change, *must) in FAULTS.items():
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
        failed = sorted((name for name, ok, _ in results if ok is False), key=lambda name: not must or
                        not name.endswith(" " + must[0]))
        # A fault in the branch shot must trip the check written for it, not only some other.
        caught = bool(failed) and (not must or any(name.endswith(" " + must[0]) for name in failed))
        found.append((fault, caught, "caught by %s" % ", ".join(failed[:4]) if caught else
                      "not caught by %s (failed: %s)" % (must[0] if must else "any check", ", ".join(failed[:4]))))
    for fault, caught, message in found:
        print("%s %s: %s" % ("PASS" if caught else "FAIL", fault, message))
    caught = sum(c for _, c, _ in found)
    print("self-test: %d of %d planted faults caught" % (caught, len(found)))
    return 0 if caught == len(found) else 1


if __name__ == "__main__":
    sys.exit(main())
