#!/usr/bin/env bash
# Unit tests of the host port and its clock-crossing cells.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${HOST_RTL:-$root/rtl}
cases=${HOST_CASES:-$root/tests/cases}
out=${HOST_OUT:-$root/build/host/unit}
mkdir -p "$out"
status=0

for tool in verilator iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

# The testbench is known to misbehave under Verilator 5.032, so older builds are refused.
version=$(verilator --version | awk '{print $2}')
if [[ $(printf '%s\n' 5.040 "$version" | sort -V | head -1) != 5.040 ]]; then
  echo "verilator $version is older than 5.040"
  exit 1
fi

sources=(
  "$root/tb/prims/DP16KD.v"
  "$rtl/common/awg_pkg.sv"
  "$rtl/shell/host/awg_host_pkg.sv"
  "$rtl/common/awg_sync.sv"
  "$rtl/common/awg_async_fifo.sv"
  "$rtl/common/awg_bram.sv"
  "$rtl/shell/host/awg_flash_spi.sv"
  "$rtl/shell/host/awg_flash.sv"
  "$rtl/shell/host/awg_host_rx.sv"
  "$rtl/shell/host/awg_host_engine.sv"
  "$rtl/shell/host/awg_host_tx.sv"
  "$rtl/shell/host/awg_mdio.sv"
  "$rtl/shell/host/awg_host.sv"
)

# closing line must read "N passed, 0 failed" with N at least the given count
check_summary() {
  local log=$1 minimum=$2 name=$3
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [[ -z $line ]]; then
    echo "FAIL $name: no summary line"
    return 1
  fi
  read -r passed _ failed _ <<< "$line"
  if (( failed != 0 || passed < minimum )); then
    echo "FAIL $name: $line"
    return 1
  fi
  echo "ok   $name: $line"
}

# REFERENCE FRAMES
python3 "$root/tb/unit/host/frames.py" "$out/cases"
for file in "$out"/cases/*.hex; do
  if ! cmp -s "$file" "$cases/$(basename "$file")"; then
    echo "FAIL reference frames: $(basename "$file") differs from frames.py"
    status=1
  fi
done

# LINT
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module awg_host \
     "$root/tb/unit/host/lint.vlt" "${sources[@]}" \
     > "$out/lint.log" 2>&1; then
  echo "FAIL lint"
  cat "$out/lint.log"
  status=1
fi

# FIFO
for depth in 4 9; do
  log=$out/fifo_$depth.log
  if iverilog -g2012 -o "$out/fifo_$depth.vvp" -P tb_async_fifo.DEPTH_LOG2=$depth \
       "$rtl/common/awg_sync.sv" "$rtl/common/awg_async_fifo.sv" "$root/tb/unit/host/tb_async_fifo.sv" \
       > "$log" 2>&1; then
    timeout 300 vvp -n "$out/fifo_$depth.vvp" >> "$log" 2>&1 || true
  fi
  check_summary "$log" 1 "fifo depth 2^$depth" || status=1
done

# HOST PORT
# Warnings stop the build. The testbench drives the port from initial blocks
# with nonblocking assignments on purpose, so INITIALDLY is waived, and the RTL,
# which has no timescale of its own, gets the default one explicitly.
log=$out/host.log
if verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME -Wno-MULTIDRIVEN -Wno-INITIALDLY \
     --top-module tb_awg_host -Mdir "$out/obj" "${sources[@]}" "$root/tb/unit/host/tb_awg_host.sv" \
     > "$out/build.log" 2>&1; then
  timeout 600 "$out/obj/Vtb_awg_host" +cases="$cases" > "$log" 2>&1 || true
else
  cat "$out/build.log" > "$log"
fi
grep -E '^(FAIL|  error)' "$log" | head -40 || true
check_summary "$log" 27 "host port" || status=1

exit $status
