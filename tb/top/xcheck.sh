#!/usr/bin/env bash
# Four-state run of the top level in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
out=build/top_tb/xcheck
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Export the elaborated RTL as plain Verilog. Only the power-up values
# written in the RTL are kept, so anything a reset misses stays X in Icarus.
# The primitives are read as the full synthesis reads them.
echo "== export the RTL with yosys"
sources=$(tb/top/sources.sh | tr '\n' ' ')
params="-G COLS=192 -G ROWS=2 -G SDRAM_INIT_WAIT=300 -G MONITOR_WINDOW=512 -G MONITOR_MIN=45 -G MONITOR_MAX=51 -G POR_CYCLES=16"
datdir=$(python3 scripts/tool_data.py yosys) || fail "Yosys cell library not found"
cells=$datdir/ecp5
yosys -q -l "$out/yosys.log" -p "read_verilog -lib -specify $cells/cells_sim.v; read_slang $chain_define -v $cells/cells_bb.v $sources --top top $params; proc; opt_clean; bwmuxmap; write_verilog -noattr -selected $out/top_export.v" \
  > "$out/yosys.out" 2>&1 || { grep -E "error|ERROR" "$out/yosys.log" | head -10; fail "yosys export"; }

# keep only the cell parameters that the simulation models declare
python3 tb/top/trim_params.py "$out/top_export.v" "$out/top_rtl.v" tb/models/ecp5_sim.sv \
  tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv "$cells/cells_sim.v" || fail "parameter trim"

# The ECP5 cell library fills in the flip-flop cells that the SDRAM pins use.
# Its top file includes the flip-flop and I/O cells a second time, which
# Icarus refuses, so a copy without those two lines is read instead.
echo "== compile with Icarus"
grep -v -E '^`include "cells_(ff|io).vh"' "$cells/cells_sim.v" > "$out/cells_sim.v"
iverilog $chain_define -g2012 -o "$out/xcheck.vvp" -s tb_xcheck -I "$cells" -l "$out/cells_sim.v" \
  tb/models/ecp5_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv tb/models/spi_master.sv \
  "$out/top_rtl.v" tb/top/tb_xcheck.sv > "$out/iverilog.log" 2>&1 \
  || { head -20 "$out/iverilog.log"; fail "Icarus compile"; }

echo "== run"
timeout 1800 vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
# Take the bench's own closing line, which vvp follows with its $finish note
grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -1 | grep -Eq "^[0-9]+ passed, 0 failed$"
