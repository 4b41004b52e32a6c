#!/usr/bin/env bash
# Line coverage of the RTL
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
out=$here/build/coverage
dat=$out/dat
jobs=${COVERAGE_JOBS:-3}
build_jobs=${COVERAGE_BUILD_JOBS:-4}
top_set=${TOP_SET:-ci}
commit=""
if [ "${1:-}" = "--commit" ]; then
  commit=${2:?"--commit needs a revision"}
fi

# Start clean so that no data of an earlier run is merged
rm -rf "$out"
mkdir -p "$dat" "$out/results"
: > "$out/runs.txt"

# Measure a commit from its own copy when asked, because others may be editing the work tree
root=$here

# pass the chain length to every tool that reads the sources
. "$here/flow/chain_len.sh"
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
if [ -n "$commit" ]; then
  mkdir -p "$out/tree"
  if ! git -C "$here" archive "$commit" | tar -x -C "$out/tree"; then
    echo "coverage: cannot export $commit"
    echo "0 passed, 1 failed"
    exit 1
  fi
  root=$out/tree
  echo "commit $(git -C "$here" rev-parse "$commit")" > "$out/source.txt"
else
  echo "work tree at $(git -C "$here" rev-parse HEAD), $(git -C "$here" status --short -- rtl tb | wc -l) files under rtl and tb changed" > "$out/source.txt"
fi
echo "coverage: measuring $(cat "$out/source.txt")"
cd "$root"

for tool in verilator verilator_coverage python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "coverage: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Instrument the benches and models as well as the design, so that every bench runs as it is
# built without coverage. The report counts the files of flow/rtl.f only.
lint_waivers="-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-REALCVT -Wno-ZERODLY"

# Name a run before it starts, so a run that never ends still counts
expect() {
  printf '%s\t%s\n' "$1" "$dat/$1.dat" >> "$out/runs.txt"
}

# Keep the closing line of a run, or say why there is none
finish_run() {
  local name=$1 log=$2 closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$closing" ]; then
    echo "no closing line, see $log" > "$out/results/$name"
  else
    echo "$closing" > "$out/results/$name"
  fi
  echo "coverage: $name: $(cat "$out/results/$name")"
}

# Build a --binary bench with line coverage into its own folder
build_bench() {
  local name=$1 top=$2; shift 2
  mkdir -p "$out/$name"
  echo "coverage: building $name"
  if ! verilator $chain_define --binary --timing --coverage-line $lint_waivers --top-module "$top" \
       -Mdir "$out/$name/obj" -o "V$top" "$@" > "$out/$name/build.log" 2>&1; then
    echo "coverage: $name does not build, see $out/$name/build.log"
    return 1
  fi
}

# Build one configuration and run it once, writing its coverage to the run's own file
single() {
  local name=$1 top=$2 limit=$3 plusargs=$4; shift 4
  build_bench "$name" "$top" "$@" || return 1
  echo "coverage: running $name"
  (cd "$out/$name" && timeout "$limit" "$out/$name/obj/V$top" +verilator+coverage+file+"$dat/$name.dat" \
     $plusargs > "$out/$name/run.log" 2>&1)
  finish_run "$name" "$out/$name/run.log"
}

# Start a job in the background once a slot is free
spawn() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" &
}

# Top level, one build for each set of defines its cases ask for
case "$top_set" in
  ci) top_cases="baseline sensor_fault" ;;
  release) top_cases="baseline sdram_stall sensor_stop sensor_fault sensor_reset overrun domain_resets
    restore_bit_off reset_eth_fifo" ;;
  *) echo "coverage: TOP_SET must be ci or release, not $top_set"; top_cases="" ;;
esac
for case in $top_cases; do expect "top_$case"; done

top_build() {
  local name=$1; shift
  local work=$out/top/$name
  mkdir -p "$work"
  echo "coverage: building top $name"
  verilator $chain_define --binary --timing -j "$build_jobs" --coverage-line $lint_waivers --top-module tb_top -DCROSSING_CHECKS \
    -Mdir "$work" -o tb_top "$@" $(tb/top/sources.sh) \
    tb/models/ecp5_sim.sv tb/models/ecp5_ebr_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv \
    tb/models/sensor_tx.sv tb/models/sdram_model.sv tb/models/spi_master.sv tb/models/rgmii_rx.sv \
    tb/top/crossing_checks.sv tb/top/tb_top.sv > "$work/build.log" 2>&1 || { echo "coverage: top $name does not build, see $work/build.log"; return 1; }
}

