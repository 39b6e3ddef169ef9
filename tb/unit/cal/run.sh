#!/usr/bin/env bash
# CAL_RTL points at another copy of rtl/shell/loop, which is how a planted fault is run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
loop=${CAL_RTL:-rtl/shell/loop}
out=${CAL_OUT:-build/unit_cal}
mkdir -p "$out"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done
if [ ! -f "$loop/awg_cal_engine.sv" ]; then
  echo "missing $loop/awg_cal_engine.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# CASES
rm -rf "$out/cases"
if ! python3 tb/unit/cal/cal_cases.py --out "$out/cases" > "$out/cases.log" 2>&1; then
  cat "$out/cases.log"
  echo "case generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
# The engine's own files are named here, and any other module it needs is found by name in the
# loop folder, rtl/common or tb/prims, so the receiver and awg_loop are never compiled.
sources=(rtl/common/*_pkg.sv rtl/shell/awg_shell_pkg.sv)
for file in "$loop"/*_pkg.sv; do
  [ -f "$file" ] && sources+=("$file")
done
for file in "$loop"/awg_cal_*.sv "$loop"/awg_cordic.sv "$loop"/awg_divider.sv; do
  [[ -f $file && $file != *_pkg.sv ]] && sources+=("$file")
done
sources+=(tb/unit/cal/tb_cal_engine.sv)

# Warnings stop the build. The RTL and the testbench have no timescale, unlike the cell models,
# so they get the default one explicitly.
rm -rf "$out/obj"
if ! verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-lint -Wno-style --top-module tb_cal_engine \
     -y "$loop" -y rtl/common -y tb/prims +libext+.sv+.v -Irtl/common \
     -Mdir "$out/obj" -o tb_cal_engine "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E "^%Error" "$out/build.log" | head -20
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
mkdir -p "$out/runs"
for case_file in "$out"/cases/*.txt; do
  name=$(basename "$case_file" .txt)
  log=$out/runs/$name.log
  timeout 120 "$out/obj/tb_cal_engine" +case="$case_file" > "$log" 2>&1
  status=$?
  result=$(grep -E "^RESULT " "$log")
  if [ "$status" -eq 0 ] && [[ $result == "RESULT PASS $name "* ]] && [ "$(grep -c -E "^(RESULT|ERROR)" "$log")" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS ${result#RESULT PASS }"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E "^ERROR" "$log")
    echo "FAIL $name: ${result:-no result line, exit status $status}${first:+ | $first}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
