#!/usr/bin/env bash
# Build and run the sensor control pin testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sensor_port
mkdir -p "$out"
echo "building the sensor control pin testbench"
verilator --binary --timing -Wno-fatal --top-module tb_sensor_port -Mdir "$out/obj" \
  rtl/common/sync_bit.sv rtl/top/sensor_port.sv tb/sensor_port/tb_sensor_port.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/obj/Vtb_sensor_port" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed" "$out/run.log"