# Run one case through the bench's own runner, with the build folder moved under ours
top_case() {
  local case=$1 binary=$2
  local work=$out/top/run_$case
  mkdir -p "$work"
  echo "coverage: running top_$case"
  (cd "$work" && python3 - "$root" "$out/top" "$binary" "$case" > "$work/run.log" 2>&1 <<'EOF'
import importlib.util, sys
from pathlib import Path
root, build, binary, case = sys.argv[1:]
spec = importlib.util.spec_from_file_location("top_run", Path(root) / "tb/top/run.py")
runner = importlib.util.module_from_spec(spec)
spec.loader.exec_module(runner)
runner.BUILD = Path(build)
sys.exit(runner.main(["--binary", binary, "--case", case]))
EOF
  )
  mv -f "$work/coverage.dat" "$dat/top_$case.dat" 2> /dev/null
  finish_run "top_$case" "$work/run.log"
}

# Build the top level once for each set of defines that its cases ask for
top_defines() {
  python3 -c "import json, sys; print(' '.join('-D' + d for d in json.load(open(sys.argv[1])).get('bench', {}).get('defines', [])))" \
    "tests/cases/top/$1.json"
}
top_builds=""
for case in $top_cases; do
  defines=$(top_defines "$case")
  label=${defines:-default}
  label=${label//[^A-Za-z0-9_]/}
  case " $top_builds " in *" $label "*) continue ;; esac
  top_builds="$top_builds $label"
  spawn top_build "$label" $defines
done

# Detector lane, the cases of its own script without the planted faults
lane_cases="snr_low snr_mid snr_high continuation invalid ctx_invalid restart fault bank_switch combined
  dead_block backpressure long_stall rate reset reset_drain eighth_state bank_eighth"
for case in $lane_cases; do expect "lane_$case"; done

