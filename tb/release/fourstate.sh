#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# VARIANT
# A or B runs one variant, AB runs both one after the other.
VARIANT=${VARIANT:-AB}
PASS=()
while (( $# )); do
  case $1 in
    --variant) VARIANT=${2:-}; shift 2 || { echo "FAIL --variant needs A, B or AB"; exit 1; } ;;
    *)         PASS+=("$1"); shift ;;
  esac
done
case $VARIANT in
  A) DEFINES=() ;;
  B) DEFINES=(-DVARIANT_B) ;;
  AB)
    status=0
    for variant in A B; do
      bash tb/release/fourstate.sh --variant "$variant" "${PASS[@]}" || status=1
    done
    exit $status ;;
  *) echo "FAIL unknown variant '$VARIANT'"; exit 1 ;;
esac
OUT=${OUT:-build/release/fourstate_$VARIANT}
mkdir -p "$OUT"
PYTHON=${PYTHON:-python3}
for tool in iverilog vvp "$PYTHON"; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# SOURCES
{ echo "commit $(git rev-parse --short HEAD)"
  echo "rtl $(find rtl -name '*.sv' | sort | xargs sha256sum | sha256sum | cut -c1-16)"
  git status --short -- rtl tb/prims; } > "$OUT/source.txt"
head -n 2 "$OUT/source.txt"

# Icarus needs the packages first and a few rewrites, each listed in rewrites.txt.
rm -rf "$OUT/src"
if ! "$PYTHON" tb/release/icarus_src.py --out "$OUT/src" --list "$OUT/files.txt" --pll tb/prims/EHXPLLL.v \
     $(find rtl -name '*.sv' | sort) > "$OUT/rewrites.txt"; then
  cat "$OUT/rewrites.txt"
  echo "FAIL source preparation for Icarus"
  exit 1
fi
cat "$OUT/rewrites.txt"
PRIMS="$(ls tb/prims/*.v | grep -v EHXPLLL) tb/prims/spi_nor.sv"

# BUILD
if ! iverilog -g2012 "${DEFINES[@]}" -o "$OUT/tb.vvp" -s tb_fourstate -I rtl/common $PRIMS $(cat "$OUT/files.txt") \
     tb/release/tb_fourstate.sv > "$OUT/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$OUT/build.log" | head -20
  echo "FAIL Icarus build: see $OUT/build.log"
  exit 1
fi

# RUN
started=$(date +%s)
timeout "${LIMIT_S:-3600}" vvp -n "$OUT/tb.vvp" "${PASS[@]}" > "$OUT/run.log" 2>&1
code=$?
grep -v '^VCD\|^WARNING' "$OUT/run.log"
echo "vvp $(( $(date +%s) - started )) s"
if (( code == 124 )); then
  echo "FAIL vvp stopped after ${LIMIT_S:-3600} s"
  exit 1
elif (( code != 0 )); then
  echo "FAIL vvp exit code $code"
  exit 1
fi
grep -q '^RESULT pass$' "$OUT/run.log" || { echo "FAIL four-state run of variant $VARIANT"; exit 1; }
echo "PASS four-state run of variant $VARIANT"
