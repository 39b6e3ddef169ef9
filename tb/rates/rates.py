import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time


ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "host"))
sys.path.insert(0, str(ROOT / "tb" / "rates"))

import cases  # noqa: E402
import check  # noqa: E402
import check_units  # noqa: E402
import figures  # noqa: E402
import model_bridge  # noqa: E402
import runner  # noqa: E402
import top_cases  # noqa: E402

WALL_LIMIT = 3000.0
SPUR_POINTS = 182


def run_top(args):
    cases.configure(args.variant)
    top_cases.register()
    root = args.build / ("top_%s" % args.variant) / "runs"
    binary = args.build / ("top_%s" % args.variant) / "obj" / "Vtb_top"
    if not binary.exists():
        print("FAIL %s: no simulator at %s" % (args.name, binary))
        return 1
    name, seconds = runner.run_one(root, args.name, "sim", binary, WALL_LIMIT)
    print("ran %s of variant %s in %.0f s" % (name, args.variant, seconds))
    return 0


SOURCES = ("rtl", "tb/host", "tb/top", "tb/prims", "tb/rates", "model", "tests/cases")


def source_state():
    """HEAD of the work tree, the files the runs read that differ from it, and a digest of them all."""
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
        return result.stdout.strip()
    changed = git("status", "--porcelain", "--untracked-files=all", "--", *SOURCES)
    digest = hashlib.sha256()
    for top in SOURCES:
        for path in sorted((ROOT / top).rglob("*")):
            if path.is_file() and path.suffix in (".sv", ".v", ".py", ".json", ".sh"):
                digest.update(str(path.relative_to(ROOT)).encode() + b"\0" + path.read_bytes())
    return {"head": git("rev-parse", "--short", "HEAD"), "changed": changed.splitlines(),
            "digest": digest.hexdigest()[:16], "taken": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())}


def judge_top(build, variant, names, table, results):
    cases.configure(variant)
    top_cases.register()
    root = build / ("top_%s" % variant) / "runs"
    res, shots = check.evaluate(root, names, cases.CHECKS, [])
    for (run, name), entry in sorted(res.items.items()):
        results.append(("%s %s %s" % (variant, run, name), entry["ok"],
                        " | ".join(entry["messages"]).replace("\n", " ")))
    for note in res.notes:
        results.append(("note", None, "%s: %s" % (variant, note)))
    if "rates_full" in names:
        hop_table(variant, res, table)
    if "rates_branch" in names:
        judge_branches(root / "rates_branch", variant, shots, table, results)
    found = figures.Figures(variant)
    for name, measure in (("rates_full", figures.upload_figures), ("rates_bridge", figures.bridge_figures),
                          ("rates_cal", figures.calibration_figures)):
        if name not in names:
            continue
        try:
            measure(found, root / name)
        except (OSError, ValueError, KeyError, IndexError) as error:
            found.check("rates.%s" % name, False, "figures not measured: %r" % error)
    for name, ok, message in found.checks:
        results.append(("%s %s" % (variant, name), ok, message))
    for row in found.rows:
        table.append(dict(row, variant=variant))


def hop_table(variant, res, table):
    """One row for the two 1,024-step shots: every sample, marker and hop phase."""
    shots = [(run, name, entry) for (run, name), entry in res.items.items()
             if run == "rates_full" and name.startswith("rates.hops_")]
    hops = [re.search(r"every_hop: (\d+) hops on 8 lanes, largest phase error ([\d.]+) rad", note)
            for note in res.notes]
    hops = [(int(m.group(1)), float(m.group(2))) for m in hops if m]
    worst = max((error for _, error in hops), default=None)
    table.append({"variant": variant, "figure": "two shots of 1,024 steps, a hop every 32 samples on every lane",
                  "value": worst, "unit": "rad", "spec": "every sample exact, every hop within 0.02 rad",
                  "ok": len(hops) == 2 and bool(shots) and all(entry["ok"] for _, _, entry in shots),
                  "note": "largest phase error at %s hops, %d checks of the shots" % (
                      " and ".join(str(count) for count, _ in hops) or "no", len(shots))})


def branch_model(scenario):
    """Steps and feedback registers of the shot by the model's own reading of the branch rules."""
    from awg_model import scenario as model_scenario
    played = model_scenario.parse(scenario)
    feedback = getattr(played, "feedback", None)
    if feedback is None:
        raise ValueError("the model knows no branches")
    return feedback.path, {"trig_missed": feedback.missed, "fb_status": feedback.status(),
                           "fb_branches": feedback.branches | feedback.timeouts << 16,
                           "fb_pulses": feedback.rejected | feedback.malformed << 16}


