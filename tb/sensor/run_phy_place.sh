#!/bin/bash
# Place and route the sensor PHY on the board pins
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sensor/phy_place
mkdir -p "$out"

echo "== pins of the sensor lanes from constraints/pins.lpf"
grep -E '"(sensor_clk|sensor_sync|sensor_data\[[0-5]\]|led\[[01]\])"' constraints/pins.lpf > "$out/pins.lpf"
echo 'FREQUENCY PORT "sensor_clk" 300 MHZ;' >> "$out/pins.lpf"
test "$(grep -c LOCATE "$out/pins.lpf")" -eq 10 || { echo "FAIL: expected 10 located pins"; exit 1; }

echo "== synthesis of phy_probe"
if ! datdir=$(python3 scripts/tool_data.py yosys); then
  echo "FAIL: Yosys cell library not found"
  exit 1
fi
yosys -q -l "$out/synth.log" -p "read_slang $datdir/ecp5/cells_bb.v rtl/sensor/sensor_phy.sv tb/sensor/phy_probe.sv --top phy_probe; synth_ecp5 -top phy_probe -json $out/probe.json"

echo "== place and route"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/probe.json" --lpf "$out/pins.lpf" \
  --log "$out/pnr.log" --quiet
grep -E "IOLOGIC|CLKDIVF|ECLKSYNCB" "$out/pnr.log" | head -3
grep "Max frequency" "$out/pnr.log" | tail -1
grep -q "IOLOGIC: *7/" "$out/pnr.log"
