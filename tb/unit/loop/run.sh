#!/usr/bin/env bash
# Loopback receiver unit testbench. LOOP_RTL points at another copy of rtl/ and
# LOOP_CASES at another folder of loop_rx_*.json, to run a planted fault.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

rtl=${LOOP_RTL:-rtl}
cases=${LOOP_CASES:-tests/cases}
out=${LOOP_OUT:-build/unit_loop}
jobs=${LOOP_JOBS:-3}
mkdir -p "$out"

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# SOURCES
# The engine keeps its own files in the same folder, so only the receiver's names are taken.
loop=$(ls "$rtl"/shell/loop/{awg_loop_rx,awg_ddc,awg_cic,awg_fir,awg_correlator}*.sv 2> /dev/null)
packages=$(ls "$rtl"/common/*.sv $loop | grep '_pkg\.sv$')
others=$(ls "$rtl"/common/*.sv $loop | grep -v '_pkg\.sv$')

# BUILD
if ! verilator --binary --timing -j "$jobs" -Wno-lint -Wno-style -Wno-ZERODLY \
     --top-module tb_loop_rx -I"$rtl"/common -Mdir "$out/obj" -o tb_loop_rx \
     tb/prims/*.v $packages $others tb/unit/loop/tb_loop_rx.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# CASES
run_case() {
  local case=$1
  local folder=$out/$(basename "$case" .json)
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! PYTHONPATH=model python3 tb/unit/loop/loop_rx.py write "$case" "$folder" > "$folder/write.log" 2>&1; then
    echo "FAIL $(basename "$case" .json): vectors not written, $(tail -1 "$folder/write.log")"
    return
  fi
  timeout 300 "$out/obj/tb_loop_rx" +case="$folder" > "$folder/sim.log" 2>&1
  PYTHONPATH=model python3 tb/unit/loop/loop_rx.py check "$case" "$folder"
}

list=$(ls "$cases"/loop_rx_*.json 2> /dev/null)
if [ -z "$list" ]; then
  echo "FAIL no loop_rx_*.json in $cases"
  echo "0 passed, 1 failed"
  exit 1
fi

for case in $list; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$case" > "$out/$(basename "$case" .json).result" 2>&1 &
done
wait

# SUMMARY
passed=0
failed=0
for case in $list; do
  result=$out/$(basename "$case" .json).result
  if [ -s "$result" ]; then
    cat "$result"
  else
    echo "FAIL $(basename "$case" .json): no result"
  fi
  if grep -q '^PASS ' "$result" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
