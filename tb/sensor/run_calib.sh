#!/bin/bash
# Build and run the calibration testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sensor/calib
mkdir -p "$out"

echo "== verilate"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_calib -Mdir "$out/obj" -o tb_calib \
  tb/models/ecp5_sim.sv rtl/common/dsp_mult.sv rtl/sensor/ebr_sdp.sv rtl/sensor/ebr_table.sv \
  rtl/common/reset_copies.sv rtl/calib/calib_accum.sv rtl/calib/calib.sv tb/sensor/tb_calib.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

echo "== run"
# drop the simulator's own $finish notice so that the closing line comes last
"$out/obj/tb_calib" +verilator+seed+${SEED:-1} +verilator+quiet | grep -v 'Verilog \$finish$' | tee "$out/run.log"
grep -Eq "^[0-9]+ passed, 0 failed$" "$out/run.log"
