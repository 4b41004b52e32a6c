#!/usr/bin/env bash
# Pixel split testbench
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)

# pass the chain length to every tool that reads the sources
. "$root/flow/chain_len.sh"
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
rtl=${SPLIT_RTL_DIR:-$root/rtl}
build=${SPLIT_BUILD:-$root/build/cornerturn/split}
seeds=${SEEDS:-1 2 3}
tests=${TEST:-routing ready close reset orphan}
mkdir -p "$build"

passed=0
failed=0

sources=(
  "$rtl/pkg/pc_pkg.sv"
  "$rtl/common/stream_slice.sv"
  "$rtl/cornerturn/ct_split.sv"
  "$root/tb/cornerturn/split/split_tb.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "split: missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "split: building the bench from $rtl"
if ! verilator $chain_define --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --timescale 1ps/1ps --top-module split_tb -Mdir "$build/obj" \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "split: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for test in $tests; do
  for seed in $seeds; do
    log="$build/run-$test-$seed.log"
    echo "split: running test $test, seed $seed"
    timeout 120 "$build/obj/Vsplit_tb" +test="$test" +seed="$seed" > "$log" 2>&1
    grep -E "^  (FAIL|reset|close|[0-9])|^test " "$log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
      echo "split: test $test, seed $seed ended without a summary, see $log"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
