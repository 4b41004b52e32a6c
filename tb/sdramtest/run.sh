#!/usr/bin/env bash
# SDRAM self-test testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
size=${SDRAMTEST_SIZE:-reduced}
tree=${SDRAMTEST_TREE:-$root}
sources=(
  "$tree/rtl/common/sync_bit.sv"
  "$tree/rtl/sdram/sdram_bit_reg.sv"
  "$tree/rtl/sdram/sdram_relay.sv"
  "$tree/rtl/sdram/sdram_pins.sv"
  "$tree/rtl/sdram/sdram_ctrl.sv"
  "$tree/rtl/sdram/sdram_port_mux.sv"
  "$tree/rtl/sdram/sdram_test.sv"
  "$tree/rtl/sdram/sdram_test_regs.sv"
  "$tree/tb/models/sdram_model.sv"
  "$tree/tb/sdramtest/sdram_test_device.sv"
  "$tree/tb/sdramtest/sdram_test_tb.sv"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "sdram_test: missing source $source"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The reduced array walks 16 rows and 64 columns of each bank; the full
# size is the whole device with the real power-up wait.
case "$size" in
  reduced)
    parameters=(-GROWS=16 -GCOLUMNS=64 -GINIT_WAIT=300)
    runs=${CASES:-"ci"}
    limit=600
    ;;
  full)
    parameters=(-GROWS=8192 -GCOLUMNS=512 -GINIT_WAIT=26800)
    runs=${CASES:-"good faults"}
    limit=5400
    ;;
  *)
    echo "sdram_test: unknown size $size"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

build=${SDRAMTEST_BUILD:-$root/build/sdramtest/$size}
mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0

echo "sdram_test: building the $size array"
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module sdram_test_tb "${parameters[@]}" -Mdir "$build/obj" -j 2 \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "sdram_test: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the case sets, two at a time
pids=()
for run in $runs; do
  echo "sdram_test: running $run"
  (cd "$build" && timeout "$limit" "$build/obj/Vsdram_test_tb" "+cases=$run" > "$build/$run.log" 2>&1) &
  pids+=($!)
  if [ ${#pids[@]} -ge 2 ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait

# Add up the closing lines
for run in $runs; do
  grep -v -e 'violation:' -e '^- ' "$build/$run.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$run.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "sdram_test: $run ended without a summary"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
