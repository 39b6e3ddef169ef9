#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# OPTIONS
# A or B runs one variant, AB runs both one after the other.
VARIANT=${VARIANT:-AB}
ARGS=("$@")
REUSE=0
RTL=0
SMOKE_ARGS=()
while (( $# )); do
  case $1 in
    --variant) VARIANT=${2:-}; shift 2 || { echo "FAIL --variant needs A, B or AB"; exit 1; } ;;
    --reuse)   REUSE=1; shift ;;           # keep the netlist and the simulator of the last run
    --rtl)     RTL=1; shift ;;             # the same case on the RTL, to try the case or a plant
    *)         SMOKE_ARGS+=("$1"); shift ;;
  esac
done
case $VARIANT in
  A|B) ;;
  AB)
    status=0
    for variant in A B; do
      bash tb/release/netlist_smoke.sh "${ARGS[@]}" --variant "$variant" || status=1
    done
    exit $status ;;
  *) echo "FAIL unknown variant '$VARIANT'"; exit 1 ;;
esac
PYTHON=${PYTHON:-python3}
for tool in yosys yosys-config verilator "$PYTHON"; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
LIB=$(yosys-config --datdir)/ecp5
SIMCELLS=$(yosys-config --datdir)/simcells.v
fail() { echo "FAIL $*"; exit 1; }
SMOKE=tests/cases/smoke_${VARIANT,,}.json
"$PYTHON" tb/release/smoke_scenario.py --variant "$VARIANT" --check || fail "smoke scenario $SMOKE"