lane() {
  local work=$out/lane
  local noise="--gap=0.15 --rec-stall=0.3 --ctx-stall=0.3"
  local lanevec="python3 -m model.lanevec"
  mkdir -p "$work/vectors"

  # Flush the coverage from a final block, because the C++ bench never writes it.
  cat > "$work/coverage_flush.sv" <<'EOF'
module coverage_flush;
  final $c("Verilated::threadContextp()->coveragep()->write();");
endmodule
bind lane_tb_top coverage_flush flush ();
EOF

  # Build the bench
  echo "coverage: building lane"
  if ! verilator $chain_define --cc --exe --build -j "$build_jobs" --coverage-line -Wno-fatal --top-module lane_tb_top \
       -Mdir "$work/obj" -o lane_tb -CFLAGS "-O1 -std=c++17" \
       rtl/pkg/pc_pkg.sv rtl/common/*.sv rtl/detector/*.sv tb/lane/lane_tb_top.sv \
       "$work/coverage_flush.sv" tb/lane/lane_tb.cpp > "$work/build.log" 2>&1; then
    echo "coverage: lane does not build, see $work/build.log"
    return 1
  fi

  # Make the vectors
  echo "coverage: making the lane vectors"
  local vectors=$work/vectors
  $lanevec --snr low --wells 64 --blocks 4 --seed 11 --out "$vectors/snr_low" > "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 4 --seed 12 --out "$vectors/snr_mid" >> "$work/gen.log" 2>&1
  $lanevec --snr high --wells 64 --blocks 4 --seed 13 --out "$vectors/snr_high" >> "$work/gen.log" 2>&1
  python3 tb/lane/long_pulse.py --snr mid --wells 32 --blocks 4 --seed 14 \
    --out "$vectors/continuation" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 4 --seed 6 --invalid 30,94,95,96,97,98,99,191,250 \
    --out "$vectors/invalid" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 3 --seed 15 --ctx-invalid --out "$vectors/ctx_invalid" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 4 --seed 5 --restart 1:2,3:1,2:3 --out "$vectors/restart" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 4 --seed 7 --fault 1,2 --out "$vectors/fault" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 64 --blocks 4 --seed 16 --bank1-from-block 2 --out "$vectors/bank_switch" >> "$work/gen.log" 2>&1
  $lanevec --snr low --wells 96 --blocks 5 --seed 31 \
    --invalid 0,1,2,95,96,127,128,200,201,202,203,204,205,206,207,208,209,210,287 \
    --restart 0:1,5:4 --fault 2 --bank1-from-block 3 --out "$vectors/combined" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 32 --blocks 3 --seed 33 --invalid "$(seq -s, 96 223)" \
    --out "$vectors/dead_block" >> "$work/gen.log" 2>&1
  $lanevec --snr mid --wells 128 --blocks 2 --seed 17 --out "$vectors/rate" >> "$work/gen.log" 2>&1
  $lanevec --snr low --wells 32 --blocks 3 --seed 18 --out "$vectors/fresh" >> "$work/gen.log" 2>&1
  local eighth_long=0:30:37:0,1:60:68:0,2:88:95:0,3:90:103:0,4:140:159:0,5:190:197:0
  eighth_long+=,8:30:37:1,9:60:68:1,10:88:95:1,11:90:103:1,12:140:159:1,13:190:197:1
  eighth_long+=,16:30:37:2,17:60:68:2,18:88:95:2,19:90:103:2,20:140:159:2,21:190:197:2
  eighth_long+=,24:30:37:3,25:60:68:3,26:88:95:3,27:90:103:3,28:140:159:3,29:190:197:3
  $lanevec --snr mid --wells 32 --blocks 3 --seed 41 --long "$eighth_long" \
    --out "$vectors/eighth_state" >> "$work/gen.log" 2>&1
  $lanevec --snr low --wells 64 --blocks 4 --seed 42 --bank1-from-block 2 \
    --out "$vectors/bank_eighth" >> "$work/gen.log" 2>&1

  # Write the status counts that the bench compares, as tb/lane/run.sh does
  local folder
  for folder in "$vectors"/*/; do
    python3 tb/lane/status.py "$folder" --out "$folder/status.txt" >> "$work/gen.log" 2>&1 \
      || echo "coverage: no status counts for $folder"
  done

  # Run every case
  local case
  while read -r case folder arguments; do
    echo "coverage: running lane_$case"
    (cd "$work" && timeout 1800 "$work/obj/lane_tb" --dir="$vectors/$folder" $arguments \
       +verilator+coverage+file+"$dat/lane_$case.dat" > "$work/$case.log" 2>&1)
    finish_run "lane_$case" "$work/$case.log"
  done <<EOF
snr_low snr_low --seed=1 $noise
snr_mid snr_mid --seed=2 $noise
snr_high snr_high --seed=3 $noise
continuation continuation --seed=4 $noise
invalid invalid --seed=5 $noise
ctx_invalid ctx_invalid --seed=6 $noise
restart restart --seed=7 $noise
fault fault --seed=8 $noise
bank_switch bank_switch --seed=9 $noise
combined combined --seed=14 $noise
dead_block dead_block --seed=15 $noise
backpressure snr_mid --seed=16 --gap=0.15 --rec-stall=0.95 --ctx-stall=0.95
long_stall snr_mid --seed=10 $noise --long-stall=30000
rate rate --seed=11 --throughput
reset snr_high --seed=12 $noise --reset-after=3000 --fresh=$vectors/fresh
reset_drain snr_high --seed=17 --rec-stall=0.9 --ctx-stall=0.9 --reset-after=$(wc -l < "$vectors/snr_high/lane_in.hex" 2>/dev/null || echo 0) --fresh=$vectors/fresh
eighth_state eighth_state --seed=19 $noise
bank_eighth bank_eighth --seed=20 $noise
EOF
}
spawn lane

