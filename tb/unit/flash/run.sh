#!/usr/bin/env bash
# Flash model self-test in Verilator and Icarus.
set -uo pipefail
cd "$(dirname "$0")/../../.."
OUT=build/unit_flash
mkdir -p "$OUT"
SOURCES=(tb/prims/spi_nor.sv tb/unit/flash/tb_spi_nor.sv)
passed=0
failed=0

tally() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -n 1)
  grep -E '^FAIL' "$2" | sed "s/^/$1 /"
  if [ -z "$line" ]; then
    echo "FAIL $1: no closing line, see $2"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_spi_nor -Mdir "$OUT/obj" -j 3 \
  "${SOURCES[@]}" > "$OUT/verilator_build.log" 2>&1 \
  && "$OUT/obj/Vtb_spi_nor" +dump="$OUT/dump_verilator.hex" > "$OUT/verilator.log" 2>&1
tally verilator "$OUT/verilator.log"

iverilog -g2012 -o "$OUT/tb_spi_nor.vvp" "${SOURCES[@]}" > "$OUT/icarus_build.log" 2>&1 \
  && vvp -n "$OUT/tb_spi_nor.vvp" +dump="$OUT/dump_icarus.hex" > "$OUT/icarus.log" 2>&1
tally icarus "$OUT/icarus.log"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
