#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# OPTIONS
# VARIANT A or B measures one variant. AB measures both and merges them, and
# only the merge is held to the bar. --merge merges the last A and B results.
VARIANT=${VARIANT:-AB}
MERGE_ONLY=0
PASS=()
while (( $# )); do
  case $1 in
    --variant) VARIANT=${2:-}; shift 2 || { echo "FAIL --variant needs A, B or AB"; exit 1; } ;;
    --merge)   MERGE_ONLY=1; shift ;;
    *)         PASS+=("$1"); shift ;;
  esac
done
PYTHON=${PYTHON:-python3}
RELEASE=${RELEASE:-build/release}
BAR=${BAR:-90}
for tool in verilator verilator_coverage "$PYTHON"; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

merge() {
  local args=()
  for variant in A B; do
    local folder=$RELEASE/coverage_$variant
    [[ -s $folder/merged.info && -d $folder/src/rtl && -s $folder/runs/runs.txt ]] ||
      { echo "FAIL no coverage result of variant $variant under $folder"; return 1; }
    args+=(--data "$variant" "$folder/merged.info" "$folder/src" "$folder/runs/runs.txt")
  done
  "$PYTHON" tb/release/line_report.py "${args[@]}" --bar "$BAR" -o "$RELEASE/coverage.txt"
  local status=$?
  cat "$RELEASE/coverage.txt"
  return $status
}

case $VARIANT in
  A|B) ;;
  AB)
    if (( MERGE_ONLY )); then
      merge
      exit
    fi
    # One copy of rtl/ feeds both builds, so that an edit between them cannot
    # stop the merge.
    SNAPSHOT=$RELEASE/coverage_rtl
    rm -rf "$SNAPSHOT"
    mkdir -p "$SNAPSHOT"
    cp -r rtl "$SNAPSHOT/"
    { echo "commit $(git rev-parse --short HEAD)"; git status --short -- rtl; } > "$SNAPSHOT/git.txt"
    status=0
    for variant in A B; do
      RTL_FROM=$SNAPSHOT bash tb/release/coverage.sh --variant "$variant" "${PASS[@]}" || status=1
    done
    merge || status=1
    exit $status ;;
  *) echo "FAIL unknown variant '$VARIANT'"; exit 1 ;;
esac
(( MERGE_ONLY )) && { echo "FAIL --merge needs VARIANT AB"; exit 1; }

OUT=$RELEASE/coverage_$VARIANT
REPORT=$RELEASE/coverage_$VARIANT.txt
DEFINES=()
[[ $VARIANT == B ]] && DEFINES=(-DVARIANT_B)
mkdir -p "$OUT"
rm -f "$REPORT" "$OUT/merged.info"

# SOURCES
# The RTL is copied first, so that the uncovered line numbers refer to the
# text that was built even when a file changes during the runs.
SRC=$OUT/src
rm -rf "$SRC"
mkdir -p "$SRC"
if [[ -n ${RTL_FROM:-} ]]; then
  cp -r "$RTL_FROM/rtl" "$SRC/" || { echo "FAIL no RTL copy at $RTL_FROM"; exit 1; }
  GIT_STATE=$(cat "$RTL_FROM/git.txt")
else
  cp -r rtl "$SRC/"
  GIT_STATE=$(echo "commit $(git rev-parse --short HEAD)"; git status --short -- rtl)
fi
{ head -n 1 <<< "$GIT_STATE"
  echo "rtl $(cd "$SRC" && find rtl -name '*.sv' | sort | xargs sha256sum | sha256sum | cut -c1-16)"
  tail -n +2 <<< "$GIT_STATE"; } > "$OUT/source.txt"
RTL=( $(ls $SRC/rtl/common/*.sv | sort) $(find $SRC/rtl/shell -name '*.sv' | sort) $(ls $SRC/rtl/region/*.sv | sort) $SRC/rtl/top/awg_top.sv )

# RUN SELECTION
if ! SELECTION=$("$PYTHON" tb/release/coverage_runs.py --variant "$VARIANT" --binary none --root none --list "${PASS[@]}"); then
  echo "$SELECTION"
  echo "FAIL the case list does not load"
  exit 1
fi
EXTRA=$(sed -n 2p <<< "$SELECTION")

# BUILDS
# The two-unit build is made beside the plain one when a selected run needs it.
build() {
  timeout "${BUILD_LIMIT_S:-3600}" verilator --binary --timing --coverage-line -O1 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_top -I$SRC/rtl/common "${DEFINES[@]}" "${@:3}" \
    -Mdir "$OUT/$1" -j "${BUILD_JOBS:-2}" tb/prims/*.v tb/prims/spi_nor.sv "${RTL[@]}" tb/top/tb_top.sv > "$OUT/$2" 2>&1
}
started=$(date +%s)
rm -rf "$OUT/obj" "$OUT/obj_twin"
build obj build.log &
plain=$!
twin=
if [[ " $EXTRA " == *" twin "* ]]; then
  build obj_twin build_twin.log -DTWIN &
  twin=$!
fi
status=0
wait "$plain" || { grep -E '%Error' "$OUT/build.log" | head -20; echo "FAIL coverage build, see $OUT/build.log"; status=1; }
if [[ -n $twin ]]; then
  wait "$twin" || { grep -E '%Error' "$OUT/build_twin.log" | head -20; echo "FAIL two-unit coverage build, see $OUT/build_twin.log"; status=1; }
fi
(( status )) && exit 1
echo "variant $VARIANT build $(( $(date +%s) - started )) s"

# RUNS
# Each run writes its own coverage.dat, so that two runs at a time never share a file.
started=$(date +%s)
rm -rf "$OUT/runs"
"$PYTHON" tb/release/coverage_runs.py --variant "$VARIANT" --binary "$OUT/obj/Vtb_top" --root "$OUT/runs" "${PASS[@]}"
runs_status=$?
echo "variant $VARIANT runs $(( $(date +%s) - started )) s"

# MERGE AND REPORT
shopt -s nullglob
data=( "$OUT"/runs/*/coverage.dat )
if (( ${#data[@]} == 0 )); then
  echo "FAIL no coverage data under $OUT/runs"
  exit 1
fi
rm -f "$OUT/merged.dat"
if ! verilator_coverage --write "$OUT/merged.dat" "${data[@]}" > "$OUT/merge.log" 2>&1 ||
   ! verilator_coverage --write-info "$OUT/merged.info" "$OUT/merged.dat" >> "$OUT/merge.log" 2>&1; then
  cat "$OUT/merge.log"
  echo "FAIL verilator_coverage"
  exit 1
fi
rm -rf "$OUT/annotated"
verilator_coverage --annotate "$OUT/annotated" --annotate-min 1 "$OUT/merged.dat" >> "$OUT/merge.log" 2>&1 ||
  { echo "FAIL verilator_coverage --annotate, see $OUT/merge.log"; exit 1; }

"$PYTHON" tb/release/line_report.py --data "$VARIANT" "$OUT/merged.info" "$SRC" "$OUT/runs/runs.txt" -o "$REPORT"
report_status=$?
cat "$REPORT"

# A run that failed a check or left no data makes the figure unsound.
if (( runs_status != 0 )); then
  rm -f "$OUT/merged.info"
  echo "FAIL testbench runs of variant $VARIANT on the coverage build, see $OUT/runs/report.txt"
  exit 1
fi
exit $report_status
