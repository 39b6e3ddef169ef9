import argparse
import json
import pathlib
import shutil
import sys
import time

import cases
import check
import replay_forced
import runner

# Runs of LONG_RUNS that CI also takes: the two-unit start-delay case and the forced replays
CI_LONG = ["units_pair"] + list(replay_forced.NAMES)


def board_summary(root, names, res, figures, variant, seed, seconds):
    """Pass rate and the worst residuals of every board of the long run."""
    boards = []
    for name in names:
        entries = {c: e for (run, c), e in res.items.items() if run == name}
        worst = figures.get(("calibration", name), {})
        events = json.loads((pathlib.Path(root) / name / "transcript.json").read_text()) \
            if (pathlib.Path(root) / name / "transcript.json").exists() else []
        timing = next((e for e in events if e["kind"] == "caltime"), None)
        took = None
        if timing and timing["idle_fs"] is not None:
            took = (timing["idle_fs"] - timing["request_fs"]) / 1e9
        board = json.loads((pathlib.Path(root) / name / "board.json").read_text())
        bars = len(worst) == 2 and all(w["skew"] < check.check_cal.SKEW_LIMIT and w["phase"] < check.check_cal.PHASE_LIMIT
                                       for w in worst.values()) and entries.get("cal.valid", {}).get("ok", False)
        boards.append({
            "run": name, "index": board["index"], "pass": all(e["ok"] for e in entries.values()) and bool(entries),
            "bars_pass": bool(bars), "failed": sorted(c for c, e in entries.items() if not e["ok"]),
            "cal_freq_mhz": board["cal_ftw"] / 2 ** 32 * 125.0,
            "skew_worst": max((w["skew"] for w in worst.values()), default=None),
            "phase_worst": max((w["phase"] for w in worst.values()), default=None),
            "halves": worst, "calibration_us": took,
        })
    passed = sum(board["pass"] for board in boards)
    within = sum(board["bars_pass"] for board in boards)
    skews = [b["skew_worst"] for b in boards if b["skew_worst"] is not None]
    phases = [b["phase_worst"] for b in boards if b["phase_worst"] is not None]
    return {"variant": variant, "boards": len(boards), "seed": seed, "seconds": round(seconds, 1),
            "pass_rate": passed / len(boards) if boards else 0.0,
            "bars_pass_rate": within / len(boards) if boards else 0.0,
            "skew_worst": max(skews, default=None), "phase_worst": max(phases, default=None),
            "per_board": boards}


def selected(args):
    if args.boards:
        return list(cases.board_runs(args.boards, args.seed))
    if args.runs:
        return args.runs
    names = list(cases.RUNS) + [name for name in CI_LONG if name in cases.LONG_RUNS]
    if args.long:
        names += [name for name in cases.LONG_RUNS if name not in names]
    return names


def longest_first(names):
    """Calibration and two-unit runs take several times longer than the others, so they start first."""
    def weight(name):
        spec = cases.ALL_RUNS[name]
        return ("board" in spec) * 2 + (spec.get("binary") == "twin") + bool(spec.get("slow"))
    return sorted(names, key=weight, reverse=True)


def selftest(build):
    work = build / "selftest"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    return check.selftest(work, list(cases.ALL_RUNS), cases.CHECKS, cases.CROSS_CHECKS)


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench cases, check them and self-test the checker.")
    parser.add_argument("--binary", default="build/tb/obj/Vtb_top")
    parser.add_argument("--root", default="build/tb/runs")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--long", action="store_true", help="add the soak, two-unit and session-wrap runs")
    parser.add_argument("--runs", nargs="*", help="only these runs")
    parser.add_argument("--boards", type=int, default=0, help="calibrate this many drawn boards instead")
    parser.add_argument("--seed", type=int, default=1, help="board draw of the long run")
    parser.add_argument("--other", help="latency figure file of the other variant")
    parser.add_argument("--no-selftest", action="store_true")
    parser.add_argument("--selftest-only", action="store_true", help="only the checker self-test")
    parser.add_argument("--builds", action="store_true", help="name the extra simulator builds the runs need")
    args = parser.parse_args()
    cases.configure(args.variant)
    build = pathlib.Path(args.root).parent

    if args.selftest_only:
        passed, failed = selftest(build)
        print("checker self-test: %d passed, %d failed" % (passed, failed))
        print("%d passed, %d failed" % (passed, failed))
        return 1 if failed else 0

    names = selected(args)
    if args.builds:
        print(" ".join(sorted({cases.ALL_RUNS[name]["binary"] for name in names if "binary" in cases.ALL_RUNS[name]})))
        return 0
    started = time.monotonic()
    for name, seconds in runner.run_all(args.root, longest_first(names), "sim", args.binary, args.jobs):
        print("ran %-8s in %6.1f s" % (name, seconds))

    res, shots = check.evaluate(args.root, names, cases.CHECKS, cases.CROSS_CHECKS)
    with open(pathlib.Path(args.root) / "report.txt", "w") as handle:
        check.report(res, handle)
    passed, failed = check.report(res)
    print("testbench, variant %s: %d passed, %d failed in %.0f s" %
          (args.variant, passed, failed, time.monotonic() - started))

    if args.boards:
        summary = board_summary(args.root, names, res, shots, args.variant, args.seed, time.monotonic() - started)
        path = build / ("boards_%s.json" % args.variant)
        path.write_text(json.dumps(summary, indent=1))
        print("boards: %d of %d pass every check, %d within the skew and phase bars with calibration valid, worst "
              "skew %s sample, worst phase %s degree, summary in %s" % (
                  round(summary["pass_rate"] * summary["boards"]), summary["boards"],
                  round(summary["bars_pass_rate"] * summary["boards"]), summary["skew_worst"],
                  summary["phase_worst"], path))
        print("%d passed, %d failed" % (passed, failed))
        return 1 if failed else 0

    mine = build / ("latency_%s.json" % args.variant)
    check.write_latency(mine, args.variant, shots)
    if args.other:
        ok, message = check.compare_latency([mine, args.other])
        print("%s variants.latency_equal: %s" % ("PASS" if ok else "FAIL", message))
        passed += ok
        failed += not ok

    if not args.no_selftest:
        self_passed, self_failed = selftest(build)
        print("checker self-test: %d passed, %d failed" % (self_passed, self_failed))
        passed += self_passed
        failed += self_failed

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
