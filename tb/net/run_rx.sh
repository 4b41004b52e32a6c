#!/usr/bin/env bash
# Build the receive path and service testbench and run it at both receive clock corners
set -u
cd "$(dirname "$0")/../.."
out=build/net/rx
mkdir -p "$out"
total_passed=0
total_failed=0

echo "building tb_net_rx"
if ! verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-TIMESCALEMOD -O2 --top-module tb_net_rx \
     -Mdir "$out/obj" -o tb_net_rx \
     rtl/common/sync_bit.sv rtl/common/settings_xfer.sv rtl/common/async_fifo.sv \
     rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv \
     rtl/common/stream_slice.sv rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv \
     rtl/net/rec_packetizer.sv rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv \
     rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv rtl/net/net_svc.sv rtl/net/net_eth.sv \
     rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv \
     tb/models/ecp5_oddr_sim.sv tb/models/ecp5_ebr_sim.sv tb/net/rgmii_phy.sv tb/net/tb_net_rx.sv \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: tb_net_rx does not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# run the bench at one receive clock corner
run_corner() {
  local corner=$1
  echo "running tb_net_rx, $corner edge"
  "$out/obj/tb_net_rx" "+$corner" | tee "$out/$corner.log"
  local closing
  closing=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$corner.log" | tail -1)
  if [ -z "$closing" ]; then
    echo "FAIL: tb_net_rx $corner printed no result"
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + $(echo "$closing" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$closing" | cut -d' ' -f3)))
}

run_corner early
run_corner late

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
