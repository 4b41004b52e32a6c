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

# Read the closing line of one run into the totals
tally() {
  local log=$1 name=$2 summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "sdram: $name ended without a summary"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

work="$build/model"
mkdir -p "$work"
echo "sdram: building the model self-test"
if verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module sdram_model_tb -Mdir "$work/obj" "$root/tb/models/sdram_model.sv" \
     "$root/tb/sdram/sdram_model_tb.sv" > "$work/build.log" 2>&1; then
  echo "sdram: running the model self-test"
  timeout 300 "$work/obj/Vsdram_model_tb" | tee "$work/run.log" | grep -v '^- '
  tally "$work/run.log" "the model self-test"
else
  echo "sdram: build failed for the model self-test, see $work/build.log"
  failed=$((failed + 1))
fi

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
  tally "$work/run.log" "RELAY=$relay"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
