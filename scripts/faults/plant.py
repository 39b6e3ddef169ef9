"""Plant every active fault of the table in its own copy and require its check to fail."""
import argparse
import csv
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("faults.csv")
IGNORE = shutil.ignore_patterns("build", ".git", "__pycache__", "runs")


def plant(row, work):
    copy = work / row["id"]
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT, copy, ignore=IGNORE)
    (copy / "build").mkdir()

    target = copy / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if len(hits) <= occurrence:
        return row["id"], "error", f"anchor not found in {row['file']}: {row['anchor']}"
    index = hits[occurrence]
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    target.write_text("".join(lines))

    log = work / f"{row['id']}.log"
    with log.open("w") as handle:
        result = subprocess.run(["make", "-C", str(copy), row["check"]], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode == 0:
        return row["id"], "missed", f"check {row['check']} passed with the fault planted (log {log})"
    # A check that make does not know fails without running, which is no catch.
    if "No rule to make target" in log.read_text():
        return row["id"], "error", f"make has no target {row['check']} (log {log})"
    return row["id"], "caught", f"check {row['check']} failed as required (log {log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "faults"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    with TABLE.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("plant: the fault table has no active row")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: plant(row, work), rows))

    caught = 0
    for fault, verdict, text in results:
        print(f"{fault}: {verdict}: {text}")
        caught += verdict == "caught"
    print(f"{caught} passed, {len(results) - caught} failed")
    sys.exit(0 if caught == len(results) else 1)


if __name__ == "__main__":
    main()
