#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/flow/ooc_shell}
SEEDS=${SEEDS:-1 2 3}
TIMEOUT=${TIMEOUT:-40m}
mkdir -p "$OUT"

for tool in yosys yosys-config nextpnr-ecp5 python3 timeout; do
  command -v "$tool" > /dev/null || { echo "ooc_shell: missing tool $tool" >&2; exit 1; }
done

# SYNTHESIS
# Same sources, reader and options as synth-shell in flow/flow.mk.
lib=$(yosys-config --datdir)/ecp5
sources="$(ls rtl/common/*.sv | sort | tr '\n' ' ') $(find rtl/shell -name '*.sv' | sort | tr '\n' ' ')"
rm -f "$OUT/shell.json"
yosys -q -l "$OUT/yosys.log" -p "read_slang -I rtl/common --allow-lib-module-redef -v $lib/cells_sim.v -v $lib/cells_bb.v \
  --top awg_shell $sources; synth_ecp5 -top awg_shell -nowidelut -noiopad; tee -q -o $OUT/stat.txt stat; \
  write_json $OUT/shell.json" || { echo "ooc_shell: synthesis failed, see $OUT/yosys.log" >&2; exit 1; }

# CLOCKS AND RECTANGLE
# A third above the clock table, so the placed shell keeps room for the full-size runs.
cat > "$OUT/clocks.py" <<'PYTHON'
TARGETS = {"clk_sample": 167, "clk_tx": 167, "clk_rx": 167, "clk_ctrl": 67}
for name, mhz in TARGETS.items():
    if name not in ctx.nets:
        raise RuntimeError(f"ooc_shell: no net named {name}")
    ctx.addClock(name, mhz)
PYTHON

cat > "$OUT/rectangle.py" <<'PYTHON'
import re

text = open("flow/constrain_regions.py").read()
x0, x1 = map(int, re.search(r"^SHELL_X = \((\d+), (\d+)\)", text, re.M).groups())
y0, y1 = map(int, re.search(r"^SHELL_Y = \((\d+), (\d+)\)", text, re.M).groups())
ctx.createRectangularRegion("shell", x0, y0, x1, y1)
count = 0
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, "shell")
    count += 1
print(f"ooc_shell: {count} cells in X {x0}-{x1} Y {y0}-{y1}")
PYTHON

# PLACE AND ROUTE
# At most three runs at once, each stopped after TIMEOUT.
for seed in $SEEDS; do
  while (( $(jobs -rp | wc -l) >= 3 )); do wait -n; done
  rm -f "$OUT/report_s$seed.json" "$OUT/nextpnr_s$seed.log"
  timeout "$TIMEOUT" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --placer static --seed "$seed" --timing-allow-fail --json "$OUT/shell.json" \
    --pre-pack "$OUT/clocks.py" --pre-place "$OUT/rectangle.py" \
    --report "$OUT/report_s$seed.json" --log "$OUT/nextpnr_s$seed.log" > /dev/null 2>&1 &
done
wait

# SUMMARY
# The report of every seed must hold every clock of the table, each at or above its target.
python3 - "$OUT" $SEEDS <<'PYTHON'
import json
import re
import sys

out, seeds = sys.argv[1], sys.argv[2:]
targets = dict(re.findall(r'"(\w+)": (\d+)', open(f"{out}/clocks.py").read().split("\n")[0]))
failed = not targets or not seeds
for seed in seeds:
    try:
        log = open(f"{out}/nextpnr_s{seed}.log").read()
        fmax = json.load(open(f"{out}/report_s{seed}.json"))["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"seed {seed}: no report ({error})")
        failed = True
        continue
    if "Program finished normally" not in log:
        print(f"seed {seed}: nextpnr did not finish")
        failed = True
    for clock, target in targets.items():
        if clock not in fmax:
            print(f"seed {seed} {clock:<10} not in the report")
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        verdict = "PASS" if achieved >= float(target) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"seed {seed} {clock:<10} {achieved:7.2f} MHz  target {target:>3}  {verdict}")
sys.exit(1 if failed else 0)
PYTHON
