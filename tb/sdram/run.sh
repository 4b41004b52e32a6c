#!/usr/bin/env bash
# SDRAM controller testbench, every relay depth
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SDRAM_BUILD:-$root/build/sdram}
relays=${RELAYS:-"0 1 2 3"}
seed=${SEED:-1}
sources=(
  "$root/rtl/sdram/sdram_bit_reg.sv"
  "$root/rtl/sdram/sdram_relay.sv"
  "$root/rtl/sdram/sdram_pins.sv"
  "$root/rtl/sdram/sdram_ctrl.sv"
  "$root/tb/models/sdram_model.sv"
  "$root/tb/sdram/sdram_tb.sv"
)

passed=0
failed=0
for relay in $relays; do
  work="$build/relay$relay"
  mkdir -p "$work"
  echo "sdram: building RELAY=$relay"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --top-module sdram_tb -GRELAY="$relay" -GSEED="$seed" ${EXTRA_FLAGS:-} \
       -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "sdram: build failed for RELAY=$relay, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "sdram: running RELAY=$relay"
  timeout 600 "$work/obj/Vsdram_tb" | tee "$work/run.log" | grep -v '^- '
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "sdram: RELAY=$relay ended without a summary"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
