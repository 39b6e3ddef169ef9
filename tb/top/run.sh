#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# OPTIONS
VARIANT=A
BOARDS=0
COMPARE=1
SELFTEST=1
OUT_DIR=
PASS=()
while (( $# )); do
  case $1 in
    --variant) VARIANT=$2; shift 2 ;;
    --boards)  BOARDS=$2; PASS+=(--boards "$2" --jobs 3); shift 2 ;;
    --no-compare) COMPARE=0; shift ;;
    --no-selftest) SELFTEST=0; shift ;;
    --out)     OUT_DIR=$2; shift 2 ;;
    *)         PASS+=("$1"); shift ;;
  esac
done
case $VARIANT in
  A) OUT=build/tb;   OTHER=build/tb_B/latency_B.json; DEFINES=() ;;
  B) OUT=build/tb_B; OTHER=build/tb/latency_A.json;   DEFINES=(-DVARIANT_B) ;;
  *) echo "FAIL unknown variant $VARIANT"; echo "0 passed, 1 failed"; exit 1 ;;
esac
OUT=${OUT_DIR:-$OUT}
mkdir -p "$OUT"
PYTHON=${PYTHON:-python3}
CLOSING='^[0-9]+ passed, [0-9]+ failed$'

# CHECKER SELF-TEST
# It needs no simulator, so it runs beside the builds and the runs.
selftest=
if (( SELFTEST && ! BOARDS )); then
  "$PYTHON" tb/host/suite.py --variant "$VARIANT" --root "$OUT/runs" --selftest-only > "$OUT/selftest.log" 2>&1 &
  selftest=$!
fi

stop() {
  [ -n "$selftest" ] && kill "$selftest" 2> /dev/null
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# SOURCES
RTL=( $(ls rtl/common/*.sv | sort) $(find rtl/shell -name '*.sv' | sort) $(ls rtl/region/*.sv | sort) rtl/top/awg_top.sv )
if ! BUILDS=$("$PYTHON" tb/host/suite.py --variant "$VARIANT" --builds "${PASS[@]}"); then
  stop "FAIL the case list does not load"
fi

# BUILDS
# The two-unit testbench is built beside the plain one when a selected run needs it.
build() {
  verilator --binary --timing -O1 -CFLAGS -O1 -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module tb_top -Irtl/common "${DEFINES[@]}" "${@:3}" -Mdir "$OUT/$1" -j 3 \
    tb/prims/*.v tb/prims/spi_nor.sv "${RTL[@]}" tb/top/tb_top.sv > "$OUT/$2" 2>&1
}
build obj build.log &
plain=$!
twin=
if [[ " $BUILDS " == *" twin "* ]]; then
  build obj_twin build_twin.log -DTWIN &
  twin=$!
fi
if ! wait "$plain"; then
  grep -E '%Error' "$OUT/build.log" | head -20
  [ -n "$twin" ] && wait "$twin"
  stop "FAIL build of variant $VARIANT: see $OUT/build.log"
fi
if [ -n "$twin" ] && ! wait "$twin"; then
  grep -E '%Error' "$OUT/build_twin.log" | head -20
  stop "FAIL build of the two-unit testbench: see $OUT/build_twin.log"
fi

# BOARD DRAW
if (( BOARDS )); then
  exec "$PYTHON" tb/host/suite.py --variant "$VARIANT" --binary "$OUT/obj/Vtb_top" --root "$OUT/boards" "${PASS[@]}"
fi

# RUNS AND CHECKS
if (( COMPARE )); then
  PASS+=(--other "$OTHER")
fi
"$PYTHON" tb/host/suite.py --variant "$VARIANT" --binary "$OUT/obj/Vtb_top" --root "$OUT/runs" --no-selftest \
  "${PASS[@]}" > "$OUT/runs.log" 2>&1
statuses=($?)
logs=("$OUT/runs.log")
if [ -n "$selftest" ]; then
  wait "$selftest"
  statuses+=($?)
  logs+=("$OUT/selftest.log")
fi

# ONE CLOSING LINE
# A log without its closing line, or a failed exit with none counted, adds one failure.
passed=0
failed=0
for index in "${!logs[@]}"; do
  log=${logs[$index]}
  grep -Ev "$CLOSING" "$log"
  line=$(grep -E "$CLOSING" "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL no closing line in $log, end of it:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    continue
  fi
  read -r good _ bad _ <<< "$line"
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "${statuses[$index]}" != 0 ] && [ "$bad" = 0 ]; then
    echo "FAIL exit status ${statuses[$index]} of $log with nothing counted failed"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
