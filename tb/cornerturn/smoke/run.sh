#!/usr/bin/env bash
# Corner-turn engine smoke run, all domains on one clock
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${CT_SMOKE_BUILD:-$root/build/cornerturn/smoke}
seed=${SEED:-1}
tests=${TESTS:-"steady missing stop overrun collision late-write-back stranded write-back-span flushed lane-reset bank reset run-start"}
mkdir -p "$build"

sources=(
  "$root/rtl/pkg/pc_pkg.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/stream_slice.sv"
  "$root/rtl/common/async_fifo.sv"
  "$root/rtl/cornerturn/ct_fifo.sv"
  "$root/rtl/cornerturn/ct_split.sv"
  "$root/rtl/cornerturn/ct_slice.sv"
  "$root/rtl/cornerturn/ct_planner.sv"
  "$root/rtl/cornerturn/ct_engine.sv"
  "$root/rtl/sdram/sdram_bit_reg.sv"
  "$root/rtl/sdram/sdram_relay.sv"
  "$root/rtl/sdram/sdram_pins.sv"
  "$root/rtl/sdram/sdram_ctrl.sv"
  "$root/tb/models/sdram_model.sv"
  "$root/tb/cornerturn/ct_tb_pkg.sv"
  "$root/tb/cornerturn/ct_tb_sdram.sv"
  "$root/tb/cornerturn/ct_tb_lane.sv"
  "$root/tb/cornerturn/smoke/ct_smoke_tb.sv"
)

echo "smoke: building the bench"
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module ct_smoke_tb -Mdir "$build/obj" ${DEFINES:-} "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "smoke: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for one in $tests; do
  echo "smoke: running $one, seed $seed"
  timeout 1200 "$build/obj/Vct_smoke_tb" +verilator+seed+"$seed" +test="$one" > "$build/run-$one.log"
  grep -E "^test |FAIL|time-out" "$build/run-$one.log" | head -20
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run-$one.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "smoke: $one ended without a summary"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
