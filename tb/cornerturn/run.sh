#!/usr/bin/env bash
# Corner-turn engine testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CT_BUILD:-$root/build/cornerturn/tb}
seed=${SEED:-1}
test=${TEST:-all}
mkdir -p "$build"

sources=(
  "$root/rtl/pkg/pc_pkg.sv"
  "$root/rtl/cornerturn/ct_fifo.sv"
  "$root/rtl/cornerturn/ct_device.sv"
  "$root/rtl/cornerturn/ct_engine.sv"
  "$root/rtl/sdram/sdram_bit_reg.sv"
  "$root/rtl/sdram/sdram_relay.sv"
  "$root/rtl/sdram/sdram_pins.sv"
  "$root/rtl/sdram/sdram_ctrl.sv"
  "$root/tb/models/sdram_model.sv"
  "$root/tb/cornerturn/ct_tb_pkg.sv"
  "$root/tb/cornerturn/ct_tb_sdram.sv"
  "$root/tb/cornerturn/ct_tb_lane.sv"
  "$root/tb/cornerturn/ct_tb.sv"
)

# Build and run one variant of the bench, then add up its summary line
passed=0
failed=0
run_bench() {
  local name=$1 defines=$2 tests=$3
  local work="$build/$name"
  mkdir -p "$work"
  echo "cornerturn: building the bench with the $name SDRAM ports"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --top-module ct_tb -Mdir "$work/obj" $defines ${DEFINES:-} "${sources[@]}" \
       > "$work/build.log" 2>&1; then
    echo "cornerturn: build failed, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  for one in $tests; do
    echo "cornerturn: running test $one with the $name SDRAM ports, seed $seed"
    timeout 1200 "$work/obj/Vct_tb" +verilator+seed+"$seed" +test="$one" > "$work/run-$one.log"
    grep -E "^test |FAIL|time-out" "$work/run-$one.log"
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run-$one.log" | tail -1)
    if [ -z "$summary" ]; then
      echo "cornerturn: test $one ended without a summary"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  done
}

# Run every test on the ideal ports, and a few on the controller and model
if [ "$test" = all ]; then
  run_bench ideal "" all
  run_bench real "+define+CT_REAL_SDRAM" "steady missing overrun bank"
elif [ "${SDRAM:-ideal}" = real ]; then
  run_bench real "+define+CT_REAL_SDRAM" "$test"
else
  run_bench ideal "" "$test"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
