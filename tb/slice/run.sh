#!/usr/bin/env bash
# Build and run the stream slice testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/slice
mkdir -p "$out"
echo "building the stream slice testbench"
verilator --binary --timing -Wno-fatal --top-module tb_stream_slice -Mdir "$out/obj" \
  rtl/common/stream_slice.sv tb/slice/tb_stream_slice.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/obj/Vtb_stream_slice" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed" "$out/run.log"
