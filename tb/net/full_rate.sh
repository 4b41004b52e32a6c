#!/usr/bin/env bash
# Full-rate run of the network path
set -u
cd "$(dirname "$0")/../.."
out=${FULL_RATE_BUILD:-build/net/full_rate}
mkdir -p "$out"

# Build the harness with its C++ bench
echo "building full_rate_top"
if ! verilator --cc --exe --build -j 3 -O3 -Wno-fatal -Wno-TIMESCALEMOD --x-assign fast \
     -CFLAGS -O2 --top-module full_rate_top -Mdir "$out/obj" -o full_rate \
     rtl/common/sync_bit.sv rtl/common/stream_slice.sv rtl/common/async_fifo.sv \
     rtl/common/settings_xfer.sv rtl/net/rgmii_rx_pins.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv \
     rtl/trace/trace_list_ram.sv rtl/trace/trace_capture.sv \
     rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv rtl/net/rec_packetizer.sv \
     rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
     rtl/net/net_svc.sv rtl/net/net_eth.sv rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/common/reset_copies.sv rtl/net/net_top.sv \
     tb/models/ecp5_oddr_sim.sv tb/models/ecp5_ebr_sim.sv \
     tb/net/full_rate_top.sv tb/net/full_rate.cpp > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL: full_rate_top does not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run 32 blocks (6.144 s) unless --blocks=n is given
echo "running full_rate"
"$out/obj/full_rate" "$@" | tee "$out/run.log"
status=${PIPESTATUS[0]}
if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log"; then
  echo "FAIL: full_rate printed no result"
  echo "0 passed, 1 failed"
  exit 1
fi
exit "$status"
