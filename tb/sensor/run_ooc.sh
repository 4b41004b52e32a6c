#!/bin/bash
# Out-of-context timing of the sensor units
set -euo pipefail
cd "$(dirname "$0")/../.."
unit=${1:-datapath}
seed=${SEED:-1}
out=build/sensor/ooc-$unit-s$seed
mkdir -p "$out"

# find the cell library of the installed Yosys
if ! datdir=$(python3 scripts/tool_data.py yosys); then
  echo "FAIL: Yosys cell library not found"
  exit 1
fi

freq=200
case "$unit" in
  datapath)
    top=sensor_datapath
    files="$datdir/ecp5/cells_bb.v rtl/sensor/sensor_datapath.sv rtl/sensor/sensor_rx.sv rtl/common/dsp_mult.sv rtl/sensor/ebr_sdp.sv rtl/sensor/ebr_table.sv rtl/sensor/frame_cond.sv" ;;
  calib)
    top=calib
    files="$datdir/ecp5/cells_bb.v rtl/common/dsp_mult.sv rtl/sensor/ebr_sdp.sv rtl/sensor/ebr_table.sv rtl/common/reset_copies.sv rtl/calib/calib.sv rtl/calib/calib_accum.sv" ;;
  link)
    top=sensor_link_test
    files="rtl/common/sync_bit.sv rtl/sensor/sensor_link_test.sv" ;;
  ctrl)
    top=sensor_ctrl
    freq=67
    files="rtl/sensor/sensor_ctrl.sv rtl/sensor/clock_monitor.sv rtl/sensor/sensor_recovery.sv" ;;
  *)
    echo "unknown unit $unit"; exit 1 ;;
esac

echo "== synthesis of $top"
yosys -q -l "$out/synth.log" -p "read_slang $files --top $top; synth_ecp5 -top $top -json $out/$top.json; stat"

echo "== place and route of $top at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/$top.json" --freq "$freq" --report "$out/report.json" \
  --log "$out/pnr.log" --quiet || true

grep -q "Max frequency for clock" "$out/pnr.log" || { echo "no timing result"; exit 1; }
grep "Max frequency for clock" "$out/pnr.log" | tail -1
grep -q "PASS at $freq.00 MHz" "$out/pnr.log"
