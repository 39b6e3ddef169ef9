#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path



def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern, recursive=True))
        matches = [match for match in matches if os.path.isfile(match)]
        if not matches:
            sys.exit(f"stage: input '{pattern}' matches no file")
        files.extend(matches)
    return sorted(set(files))


# A new build of a tool can keep its version string, so the key takes the
# content of the executable itself, found on PATH as the command names it.
TOOLS = ("yosys", "nextpnr-ecp5", "ecppack", "ecpmulti", "verilator", "iverilog")


def tool_versions(command):
    versions = {}
    for word in command:
        if os.path.basename(word) not in TOOLS or word in versions:
            continue
        path = shutil.which(word)
        if path is None:
            sys.exit(f"stage: tool '{word}' not found on PATH")
        hasher = hashlib.sha256()
        with open(os.path.realpath(path), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        versions[word] = hasher.hexdigest()
    return versions


def digest(name, inputs, command, versions):
    hasher = hashlib.sha256()
    hasher.update(json.dumps([name, command, versions], sort_keys=True).encode())
    for path in inputs:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(usage="stage.py NAME [--in FILE...] [--out FILE...] -- COMMAND...")
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--force", action="store_true")
    parser.add_argument("--stamps", default="build/flow/stamps", help="directory of the stage records")
    if "--" not in sys.argv:
        parser.error("the command follows '--'")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("empty command")

    inputs = expand(arguments.inputs)
    stamp_dir = Path(arguments.stamps)
    stamp = stamp_dir / f"{arguments.name}.json"
    versions = tool_versions(command)
    key = digest(arguments.name, inputs, command, versions)
    outputs_present = all(os.path.isfile(path) for path in arguments.outputs)

    if stamp.is_file() and outputs_present and not arguments.force:
        recorded = json.loads(stamp.read_text())
        if recorded.get("key") == key:
            print(f"stage {arguments.name}: up to date ({recorded.get('seconds', 0):.1f} s when last run)")
            return 0

    stamp_dir.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    for path in arguments.outputs:
        Path(path).parent.mkdir(parents=True, exist_ok=True)

    # A failed or interrupted run leaves no stamp, so the next call reruns the stage.
    print(f"stage {arguments.name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        stamp.write_text(json.dumps({"key": None, "seconds": seconds, "failed": result.returncode,
                                     "outputs": arguments.outputs, "command": command}, indent=1) + "\n")
        print(f"stage {arguments.name}: FAILED with exit code {result.returncode} after {seconds:.1f} s",
              file=sys.stderr)
        return result.returncode or 1
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {arguments.name}: FAILED, command did not write {', '.join(missing)}", file=sys.stderr)
        return 1

    stamp.write_text(json.dumps({"key": key, "seconds": seconds, "inputs": inputs, "outputs": arguments.outputs,
                                 "command": command, "tools": versions},
                                indent=1) + "\n")
    print(f"stage {arguments.name}: done in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
