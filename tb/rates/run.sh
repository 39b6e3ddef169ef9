#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# OPTIONS
VARIANTS=(A B)
JOBS=3
SELFTEST=1
OUT=build/rates
while (( $# )); do
  case $1 in
    --out)         OUT=$2; shift 2 ;;
    --variant)     VARIANTS=("$2"); shift 2 ;;
    --jobs)        JOBS=$2; shift 2 ;;
    --no-selftest) SELFTEST=0; shift ;;
    *) echo "FAIL unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
PYTHON=${PYTHON:-python3}
STARTED=$SECONDS
mkdir -p "$OUT/spurs"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# SCENARIOS
"$PYTHON" tb/rates/rates_scenarios.py --check || fail "tests/cases/rates_*.json are not those tb/rates/rates_scenarios.py writes"

# BUILDS
"$PYTHON" tb/rates/rates.py --build "$OUT" sources || fail "state of the sources not noted"
# The top-level build is the one of tb/top/run.sh, into folders of our own.
RTL=( $(ls rtl/common/*.sv | sort) $(find rtl/shell -name '*.sv' | sort) $(ls rtl/region/*.sv | sort) rtl/top/awg_top.sv )
for variant in "${VARIANTS[@]}"; do
  defines=()
  [[ $variant == B ]] && defines=(-DVARIANT_B)
  mkdir -p "$OUT/top_$variant"
  verilator --binary --timing -O1 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module tb_top -Irtl/common "${defines[@]}" -Mdir "$OUT/top_$variant/obj" -j "$JOBS" \
    tb/prims/*.v tb/prims/spi_nor.sv "${RTL[@]}" tb/top/tb_top.sv > "$OUT/top_$variant/build.log" 2>&1 ||
    fail "build of the top-level testbench, variant $variant: see $OUT/top_$variant/build.log"
  "$PYTHON" tb/rates/spur_grid.py --variant "$variant" --out "$OUT/spurs" --build-only ||
    fail "build of the spur testbench, variant $variant"
done
echo "built in $(( SECONDS - STARTED )) s"

# RUNS, LONGEST FIRST
# Every run is one simulator on one core. A run past its limit is killed and
# then fails for its missing or unfinished output.
list=$OUT/jobs.txt
: > "$list"
for name in rates_full rates_branch rates_cal rates_bridge; do
  for variant in "${VARIANTS[@]}"; do
    echo "timeout 3600 $PYTHON tb/rates/rates.py --build $OUT run --variant $variant $name > $OUT/${name}_$variant.log 2>&1" >> "$list"
  done
done
for variant in "${VARIANTS[@]}"; do
  echo "timeout 3600 $PYTHON tb/rates/spur_grid.py --variant $variant --out $OUT/spurs \
--binary $OUT/spurs/obj_$variant/tb_spurs > $OUT/spurs_$variant.log 2>&1" >> "$list"
done
tr '\n' '\0' < "$list" | xargs -0 -P "$JOBS" -I{} bash -c '{}'
echo "ran in $(( SECONDS - STARTED )) s"

# CHECKS AND FIGURES
"$PYTHON" tb/rates/rates.py --build "$OUT" report --variants "${VARIANTS[@]}"
status=$?

# SELF-TEST
# Faults planted in copies of the runs and in the spur codes must each fail.
if (( SELFTEST )); then
  "$PYTHON" tb/rates/plant.py --variant "${VARIANTS[0]}" --build "$OUT" || status=1
fi

echo "total $(( SECONDS - STARTED )) s"
exit $status
