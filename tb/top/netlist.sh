#!/usr/bin/env bash
# Netlist smoke test: the top-level bench on the synthesized design
set -uo pipefail
cd "$(dirname "$0")/../.."

# pass the chain length to every tool that reads the sources
chain_define="-DPC_CHAIN_LEN=${PC_CHAIN_LEN:-8}"
out=build/top_tb/netlist
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Synthesize at the bench's frame size, reading the primitives as the full
# synthesis does.
echo "== synthesize with yosys"
sources=$(tb/top/sources.sh | tr '\n' ' ') || fail "source list"
params="-G COLS=192 -G ROWS=2 -G SDRAM_INIT_WAIT=300 -G MONITOR_WINDOW=512 -G MONITOR_MIN=45 -G MONITOR_MAX=51 -G POR_CYCLES=16"
cells=/usr/local/share/yosys/ecp5
yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify $cells/cells_sim.v; read_slang $chain_define -v $cells/cells_bb.v $sources --top top $params; synth_ecp5 -top top -nowidelut; write_verilog -noattr $out/top_synth.v" \
  > "$out/yosys.out" 2>&1 || { grep -E "error|ERROR" "$out/yosys.log" | head -10; fail "synthesis"; }
grep -A40 "Printing statistics" "$out/yosys.log" | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D" | head -8

# keep only the cell parameters that the simulation models declare
python3 tb/top/trim_params.py "$out/top_synth.v" "$out/top_netlist.v" tb/models/ecp5_sim.sv \
  tb/top/ecp5_mult_sim.sv tb/models/ecp5_ebr_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv || fail "parameter trim"

# The cell library's top file includes the flip-flop and I/O cells twice,
# and its DP16KD is an empty declaration, so the bench's own model replaces
# it. Synthesis also infers multipliers that the sensor path's MULT18X18D
# model does not cover, so that one is replaced as well.
grep -v -E '^`include "cells_(ff|io).vh"' "$cells/cells_sim.v" | sed '/^module DP16KD/,/^endmodule/d' > "$out/cells_sim.v"
sed '/^module MULT18X18D/,/^endmodule/d' tb/models/ecp5_sim.sv > "$out/ecp5_sim.sv"

echo "== build the bench on the netlist"
verilator $chain_define --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -Wno-SPECIFYIGN -DNETLIST -I"$cells" --top-module tb_top -Mdir "$out/obj" -o tb_top \
  /usr/local/share/yosys/simcells.v "$out/cells_sim.v" tb/models/ecp5_ebr_sim.sv "$out/ecp5_sim.sv" tb/top/ecp5_mult_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv \
  tb/models/sensor_tx.sv tb/models/sdram_model.sv tb/models/spi_master.sv tb/models/rgmii_rx.sv \
  rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv "$out/top_netlist.v" tb/top/tb_top.sv > "$out/build.log" 2>&1 \
  || { grep -E "^%Error" "$out/build.log" | head -20; fail "Verilator build of the netlist"; }

echo "== run the netlist case"
python3 tb/top/run.py --case netlist --binary "$out/obj/tb_top"