# RTL BUILD
# Only for trying the case and the MDIO plant, so it keeps the hierarchy.
if (( RTL )); then
  OUT=${OUT:-build/release/netlist_rtl_$VARIANT}
  mkdir -p "$OUT"
  DEFINES=()
  [[ $VARIANT == B ]] && DEFINES=(-DVARIANT_B)
  "$PYTHON" tb/release/netlist_tb.py tb/top/tb_top.sv "$OUT/tb_top_rtl.sv" --variant "$VARIANT" --rtl || fail "testbench copy"
  if (( REUSE )) && [[ -x $OUT/obj/Vtb_top ]]; then
    echo "simulator kept: $OUT/obj/Vtb_top"
  else
    RTL_FILES=( $(ls rtl/common/*.sv | sort) $(find rtl/shell -name '*.sv' | sort) $(ls rtl/region/*.sv | sort) rtl/top/awg_top.sv )
    timeout "${BUILD_LIMIT_S:-3600}" verilator --binary --timing -O1 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-ZERODLY --top-module tb_top -Irtl/common "${DEFINES[@]}" -Mdir "$OUT/obj" -j "${BUILD_JOBS:-2}" \
      tb/prims/*.v tb/prims/spi_nor.sv "${RTL_FILES[@]}" "$OUT/tb_top_rtl.sv" > "$OUT/build.log" 2>&1 ||
      { grep -E '%Error' "$OUT/build.log" | head -20; fail "RTL simulator build, see $OUT/build.log"; }
  fi
  exec "$PYTHON" tb/release/netlist_smoke.py --variant "$VARIANT" --binary "$OUT/obj/Vtb_top" --root "$OUT/runs" "${SMOKE_ARGS[@]}"
fi

OUT=${OUT:-build/release/netlist_$VARIANT}
mkdir -p "$OUT"

# NETLIST
# BB stays a black box, because its cells_sim.v model folds the MDIO enable to
# a constant. synth_ecp5 then maps it to a TRELLIS_IO with T intact.
# A kept netlist must come from the RTL as it stands.
NETLIST=$OUT/awg_top_$VARIANT.v
RTL_HASH=$(find rtl -name '*.sv' | sort | xargs sha256sum | sha256sum | cut -c1-16)
{ echo "commit $(git rev-parse --short HEAD)"; echo "rtl $RTL_HASH"; git status --short -- rtl; } > "$OUT/source_now.txt"
if (( REUSE )) && [[ -s $NETLIST ]] && grep -qx "rtl $RTL_HASH" "$OUT/source.txt" 2> /dev/null; then
  echo "netlist kept: $NETLIST, $(head -n 1 "$OUT/source.txt")"
else
  (( REUSE )) && echo "netlist not kept: it is missing or the RTL has changed since"
  rm -f "$NETLIST" "$OUT/source.txt"
  ALL_RTL=$(find rtl -name '*.sv' | sort | tr '\n' ' ')
  started=$(date +%s)
  timeout "${SYNTH_LIMIT_S:-3600}" yosys -q -l "$OUT/synth.log" -p "read_slang -I rtl/common --allow-lib-module-redef \
    -v $LIB/cells_sim.v -v $LIB/cells_bb.v --blackboxed-module BB --top awg_top -G VARIANT=\"$VARIANT\" $ALL_RTL; \
    synth_ecp5 -top awg_top -nowidelut -noiopad; tee -q -o $OUT/stat.txt stat; write_verilog -noattr $NETLIST" \
    || fail "synthesis, see $OUT/synth.log"
  mv "$OUT/source_now.txt" "$OUT/source.txt"
  echo "synthesis $(( $(date +%s) - started )) s"
fi
[[ -s $NETLIST ]] || fail "no netlist at $NETLIST"

# MDIO PAD
"$PYTHON" tb/release/mdio_pad.py "$NETLIST" || fail "MDIO and reload_n pads"

# CELL MODELS
# yosys models the logic cells. DP16KD is only a black box in its ECP5 library
# and the clock, DDR and multiplier primitives are not there at all, so those
# come from tb/prims.
"$PYTHON" tb/release/netlist_bram.py tb/prims/DP16KD.v "$OUT/DP16KD.v" "$NETLIST" || fail "block RAM model"
PRIMS=(tb/prims/EHXPLLL.v tb/prims/DCSC.v tb/prims/DELAYF.v tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v
       tb/prims/MULT18X18D.v tb/prims/USRMCLK.v "$OUT/DP16KD.v" tb/release/TRELLIS_IO_BIDIR.v)

# The models leave out some parameters of the multiplier and block RAM, which
# are removed from a copy of the netlist after each is found at its default.
SIM_NETLIST=$OUT/awg_top_${VARIANT}_sim.v
"$PYTHON" tb/release/strip_params.py "$NETLIST" "$SIM_NETLIST" --models "${PRIMS[@]}" \
  --library "$LIB/cells_bb.v" "$LIB/cells_sim.v" > "$OUT/dropped.txt" \
  || { cat "$OUT/dropped.txt"; fail "a parameter the models leave out is not at its default"; }

# Verilator refuses the yosys TRELLIS_IO model, which compares T with Z, as a
# tristate at the top level. The MDIO and reload_n pads of the copy get a plain model instead.
[[ $(grep -c '^  TRELLIS_IO #($' "$SIM_NETLIST") == 2 ]] || fail "expected two TRELLIS_IO in $SIM_NETLIST"
sed -i 's/^  TRELLIS_IO #($/  TRELLIS_IO_BIDIR #(/' "$SIM_NETLIST"

"$PYTHON" tb/release/cell_models.py "$SIM_NETLIST" --yosys "$LIB/common_sim.vh" "$LIB/ccu2c_sim.vh" \
  "$LIB/cells_ff.vh" "$LIB/cells_io.vh" "$SIMCELLS" --blackbox "$LIB/cells_sim.v" --prims "${PRIMS[@]}" \
  > "$OUT/cells.txt" || { cat "$OUT/cells.txt"; fail "a netlist cell has no simulation model"; }
cat "$OUT/cells.txt"

# TESTBENCH
# The netlist keeps no hierarchy, so the copy of tb_top drops the reset force
# points and the clock stop, which the smoke case does not use, and the variant parameter.
"$PYTHON" tb/release/netlist_tb.py tb/top/tb_top.sv "$OUT/tb_top_netlist.sv" --variant "$VARIANT" || fail "testbench copy"

# BUILD
if (( REUSE )) && [[ -x $OUT/obj/Vtb_top && $OUT/obj/Vtb_top -nt $NETLIST ]]; then
  echo "simulator kept: $OUT/obj/Vtb_top"
else
  rm -rf "$OUT/obj"
  started=$(date +%s)
  timeout "${BUILD_LIMIT_S:-5400}" verilator --binary --timing -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ZERODLY -Wno-SPECIFYIGN --top-module tb_top -I"$LIB" -Mdir "$OUT/obj" -j "${BUILD_JOBS:-2}" \
    "$LIB/common_sim.vh" "$LIB/ccu2c_sim.vh" "$SIMCELLS" "${PRIMS[@]}" tb/prims/spi_nor.sv "$SIM_NETLIST" "$OUT/tb_top_netlist.sv" \
    > "$OUT/build.log" 2>&1 || { grep -E '%Error' "$OUT/build.log" | head -20; fail "netlist simulator build, see $OUT/build.log"; }
  echo "simulator build $(( $(date +%s) - started )) s"
fi

# SMOKE RUN
started=$(date +%s)
"$PYTHON" tb/release/netlist_smoke.py --variant "$VARIANT" --binary "$OUT/obj/Vtb_top" --root "$OUT/runs" "${SMOKE_ARGS[@]}"
status=$?
echo "smoke run $(( $(date +%s) - started )) s"
exit $status
