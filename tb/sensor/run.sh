#!/bin/bash
# Build and run the sensor path testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/sensor/${SENSOR_BUILD:-sim}
rtl=${SENSOR_RTL_DIR:-rtl}
mkdir -p "$out"
echo "== RTL from $rtl"

# Leave out the realignment ports of an older receiver, so that the bench
# still runs on it and shows how it fails. The bench counts the missing ports
# as a failure.
defines=""
if ! grep -q "realign_lanes" "$rtl/sensor/sensor_datapath.sv"; then
  echo "== receiver has no realignment ports, built without them"
  defines="+define+SENSOR_NO_REALIGN"
fi
if ! grep -q "link_hold" "$rtl/sensor/sensor_datapath.sv"; then
  echo "== receiver has no link test ports, built without them"
  defines="$defines +define+SENSOR_NO_LINK_TEST"
fi
if ! grep -q "gap_request" "$rtl/sensor/sensor_datapath.sv"; then
  echo "== receiver leaves no gap for table reads, built without the request"
  defines="$defines +define+SENSOR_NO_GAP_REQUEST"
fi
if ! grep -q "sensor_arst_n" "$rtl/sensor/sensor_ctrl.sv"; then
  echo "== sensor control has no domain reset input, built without it"
  defines="$defines +define+SENSOR_NO_DOMAIN_RESET"
fi
link_test=""
if [ -f "$rtl/sensor/sensor_link_test.sv" ]; then
  link_test="$rtl/common/sync_bit.sv $rtl/sensor/sensor_link_test.sv"
else
  echo "== no link test unit, built without it"
  defines="$defines +define+SENSOR_NO_LINK_TEST"
fi

echo "== verilate"
verilator --binary --timing -j ${SENSOR_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN $defines \
  --top-module tb_sensor -Mdir "$out/obj" -o tb_sensor \
  tb/models/ecp5_sim.sv tb/models/sensor_tx.sv \
  $rtl/sensor/sensor_phy.sv $rtl/sensor/sensor_rx.sv $rtl/common/dsp_mult.sv $rtl/sensor/ebr_sdp.sv $rtl/sensor/ebr_table.sv $rtl/sensor/frame_cond.sv \
  $rtl/sensor/sensor_datapath.sv $rtl/sensor/clock_monitor.sv $rtl/sensor/sensor_recovery.sv \
  $rtl/sensor/sensor_ctrl.sv $link_test tb/sensor/tb_sensor.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

# Plusargs select the cases: +fallback_only runs the fall-back to the eye
# scan alone, +domain_reset_only the domain reset cases alone, and
# +no_fallback every case but the fall-back.
echo "== run $*"
# drop the simulator's own $finish notice so that the closing line comes last
"$out/obj/tb_sensor" +verilator+seed+${SEED:-1} +verilator+quiet "$@" | grep -v 'Verilog \$finish$' | tee "$out/run.log"
grep -Eq "^[0-9]+ passed, 0 failed$" "$out/run.log"
