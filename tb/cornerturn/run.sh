#!/usr/bin/env bash
# Corner-turn engine testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

# pass the chain length to every tool that reads the sources
. "$root/flow/chain_len.sh"
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
rtl=${CT_RTL_DIR:-$root/rtl}
build=${CT_BUILD:-$root/build/cornerturn/tb}
seed=${SEED:-1}
test=${TEST:-all}
mkdir -p "$build"
echo "cornerturn: RTL from $rtl"

sources=(
  "$rtl/pkg/pc_pkg.sv"
  "$rtl/common/sync_bit.sv"
  "$rtl/common/reset_sync.sv"
  "$rtl/common/reset_copies.sv"
  "$rtl/common/stream_slice.sv"
  "$rtl/common/async_fifo.sv"
  "$rtl/cornerturn/ct_fifo.sv"
  "$rtl/cornerturn/ct_split.sv"
  "$rtl/cornerturn/ct_slice.sv"
  "$rtl/cornerturn/ct_planner.sv"
  "$rtl/cornerturn/ct_engine.sv"
  "$rtl/sdram/sdram_bit_reg.sv"
  "$rtl/sdram/sdram_relay.sv"
  "$rtl/sdram/sdram_pins.sv"
  "$rtl/sdram/sdram_ctrl.sv"
  "$root/tb/models/sdram_model.sv"
  "$root/tb/cornerturn/ct_tb_pkg.sv"
  "$root/tb/cornerturn/ct_tb_sdram.sv"
  "$root/tb/cornerturn/ct_tb_lane.sv"
  "$root/tb/cornerturn/ct_tb.sv"
)

passed=0
failed=0
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "cornerturn: missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build without the lane_bank_busy port when the engine lacks it, and count
# that as a failure, since the bank checks after an sdram reset need it
port_define=""
if ! grep -q "lane_bank_busy" "$rtl/cornerturn/ct_engine.sv"; then
  echo "cornerturn: FAIL ct_engine has no lane_bank_busy port, built without it"
  port_define="+define+CT_NO_LANE_BANK_BUSY"
  failed=$((failed + 1))
fi

# Build and run one variant of the bench, then add up its summary line
run_bench() {
  local name=$1 defines=$2 tests=$3
  local work="$build/$name"
  mkdir -p "$work"
  echo "cornerturn: building the bench with the $name SDRAM ports"
  if ! verilator $chain_define --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --timescale 1ps/1ps --top-module ct_tb -Mdir "$work/obj" $defines $port_define \
       ${DEFINES:-} "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "cornerturn: build failed, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  for one in $tests; do
    # allow the release cases at the period limit an hour each
    local limit=1800
    case $one in
      period-limit*) limit=3600 ;;
    esac
    echo "cornerturn: running test $one with the $name SDRAM ports, seed $seed"
    local began=$SECONDS
    timeout "$limit" "$work/obj/Vct_tb" +verilator+seed+"$seed" +test="$one" > "$work/run-$one.log"
    grep -E "^test |FAIL|time-out|^race:" "$work/run-$one.log"
    echo "cornerturn: test $one took $((SECONDS - began)) s"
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
  run_bench real "+define+CT_REAL_SDRAM" "steady missing overrun bank numbers"
elif [ "${SDRAM:-ideal}" = real ]; then
  run_bench real "+define+CT_REAL_SDRAM" "$test"
else
  run_bench ideal "" "$test"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
