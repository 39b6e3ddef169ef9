import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "host"))

import cases  # noqa: E402
import check  # noqa: E402
import runner  # noqa: E402
import suite  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run the default testbench cases on a coverage build.")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-limit", type=float, default=1800.0)
    parser.add_argument("--runs", nargs="*")
    parser.add_argument("--list", action="store_true", help="print the selected runs and the extra builds, and stop")
    args = parser.parse_args()
    cases.configure(args.variant)

    # The same selection as tb/top/run.sh without --long, so the calibration
    # runs and the long runs CI takes are counted.
    names = suite.selected(argparse.Namespace(boards=0, runs=args.runs, long=False))
    unknown = [name for name in names if name not in cases.ALL_RUNS]
    if unknown:
        print("FAIL unknown run %s" % ", ".join(unknown))
        return 1
    if args.list:
        print(" ".join(names))
        print(" ".join(sorted({cases.ALL_RUNS[name]["binary"] for name in names if "binary" in cases.ALL_RUNS[name]})))
        return 0

    root = pathlib.Path(args.root).resolve()
    root.mkdir(parents=True, exist_ok=True)
    (root / "runs.txt").write_text("\n".join(names) + "\n")

    # Every run gets its own data file in its own folder.
    plain = runner.plusargs_for

    def with_coverage(name):
        return plain(name) + ["+verilator+coverage+file+%s" % (root / name / "coverage.dat")]

    runner.plusargs_for = with_coverage

    started = time.monotonic()
    for name, seconds in runner.run_all(str(root), suite.longest_first(names), "sim", args.binary, args.jobs,
                                        wall_limit=args.wall_limit):
        print("ran %-38s in %6.1f s" % (name, seconds), flush=True)

    cross = cases.CROSS_CHECKS if {"play_p0", "play_p1"} <= set(names) else []
    res, _ = check.evaluate(str(root), names, cases.CHECKS, cross)
    with open(root / "report.txt", "w") as handle:
        check.report(res, handle)
    with open("/dev/null", "w") as null:
        passed, failed = check.report(res, null)
    print("testbench, variant %s, on the coverage build: %d passed, %d failed in %.0f s" %
          (args.variant, passed, failed, time.monotonic() - started))
    for (run, name), entry in sorted(res.items.items()):
        if not entry["ok"]:
            print("FAIL %s %s: %s" % (run, name, " | ".join(entry["messages"])[:300]))

    missing = [name for name in names if not (root / name / "coverage.dat").exists()]
    for name in missing:
        print("FAIL no coverage.dat from run %s" % name)
    return 1 if failed or missing or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