# Clock-crossing library
common="tb/models/lb_unit.sv rtl/common/*.sv"
for run in "fifo_equal -GSEED=1" \
           "fifo_flags_late -GSEED=2 -GW2R_FLUSH_DELAY=3 -GW2R_HOLD_DELAY=3 -GR2W_FLUSH_DELAY=3 -GR2W_REQ_DELAY=3" \
           "fifo_ptrs_late -GSEED=3 -GW2R_PTR_DELAY=3 -GR2W_PTR_DELAY=3" \
           "fifo_mixed -GSEED=4 -GWR_PERIOD=11.428 -GRD_PERIOD=8.0 -GW2R_PTR_DELAY=1 -GW2R_FLUSH_DELAY=2 -GR2W_REQ_DELAY=2 -GR2W_PTR_DELAY=3" \
           "fifo_depth4 -GSEED=5 -GDEPTH=4 -GWR_PERIOD=20.0 -GRD_PERIOD=6.667 -GW2R_HOLD_DELAY=2 -GR2W_FLUSH_DELAY=1" \
           "fifo_depth512 -GSEED=6 -GDEPTH=512 -GWR_PERIOD=7.5 -GRD_PERIOD=20.0 -GW2R_FLUSH_DELAY=1 -GR2W_PTR_DELAY=2"; do
  set -- $run
  name=common_$1; shift
  expect "$name"
  spawn single "$name" tb_async_fifo 300 "" "$@" tb/common/tb_async_fifo.sv $common
done
for period in sensor:6.667 det:11.428 ctrl:20.0; do
  name=common_regport_${period%%:*}
  expect "$name"
  spawn single "$name" tb_cdc_regport 300 "" -GLB_PERIOD="${period#*:}" tb/common/tb_cdc_regport.sv $common
done

