#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/timing/ooc}
FREQ=${FREQ:-167}
SEEDS=${SEEDS:-1}
RUNS=${RUNS:-lane pair region_a region_b}
LATENCY=${LATENCY:-}
TIMEOUT=${TIMEOUT:-40m}
FLOORPLAN=${FLOORPLAN:-1}
mkdir -p "$OUT"

SOURCES=(
  "$ROOT/rtl/common/awg_pkg.sv"
  "$ROOT/rtl/common/awg_fracdelay_pkg.sv"
  "$ROOT/rtl/common/awg_mult18.sv"
  "$ROOT/rtl/common/awg_bram.sv"
  "$ROOT/rtl/common/awg_sine_rom.sv"
  "$ROOT/rtl/region/awg_lane_input.sv"
  "$ROOT/rtl/region/awg_lane_flush.sv"
  "$ROOT/rtl/region/awg_hop_table.sv"
  "$ROOT/rtl/region/awg_nco.sv"
  "$ROOT/rtl/region/awg_carrier.sv"
  "$ROOT/rtl/region/awg_envelope.sv"
  "$ROOT/rtl/region/awg_scale.sv"
  "$ROOT/rtl/region/awg_lane_output.sv"
  "$ROOT/rtl/region/awg_region_boundary.sv"
  "$ROOT/rtl/region/awg_lane_real.sv"
  "$ROOT/rtl/region/awg_region_a.sv"
  "$ROOT/rtl/region/awg_pair_iq.sv"
  "$ROOT/rtl/region/awg_region_b.sv"
)
for file in "${SOURCES[@]}"; do
  test -f "$file" || { echo "missing $file" >&2; exit 1; }
done

declare -A TOP=([lane]=awg_lane_real [pair]=awg_pair_iq [region_a]=awg_region_a [region_b]=awg_region_b)
declare -A CLOCK=([lane]=clk [pair]=clk [region_a]=clk_sample [region_b]=clk_sample)
declare -A MULTS=([lane]=11 [pair]=27 [region_a]=88 [region_b]=108)
declare -A EBRS=([lane]=11 [pair]=19 [region_a]=88 [region_b]=76)
for run in $RUNS; do
  test -n "${TOP[$run]:-}" || { echo "unknown run $run" >&2; exit 1; }
done

# LATENCY overrides LAT_REGION of awg_pkg.sv, so both variants can be built at the depth variant B needs.
PARAMETERS=""
if [[ -n $LATENCY ]]; then
  PARAMETERS="-G LATENCY=$LATENCY"
fi

# SYNTHESIS
# The region instantiates DP16KD and MULT18X18D, so slang reads their declarations as library files.
# cells_sim.v includes some modules twice, hence the redefinition switch.
LIB=$(yosys-config --datdir)/ecp5
PRIMITIVES="--allow-lib-module-redef -v $LIB/cells_sim.v -v $LIB/cells_bb.v"

# Every multiplier must keep its four register stages and every block RAM its output registers.
for run in $RUNS; do
  echo "ctx.addClock(\"${CLOCK[$run]}\", $FREQ)" > "$OUT/clk_$run.py"
  yosys -q -l "$OUT/synth_$run.log" -p "read_slang $PRIMITIVES ${SOURCES[*]} --top ${TOP[$run]} $PARAMETERS; \
    synth_ecp5 -nowidelut -top ${TOP[$run]}; tee -o $OUT/stat_$run.txt stat; \
    select -assert-count ${MULTS[$run]} t:MULT18X18D; \
    select -assert-none t:MULT18X18D r:REG_INPUTA_CLK=CLK0 r:REG_INPUTB_CLK=CLK0 %i r:REG_PIPELINE_CLK=CLK0 %i r:REG_OUTPUT_CLK=CLK0 %i %d; \
    select -assert-count ${EBRS[$run]} t:DP16KD; \
    select -assert-none t:DP16KD r:REGMODE_A=OUTREG r:REGMODE_B=OUTREG %i %d; \
    write_json $OUT/$run.json"
done

# REGION PORTS
# The shell and a region meet register to register, so every input bit of a region may feed only
# flip-flop data pins and every output bit must come straight from a flip-flop.
for run in $RUNS; do
  [[ $run == region_* ]] || continue
  python3 - "$OUT/$run.json" "${TOP[$run]}" "${CLOCK[$run]}" <<'EOF'
import json
import sys

path, top, clock = sys.argv[1:4]
module = json.load(open(path))["modules"][top]
loads, drivers = {}, {}
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            side = drivers if cell["port_directions"][pin] == "output" else loads
            side.setdefault(bit, []).append((cell["type"], pin))

errors = []
for name, port in module["ports"].items():
    if name == clock:
        continue
    for index, bit in enumerate(port["bits"]):
        if port["direction"] == "input":
            other = sorted({f"{t}.{p}" for t, p in loads.get(bit, []) if (t, p) != ("TRELLIS_FF", "DI")})
            if other:
                errors.append(f"{name}[{index}] feeds {', '.join(other)}")
        elif drivers.get(bit, []) != [("TRELLIS_FF", "Q")]:
            errors.append(f"{name}[{index}] is driven by {drivers.get(bit) or bit}")
for line in errors[:20]:
    print(f"{path}: {line}", file=sys.stderr)
if errors:
    sys.exit(f"{path}: {len(errors)} port bits with logic between the port and a flip-flop")
print(f"{path}: every port bit of {top} meets a flip-flop directly")
EOF
done

# PLACE AND ROUTE
# At most three runs go at once, each stopped after TIMEOUT. A run that misses timing still writes
# its netlist, and the script fails at the end.
# FLOORPLAN
# With FLOORPLAN=1 a region run is kept off the shell rectangle of flow/constrain_regions.py, and every
# lane or pair gets the rectangles of the full flow. The hook
# runs after packing, and a carry cell that the packer adds goes with the chain cell next to it.
cat > "$OUT/floorplan.py" <<'PYTHON'
import os
import re