def played_blocks(scenario, lane):
    """(tuning word, table phase, complex gain, samples) of every step as played, by the plan's path.

    A step longer than 32 samples reads on into the following envelope blocks,
    which the phase fit cannot take as one tone, so it is cut into one piece a
    block. The cuts then count as hops with no change of table row.
    """
    variant = scenario["variant"]
    channel = model_bridge.channels(scenario)[lane if variant == "A" else lane // 2]
    pieces = []
    for k in scenario["plan"]["path"]:
        step = scenario["program"][k]
        ftw, phase, amp, block = channel["table"][str(step["index"])]
        for part in range(max(step["duration"], 32) // 32):
            level = channel["envelope"][str((block + part) % 256)][0]
            envelope = complex(level, 0) if variant == "A" else complex(level[0], level[1])
            pieces.append((ftw, phase, amp * envelope, 32))
    return pieces


def hop_errors(codes, scenario, lane, late_half):
    """Phase error at every hop of one lane, each 32-sample piece fitted with its own tone."""
    return check_units.fit_hops(codes, played_blocks(scenario, lane),
                                check_units.lane_delay_samples(scenario, lane, late_half))


def path_hops(scenario, shot, summary, pins):
    """Phase error at every hop along the steps as played, each lane from its own match with the model."""
    expected, _ = model_bridge.render(scenario, summary["late_half"])
    trigger = shot["trigger_fs"]
    _, values, _ = pins.window(trigger, pins.logging_end(trigger + 1))
    worst, hops, problems = (0.0, None, None), 0, []
    for lane in range(8):
        offset, _ = check.best_offset(values[:, lane], expected[lane], len(expected[lane]))
        if offset is None:
            problems.append("lane %d never lines up with the model" % lane)
            continue
        errors, problem = hop_errors(values[offset:, lane], scenario, lane, summary["late_half"])
        if errors is None:
            problems.append("lane %d: %s" % (lane, problem))
            continue
        hops += len(errors)
        worst = max([worst] + [(error, lane, at) for at, error in errors], key=lambda w: abs(w[0]))
    if worst[1] is not None and abs(worst[0]) >= check_units.PHASE_TOLERANCE_RAD:
        problems.append("lane %d jumps by %.4f rad against its table at the hop on sample %d" % (worst[1], worst[0],
                                                                                                 worst[2]))
    return hops, abs(worst[0]), problems


def judge_branches(folder, variant, shots, table, results):
    """The branch shots: the model's path and registers against the plan, and the phase at every hop."""
    label = "%s rates_branch rates.branch" % variant
    try:
        events = json.loads((folder / "transcript.json").read_text())
        pins = check.Pins(folder / "pins.log")
        fired = [e for e in events if e["kind"] == "shot" and e["check"].startswith("rates.branch_")]
        scenario = model_bridge.load(fired[0]["scenario"]) if fired else None
    except (OSError, ValueError) as error:
        results.append((label + ".every_hop", False, "run not readable: %r" % error))
        return
    if scenario is None:
        results.append((label + ".every_hop", False, "no branch shot fired"))
        return

    plan = scenario["plan"]
    try:
        path, registers = branch_model(scenario)
        wrong = [] if path == plan["path"] else ["model plays %d steps, the plan %d, first apart at %s" % (
            len(path), len(plan["path"]), next((i for i, (a, b) in enumerate(zip(path, plan["path"])) if a != b),
                                               min(len(path), len(plan["path"]))))]
        wrong += ["%s %#x by the model, %#x by the plan" % (name, value, plan["final"][name])
                  for name, value in registers.items() if value != plan["final"][name]]
    except (ValueError, KeyError, ImportError) as error:
        wrong = ["model: %s" % error]
    results.append((label + ".model", not wrong, "; ".join(wrong)))

    figures = []
    for shot in fired:
        check_name = "%s rates_branch %s.every_hop" % (variant, shot["check"])
        summary = shots.get(("rates_branch", shot["check"]))
        if not summary:
            results.append((check_name, False, "shot not evaluated"))
            continue
        try:
            hops, worst, problems = path_hops(scenario, shot, summary, pins)
        except (ValueError, KeyError, IndexError) as error:
            hops, worst, problems = 0, None, ["hops not fitted: %r" % error]
        results.append((check_name, not problems and hops > 0, "; ".join(problems) or "no hop fitted"))
        figures.append((hops, worst, not problems and hops > 0))
    names = [check_name for check_name, _, _ in results if check_name.startswith("%s rates_branch" % variant)]
    passed = all(ok for check_name, ok, _ in results if check_name in names)
    cuts = 8 * sum(max(scenario["program"][k]["duration"], 32) // 32 - 1 for k in plan["path"])
    table.append({"variant": variant, "figure": "shot of {:,} steps with loops and branches".format(len(plan["path"])),
                  "value": max((w for _, w, _ in figures if w is not None), default=None), "unit": "rad",
                  "spec": "every sample exact, every hop within 0.02 rad",
                  "ok": len(figures) == 2 and all(ok for _, _, ok in figures) and passed,
                  "note": "largest phase error at %s hops on 8 lanes (%d of them block cuts in a long step), "
                          "%d decisions and %d timeouts read back in each shot" % (
                              " and ".join(str(h) for h, _, _ in figures) or "no", cuts,
                              plan["final"]["fb_branches"] & 0xFFFF, plan["final"]["fb_branches"] >> 16)})


def judge_spurs(build, variant, table, results):
    path = build / "spurs" / ("spurs_%s.json" % variant)
    if not path.exists():
        results.append(("%s spurs" % variant, False, "no %s" % path))
        return
    summary = json.loads(path.read_text())
    points = summary["points"]
    ok = not summary["problems"] and len(points) == SPUR_POINTS and all(p["exact"] for p in points)
    results.append(("%s spurs.codes_identical" % variant, ok,
                     "; ".join(summary["problems"][:3]) or "%d points" % len(points)))
    below = [p for p in points if p["spur_dbc"] < summary["bar_dbc"]]
    worst = summary["worst"]
    if worst is None:
        results.append(("%s spurs.bar" % variant, False, "no point measured"))
        return
    note = "%s at %d dBFS, late half %d, lane %d, %d of %d points below the bar" % (
        worst["carrier"], worst["dbfs"], worst["late_half"], worst["lane"], len(below), len(points))
    table.append({"variant": variant, "figure": "worst carrier spur of the grid through the RTL",
                  "value": worst["spur_dbc"], "unit": "dBc", "spec": "at least 80 dBc at every point",
                  "ok": not below, "note": note})
    results.append(("%s spurs.bar" % variant, not below, "worst %.2f dBc, %s" % (worst["spur_dbc"], note)))


def report(args):
    started = time.time()
    names = list(top_cases.RUNS)
    table = []
    results = []
    for variant in args.variants:
        judge_top(args.build, variant, names, table, results)
        judge_spurs(args.build, variant, table, results)
    passed = failed = 0
    lines = []
    for name, ok, message in results:
        if ok is None:
            lines.append("note: %s" % message)
            continue
        passed += ok
        failed += not ok
        lines.append("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + message if message and not ok else ""))
    lines.append("")
    lines.append("%-8s %-58s %12s  %-44s %s" % ("variant", "figure", "measured", "specification", "note"))
    for row in table:
        lines.append("%-8s %-58s %8s %-4s %s %-44s %s" % (row["variant"], row["figure"], figures.fmt(row["value"]),
                                                         row["unit"], "ok  " if row["ok"] else "MISS",
                                                         row["spec"], row["note"]))
    text = "\n".join(lines) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text(text)
    taken = args.build / "sources.json"
    state = json.loads(taken.read_text()) if taken.exists() else dict(source_state(), taken="report time")
    (args.out / "rates.json").write_text(json.dumps({"source": state, "figures": table,
                                                     "passed": passed, "failed": failed}, indent=1,
                                                    default=float) + "\n")
    print(text, end="")
    print("sources at %s: HEAD %s%s, digest %s" % (state["taken"], state["head"],
                                                  ", with %d files changed or added" % len(state["changed"])
                                                  if state["changed"] else "", state["digest"]))
    print("judged in %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser(description="Rate runs of the top-level testbench and the spur grid.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rates")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("run", help="one top-level run")
    one.add_argument("--variant", choices=("A", "B"), required=True)
    one.add_argument("name", choices=sorted(top_cases.RUNS))
    judge = sub.add_parser("report", help="check every run and measure the figures")
    judge.add_argument("--variants", nargs="+", default=["A", "B"])
    judge.add_argument("--out", type=pathlib.Path)
    sub.add_parser("sources", help="note the state of the sources before the builds")
    args = parser.parse_args()
    if args.command == "run":
        return run_top(args)
    if args.command == "sources":
        args.build.mkdir(parents=True, exist_ok=True)
        (args.build / "sources.json").write_text(json.dumps(source_state(), indent=1) + "\n")
        return 0
    args.out = args.out or args.build
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
