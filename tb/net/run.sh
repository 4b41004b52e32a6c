#!/usr/bin/env bash
# Build and run the network testbench in Verilator
set -u
cd "$(dirname "$0")/../.."
out=build/net/sim
mkdir -p "$out"

echo "building tb_net"
if ! verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -O2 --top-module tb_net \
     -Mdir "$out/obj" -o tb_net \
     rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv rtl/net/rec_packetizer.sv \
     rtl/net/net_eth.sv rtl/net/rgmii_tx.sv rtl/net/mdio_master.sv rtl/net/net_top.sv \
     tb/models/ecp5_oddr_sim.sv tb/models/rgmii_rx.sv tb/net/phy_mdio_model.sv tb/net/tb_net.sv \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running tb_net"
"$out/obj/tb_net" "$@" | tee "$out/run.log"
status=${PIPESTATUS[0]}
if ! grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log"; then
  exit 1
fi
exit "$status"