RUN = os.environ["AWG_FLOORPLAN"]
SHELL = (0, 36, 55, 94)
PLANS = {
    "region_a": ("g_lane[{}].u_lane.", [
        [(0, 0, 27, 35)], [(28, 0, 55, 35)], [(56, 0, 73, 47)], [(74, 0, 91, 47)],
        [(92, 0, 108, 47)], [(109, 0, 126, 47)], [(56, 48, 90, 94)], [(91, 48, 126, 94)]]),
    "region_b": ("g_pair[{}].u_pair.", [
        [(0, 0, 44, 35)], [(45, 0, 89, 35), (56, 36, 89, 47)], [(90, 0, 126, 47)], [(56, 48, 126, 94)]]),
}
INSERTED_CARRY = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


def add_rectangles(name, rectangles):
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if any(a <= location.x <= c and b <= location.y <= d for a, b, c, d in rectangles[1:]):
            ctx.addBelToRegion(name, bel)


def chain_neighbour(name):
    base = name[:-len("$CCU2_COMB0")]
    port = ctx.cells[base + "$CCU2_COMB0"].ports["FCI"]
    if port.net is not None and port.net.driver.cell is not None:
        return port.net.driver.cell.name
    port = ctx.cells[base + "$CCU2_COMB1"].ports["FCO"]
    if port.net is not None:
        for user in port.net.users:
            return user.cell.name
    return name


if RUN in PLANS:
    prefix, plan = PLANS[RUN]
    add_rectangles("side", [(0, 0, 126, SHELL[1] - 1), (SHELL[2] + 1, SHELL[1], 126, SHELL[3])])
    for unit, rectangles in enumerate(plan):
        add_rectangles(f"unit{unit}", rectangles)

    names = []
    for name, cell in ctx.cells:
        names.append(name)
    counts = [0] * (len(plan) + 1)
    for name in names:
        owner = name
        for _ in range(64):
            if not INSERTED_CARRY.match(owner):
                break
            owner = chain_neighbour(owner)
        unit = next((k for k in range(len(plan)) if owner.startswith(prefix.format(k))), None)
        if unit is None:
            ctx.constrainCellToRegion(name, "side")
            counts[-1] += 1
        else:
            ctx.constrainCellToRegion(name, f"unit{unit}")
            counts[unit] += 1
    print(f"floorplan: {RUN} cells per unit {counts[:-1]}, {counts[-1]} on the region side")
    if min(counts[:-1]) == 0:
        raise RuntimeError("floorplan: a unit has no cells")
PYTHON

HOOK=()
if [[ $FLOORPLAN == 1 ]]; then
  HOOK=(--pre-place "$OUT/floorplan.py")
fi
for run in $RUNS; do
  for seed in $SEEDS; do
    while (( $(jobs -rp | wc -l) >= 3 )); do wait -n || true; done
    (
      start=$(date +%s)
      AWG_FLOORPLAN=$run timeout "$TIMEOUT" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --placer static --seed "$seed" --timing-allow-fail --json "$OUT/$run.json" \
        --pre-pack "$OUT/clk_$run.py" "${HOOK[@]}" \
        --report "$OUT/pnr_${run}_s$seed.json" --write "$OUT/routed_${run}_s$seed.json" --sdf "$OUT/pnr_${run}_s$seed.sdf" \
        -l "$OUT/pnr_${run}_s$seed.log" > /dev/null 2>&1 || true
      echo $(( $(date +%s) - start )) > "$OUT/time_${run}_s$seed.txt"
    ) &
  done
done
wait

# SUMMARY
# The routed netlist must still hold every block with its registers, because nextpnr times a
# multiplier or block RAM by those parameters.
status=0
for run in $RUNS; do
  for seed in $SEEDS; do
    log=$OUT/pnr_${run}_s$seed.log
    seconds=$(cat "$OUT/time_${run}_s$seed.txt" 2>/dev/null || echo "?")
    line=$(grep "Max frequency for clock" "$log" | tail -n 1 || true)
    if [[ -z $line ]] || ! grep -q "Program finished normally" "$log"; then
      echo "$run seed $seed: no timing report after routing ($seconds s)" >&2
      status=1
      continue
    fi
    echo "$run seed $seed: ${line#*Max frequency for clock } ($seconds s)"
    [[ $line == *PASS* ]] || status=1
    python3 - "$OUT/routed_${run}_s$seed.json" "${MULTS[$run]}" "${EBRS[$run]}" <<'EOF' || status=1
import json
import sys

netlist = json.load(open(sys.argv[1]))
mults, ebrs = int(sys.argv[2]), int(sys.argv[3])
cells = [cell for module in netlist["modules"].values() for cell in module.get("cells", {}).values()]
mult = [c for c in cells if c["type"] == "MULT18X18D"]
ebr = [c for c in cells if c["type"] == "DP16KD"]
registered = [c for c in mult if all(c["parameters"].get(f"REG_{stage}_CLK") == "CLK0"
                                     for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT"))]
buffered = [c for c in ebr if c["parameters"].get("REGMODE_A") == c["parameters"].get("REGMODE_B") == "OUTREG"]
if not (len(mult) == len(registered) == mults and len(ebr) == len(buffered) == ebrs):
    sys.exit(f"{sys.argv[1]}: {len(registered)} of {len(mult)} MULT18X18D and {len(buffered)} of {len(ebr)} "
             f"DP16KD registered, {mults} and {ebrs} expected")
EOF
  done
done
exit $status
