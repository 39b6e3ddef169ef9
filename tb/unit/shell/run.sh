#!/usr/bin/env bash
# Lints the shell RTL, builds the testbench with Verilator and runs it.
# RTL_DIR points at another copy of rtl/ (used by faults.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/shell/tb}
mkdir -p "$out"

files=$(sed "s#^rtl/#$rtl/#" tb/unit/shell/files.f)

# por_ctrl is both the request of the other reset synchronizers, which it sets
# asynchronously, and a synchronous reset, which is intended. The host port,
# the loopback receiver and the engine are stand-ins here, so the receiver's
# inputs are unused.
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module awg_shell \
  tb/unit/shell/lint.vlt $(echo "$files" | grep -v "tb_shell.sv$") \
  > "$out/lint.log" 2>&1 || { grep "^%" "$out/lint.log" | head -20; echo "lint failed"; exit 1; }

# Warnings stop the build. The testbench's variable delays may be zero on purpose, so ZERODLY is waived.
verilator --binary --timing -j 3 -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_shell \
  --output-split 20000 -Itb/unit/shell -Mdir "$out/obj" $files -o tb_shell > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }

# Each phase starts from power-on in a simulator process of its own.
# PHASES narrows the run, for planted faults that one phase catches.
phases=${PHASES:-main feedback saturation}
for phase in $phases; do
  (
    status=0
    timeout 600 "$out/obj/tb_shell" +phase=$phase > "$out/run_$phase.log" 2>&1 || status=$?
    echo "$status" > "$out/status_$phase"
  ) &
done
wait

passed=0
failed=0
for phase in $phases; do
  log=$out/run_$phase.log
  status=$(cat "$out/status_$phase" 2>/dev/null || echo missing)
  grep -E "^(FAIL|INFO [a-z ]+half|INFO trigger|INFO [a-z ]+: trig_out)" "$log" | sed "s/^/$phase: /" || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    echo "$phase: no summary line, exit status $status"
    failed=$((failed + 1))
    continue
  fi
  echo "$phase: $summary"
  set -- $summary
  passed=$((passed + $1))
  failed=$((failed + $3))
  if [ "$status" != 0 ] && [ "$3" -eq 0 ]; then
    echo "$phase: exit status $status"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
