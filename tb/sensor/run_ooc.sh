#!/bin/bash
# Out-of-context timing of the sensor datapath
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sensor/ooc
mkdir -p "$out"
seed=${SEED:-1}

echo "== synthesis"
yosys -q -l "$out/synth.log" -p "read_slang rtl/sensor/sensor_datapath.sv rtl/sensor/sensor_rx.sv rtl/sensor/frame_cond.sv --top sensor_datapath; synth_ecp5 -top sensor_datapath -json $out/datapath.json; stat"

echo "== place and route at 200 MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/datapath.json" --freq 200 --report "$out/report.json" \
  --log "$out/pnr.log" --quiet

grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$out/pnr.log" | tail -3
grep -q "Max frequency for clock" "$out/pnr.log" || { echo "no timing result"; exit 1; }
