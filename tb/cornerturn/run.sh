#!/usr/bin/env bash
# Corner-turn engine testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CT_BUILD:-$root/build/cornerturn/tb}
seed=${SEED:-1}
test=${TEST:-all}
mkdir -p "$build"

echo "cornerturn: building the bench"
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module ct_tb -Mdir "$build/obj" ${DEFINES:-} \
     "$root/rtl/pkg/pc_pkg.sv" \
     "$root/rtl/cornerturn/ct_fifo.sv" \
     "$root/rtl/cornerturn/ct_device.sv" \
     "$root/rtl/cornerturn/ct_engine.sv" \
     "$root/tb/cornerturn/ct_tb_pkg.sv" \
     "$root/tb/cornerturn/ct_tb_sdram.sv" \
     "$root/tb/cornerturn/ct_tb_lane.sv" \
     "$root/tb/cornerturn/ct_tb.sv" > "$build/build.log" 2>&1; then
  echo "cornerturn: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "cornerturn: running test $test, seed $seed"
timeout 1200 "$build/obj/Vct_tb" +verilator+seed+"$seed" +test="$test" | tee "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "cornerturn: the bench ended without a summary"
  echo "0 passed, 1 failed"
  exit 1
fi
[ "$(echo "$summary" | cut -d' ' -f3)" = "0" ]
