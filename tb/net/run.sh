#!/usr/bin/env bash
# Build and run the network and trace capture testbenches in Verilator
set -u
cd "$(dirname "$0")/../.."
out=build/net/sim
mkdir -p "$out"
total_passed=0
total_failed=0

# bench name, then its sources
run_bench() {
  local bench=$1
  shift
  echo "building $bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -O2 --top-module "$bench" \
       -Mdir "$out/$bench" -o "$bench" "$@" > "$out/$bench.build.log" 2>&1; then
    tail -20 "$out/$bench.build.log"
    echo "FAIL: $bench does not build"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "running $bench"
  "$out/$bench/$bench" | tee "$out/$bench.log"
  local closing
  closing=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$bench.log" | tail -1)
  if [ -z "$closing" ]; then
    echo "FAIL: $bench printed no result"
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + $(echo "$closing" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$closing" | cut -d' ' -f3)))
}

run_bench tb_net \
  rtl/common/sync_bit.sv rtl/common/settings_xfer.sv rtl/common/async_fifo.sv \
  rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv \
  rtl/common/stream_slice.sv rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv \
  rtl/net/rec_packetizer.sv rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
  rtl/net/net_svc.sv rtl/net/net_eth.sv rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv \
  tb/models/ecp5_oddr_sim.sv tb/models/ecp5_ebr_sim.sv tb/models/rgmii_rx.sv tb/net/phy_mdio_model.sv tb/net/tb_net.sv

run_bench tb_trace \
  rtl/trace/trace_list_ram.sv rtl/trace/trace_capture.sv tb/models/ecp5_ebr_sim.sv tb/net/tb_trace.sv

run_bench tb_trace_path \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/stream_slice.sv rtl/common/async_fifo.sv \
  rtl/common/settings_xfer.sv rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv \
  rtl/trace/trace_list_ram.sv rtl/trace/trace_capture.sv \
  rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv rtl/net/rec_packetizer.sv \
  rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
  rtl/net/net_svc.sv rtl/net/net_eth.sv rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv \
  tb/models/ecp5_ebr_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/rgmii_rx.sv tb/net/tb_trace_path.sv

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
