#!/usr/bin/env bash
# Full-size rate runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=${FULLSIZE_SRC:-$(cd "$here/../.." && pwd)}

# pass the chain length to every tool that reads the sources
. "$here/../../flow/chain_len.sh"
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
rtl=${CT_RTL_DIR:-$root/rtl}
build=${FULLSIZE_BUILD:-$(cd "$here/../.." && pwd)/build/fullsize}
limit=${FULLSIZE_LIMIT:-1200}
only=${RUN:-all}
mkdir -p "$build"

passed=0
failed=0

# Add the closing line of one run to the totals, or count the run as failed
tally() {
  local name=$1 log=$2 status=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" = 124 ]; then
    echo "fullsize: $name stopped after $limit s of wall time"
    failed=$((failed + 1))
  elif [ -z "$summary" ]; then
    echo "fullsize: $name ended without a summary (exit $status), see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    if [ "$status" != 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" = 0 ]; then
      echo "fullsize: $name exited with $status after a clean summary"
      failed=$((failed + 1))
    fi
  fi
}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "fullsize: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "fullsize: sources from $root, builds in $build"

# Corner turn with both SDRAMs at the real frame size
if [ "$only" = all ] || [ "$only" = cornerturn ]; then
  work=$build/ct
  mkdir -p "$work"

  # Stop after 256 groups of block 0 in the short run
  if [ "${SHORT:-0}" = 1 ]; then
    CT_ARGS=${CT_ARGS:-+groups=256 +next_groups=0 +limit_ms=300}
  fi

  # Build without the lane_bank_busy port when the engine lacks it, and
  # count that as a failure
  port_define=""
  if ! grep -q "lane_bank_busy" "$rtl/cornerturn/ct_engine.sv"; then
    echo "fullsize: FAIL ct_engine has no lane_bank_busy port, built without it"
    port_define="+define+CT_NO_LANE_BANK_BUSY"
    failed=$((failed + 1))
  fi
  echo "fullsize: building the corner-turn run from $rtl"
  if verilator $chain_define --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --timescale 1ps/1ps --top-module ct_full_tb -Mdir "$work/obj" -j 3 \
       $port_define \
       "$rtl/pkg/pc_pkg.sv" \
       "$rtl/common/sync_bit.sv" \
       "$rtl/common/reset_sync.sv" \
       "$rtl/common/reset_copies.sv" \
       "$rtl/common/stream_slice.sv" \
       "$rtl/common/async_fifo.sv" \
       "$rtl/cornerturn/ct_fifo.sv" \
       "$rtl/cornerturn/ct_split.sv" \
       "$rtl/cornerturn/ct_slice.sv" \
       "$rtl/cornerturn/ct_planner.sv" \
       "$rtl/cornerturn/ct_engine.sv" \
       "$rtl/sdram/sdram_bit_reg.sv" \
       "$rtl/sdram/sdram_relay.sv" \
       "$rtl/sdram/sdram_pins.sv" \
       "$rtl/sdram/sdram_ctrl.sv" \
       "$root/tb/models/sdram_model.sv" \
       "$here/ct_full_tb.sv" > "$work/build.log" 2>&1; then
    echo "fullsize: running the corner turn, $limit s wall limit ${CT_ARGS:-}"
    start=$(date +%s)
    timeout "$limit" "$work/obj/Vct_full_tb" ${CT_ARGS:-} 2>&1 | tee "$work/run.log" \
      | grep -E --line-buffered "^(corner|sdram ready|lane|at |status|check|device|  FAIL)"
    status=${PIPESTATUS[0]}
    echo "fullsize: corner turn took $(( $(date +%s) - start )) s"
    sed -n '/^engine:/,/^sdram b:/p' "$work/run.log"
    tally "corner turn" "$work/run.log" "$status"
  else
    echo "fullsize: corner-turn build failed, see $work/build.log"
    failed=$((failed + 1))
  fi
fi

# One detector lane on model vectors, with no gaps and no backpressure
if [ "$only" = all ] || [ "$only" = lane ]; then
  work=$build/lane
  mkdir -p "$work"
  echo "fullsize: building the lane run"
  if verilator $chain_define --cc --exe --build -j 4 -Wno-fatal --top-module lane_rate_top $chain_define \
       -Mdir "$work/obj" -o lane_rate -CFLAGS "-O1 -std=c++17" \
       "$root/rtl/pkg/pc_pkg.sv" "$root/rtl/common/dsp_mult.sv" "$root/rtl/common/chain_len_check.sv" \
       "$root"/rtl/detector/*.sv \
       "$here/lane_rate_top.sv" "$here/lane_rate.cpp" > "$work/build.log" 2>&1; then
    for case in "mid 1024 21" "low 1024 22" "high 1024 23" "mid 16384 24"; do
      set -- $case
      name=$1-$2
      echo "fullsize: vectors $name, python3 -m model.lanevec --snr $1 --wells $2 --blocks 2 --seed $3"
      rm -rf "${work:?}/$name"
      if ! (cd "$root" && python3 -m model.lanevec --snr "$1" --wells "$2" --blocks 2 --seed "$3" \
              --out "$work/$name") > "$work/$name.gen.log" 2>&1; then
        echo "fullsize: vectors $name failed, see $work/$name.gen.log"
        failed=$((failed + 1))
        continue
      fi
      echo "fullsize: running the lane on $name"
      timeout "$limit" "$work/obj/lane_rate" --dir="$work/$name" ${LANE_ARGS:-} > "$work/$name.log" 2>&1
      status=$?
      grep -E "^(lane: |check)" "$work/$name.log" | grep -v "written back at"
      tally "lane $name" "$work/$name.log" "$status"
    done
  else
    echo "fullsize: lane build failed, see $work/build.log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