# Control unit
ctrl="rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/regfile.sv rtl/ctrl/regbus.sv rtl/ctrl/spi_slave.sv
  rtl/ctrl/reset_ctrl.sv rtl/ctrl/det_param_xfer.sv rtl/ctrl/ctrl_core.sv rtl/common/*.sv
  tb/models/lb_unit.sv tb/models/spi_master.sv tb/ctrl/tb_ctrl.sv"
for speed in 10mhz:50.0 1mhz:500.0; do
  name=ctrl_spi_${speed%%:*}
  expect "$name"
  spawn single "$name" tb_ctrl 300 "+chain_len=${PC_CHAIN_LEN:-8}" -Wno-UNUSEDPARAM -GSPI_HALF_PERIOD="${speed#*:}" $ctrl
done

# Stream slice
expect slice
spawn single slice tb_stream_slice 300 "" rtl/common/stream_slice.sv tb/slice/tb_stream_slice.sv

# Network and trace capture
expect net_tb_net
spawn single net_tb_net tb_net 1800 "" -O2 \
  rtl/common/sync_bit.sv rtl/common/settings_xfer.sv rtl/common/async_fifo.sv \
  rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv \
  rtl/common/stream_slice.sv rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv \
  rtl/net/rec_packetizer.sv rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
  rtl/net/net_svc.sv rtl/net/net_eth.sv rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv \
  tb/models/ecp5_oddr_sim.sv tb/models/ecp5_ebr_sim.sv tb/models/rgmii_rx.sv tb/net/phy_mdio_model.sv tb/net/tb_net.sv
expect net_tb_trace
spawn single net_tb_trace tb_trace 1800 "" -O2 \
  rtl/trace/trace_list_ram.sv rtl/trace/trace_capture.sv tb/models/ecp5_ebr_sim.sv tb/net/tb_trace.sv

# Receive path and services, at both receive clock corners from one build
net_rx_sources="rtl/common/sync_bit.sv rtl/common/settings_xfer.sv rtl/common/async_fifo.sv
  rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv
  rtl/common/stream_slice.sv rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv
  rtl/net/rec_packetizer.sv rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv
  rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv rtl/net/net_svc.sv rtl/net/net_eth.sv
  rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv
  tb/models/ecp5_oddr_sim.sv tb/models/ecp5_ebr_sim.sv tb/net/rgmii_phy.sv tb/net/tb_net_rx.sv"
expect net_rx_early
expect net_rx_late
net_rx() {
  build_bench net_rx tb_net_rx -O2 $net_rx_sources || return 1
  local corner
  for corner in early late; do
    echo "coverage: running net_rx_$corner"
    (cd "$out/net_rx" && timeout 1200 "$out/net_rx/obj/Vtb_net_rx" "+$corner" \
       +verilator+coverage+file+"$dat/net_rx_$corner.dat" > "$out/net_rx/$corner.log" 2>&1)
    finish_run "net_rx_$corner" "$out/net_rx/$corner.log"
  done
}
spawn net_rx

# Sensor control pins
expect sensor_port
spawn single sensor_port tb_sensor_port 300 "" rtl/common/sync_bit.sv rtl/top/sensor_port.sv \
  tb/sensor_port/tb_sensor_port.sv

# SDRAM self-test on the reduced array, with its port multiplexer and registers
expect sdramtest
spawn single sdramtest sdram_test_tb 900 "+cases=ci" -O2 -GROWS=16 -GCOLUMNS=64 -GINIT_WAIT=300 \
  rtl/common/sync_bit.sv rtl/sdram/sdram_bit_reg.sv rtl/sdram/sdram_relay.sv rtl/sdram/sdram_pins.sv \
  rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_port_mux.sv rtl/sdram/sdram_test.sv rtl/sdram/sdram_test_regs.sv \
  tb/models/sdram_model.sv tb/sdramtest/sdram_test_device.sv tb/sdramtest/sdram_test_tb.sv

# SDRAM controller at every relay depth
for relay in 0 1 2 3; do
  name=sdram_relay$relay
  expect "$name"
  spawn single "$name" sdram_tb 600 "" -O2 -GRELAY="$relay" -GSEED=1 \
    rtl/sdram/sdram_bit_reg.sv rtl/sdram/sdram_relay.sv rtl/sdram/sdram_pins.sv rtl/sdram/sdram_ctrl.sv \
    tb/models/sdram_model.sv tb/sdram/sdram_tb.sv
done

# Sensor path and calibration
expect sensor
# Every case but the two fall-back cases, as the sensor suite runs them; their
# known failures would void the run's coverage
spawn single sensor tb_sensor 3000 "+verilator+seed+1 +verilator+quiet +no_fallback" -j "$build_jobs" \
  tb/models/ecp5_sim.sv tb/models/sensor_tx.sv \
  rtl/sensor/sensor_phy.sv rtl/sensor/sensor_rx.sv rtl/common/dsp_mult.sv rtl/sensor/ebr_sdp.sv \
  rtl/sensor/ebr_table.sv rtl/sensor/frame_cond.sv rtl/sensor/sensor_datapath.sv rtl/sensor/clock_monitor.sv \
  rtl/sensor/sensor_recovery.sv rtl/sensor/sensor_ctrl.sv rtl/common/sync_bit.sv rtl/sensor/sensor_link_test.sv \
  tb/sensor/tb_sensor.sv
expect calib
spawn single calib tb_calib 1800 "+verilator+seed+1 +verilator+quiet" -j "$build_jobs" \
  tb/models/ecp5_sim.sv rtl/common/dsp_mult.sv rtl/sensor/ebr_sdp.sv rtl/sensor/ebr_table.sv \
  rtl/common/reset_copies.sv rtl/calib/calib_accum.sv rtl/calib/calib.sv tb/sensor/tb_calib.sv

# Corner-turn engine
expect cornerturn
spawn single cornerturn ct_tb 1200 "+verilator+seed+1 +test=all" -O2 \
  rtl/pkg/pc_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copies.sv rtl/common/stream_slice.sv rtl/common/async_fifo.sv \
  rtl/cornerturn/ct_fifo.sv rtl/cornerturn/ct_split.sv rtl/cornerturn/ct_slice.sv \
  rtl/cornerturn/ct_planner.sv rtl/cornerturn/ct_engine.sv rtl/sdram/sdram_bit_reg.sv \
  rtl/sdram/sdram_relay.sv rtl/sdram/sdram_pins.sv rtl/sdram/sdram_ctrl.sv tb/models/sdram_model.sv \
  tb/cornerturn/ct_tb_pkg.sv tb/cornerturn/ct_tb_sdram.sv tb/cornerturn/ct_tb_lane.sv tb/cornerturn/ct_tb.sv

# Run the top-level cases once their builds are done
wait
for case in $top_cases; do
  defines=$(top_defines "$case")
  label=${defines:-default}
  spawn top_case "$case" "$out/top/${label//[^A-Za-z0-9_]/}/tb_top"
done

wait
echo "coverage: every bench has ended"

python3 "$here/scripts/coverage_report.py" --root "$root" "$out"
