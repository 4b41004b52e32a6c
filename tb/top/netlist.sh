#!/usr/bin/env bash
# Netlist smoke test: the top-level bench on the synthesized design
set -uo pipefail
cd "$(dirname "$0")/../.."

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
out=${NETLIST_OUT:-build/top_tb/netlist}
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys verilator python3 sha256sum timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
datdir=$(python3 scripts/tool_data.py yosys) || fail "Yosys cell library not found"
cells=$datdir/ecp5

# Each step stops at its own limit, in seconds. Together they stay below the
# suite's limit, so a slow step is named instead of the whole suite timing out.
synth_limit=${NETLIST_SYNTH_LIMIT:-1500}
build_limit=${NETLIST_BUILD_LIMIT:-1800}
run_limit=${NETLIST_RUN_LIMIT:-1800}
jobs=${NETLIST_JOBS:-4}

# Synthesize at the bench's frame size, reading the primitives as the full
# synthesis does. The netlist of make synth is of the full frame and cannot
# be simulated for 40 frames, so the bench has its own. It is kept while its
# sources do not change.
sources=$(tb/top/sources.sh | tr '\n' ' ') || fail "source list"
params="-G COLS=192 -G ROWS=2 -G SDRAM_INIT_WAIT=300 -G MONITOR_WINDOW=512 -G MONITOR_MIN=45 -G MONITOR_MAX=51 -G POR_CYCLES=16"
# The technology mapping is the image's own (flow/synth_map.ys)
script="read_verilog -lib -specify $cells/cells_sim.v; read_slang $chain_define -v $cells/cells_bb.v $sources --top top $params;"
script="$script script flow/synth_map.ys"
synth_stamp=$( { echo "$script"; cat flow/synth_map.ys; yosys -V; cat $sources; } | sha256sum | cut -d' ' -f1)

if [ -f "$out/top_synth.v" ] && [ "$(cat "$out/synth.sha" 2>/dev/null)" = "$synth_stamp" ]; then
  echo "== synthesis: $out/top_synth.v is of the same sources, kept"
else
  echo "== synthesis with yosys, limit $synth_limit s"
  rm -f "$out/synth.sha" "$out/top_synth.v"
  start=$(date +%s)
  timeout "$synth_limit" yosys -q -l "$out/yosys.log" -p "$script; write_verilog -noattr $out/top_synth.v" > "$out/yosys.out" 2>&1
  status=$?
  [ "$status" = 124 ] && fail "synthesis stopped at its limit of $synth_limit s"
  [ "$status" = 0 ] || { grep -E "error|ERROR" "$out/yosys.log" | head -10; fail "synthesis"; }
  echo "$synth_stamp" > "$out/synth.sha"
  echo "synthesis: $(( $(date +%s) - start )) s"
  grep -A40 "Printing statistics" "$out/yosys.log" | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D" | head -8
fi

# Keep only the cell parameters that the simulation models declare
python3 tb/top/trim_params.py "$out/top_synth.v" "$out/top_netlist.v" tb/models/ecp5_sim.sv \
  tb/models/ecp5_ebr_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv || fail "parameter trim"

# The cell library's top file includes the flip-flop and I/O cells twice,
# and its DP16KD is an empty declaration, so the bench's own model replaces it.
grep -v -E '^`include "cells_(ff|io).vh"' "$cells/cells_sim.v" | sed '/^module DP16KD/,/^endmodule/d' > "$out/cells_sim.v"

# The netlist is one flat module of about 90,000 cells. By default Verilator
# joins its code into one file per build job, and the largest of those files
# takes most of the build. Small files and functions, compiled one by one,
# spread evenly over the jobs instead.
models="$datdir/simcells.v $out/cells_sim.v tb/models/ecp5_ebr_sim.sv tb/models/ecp5_sim.sv tb/models/ecp5_oddr_sim.sv tb/models/ecp5_pll_sim.sv"
bench="tb/models/sensor_tx.sv tb/models/sdram_model.sv tb/models/spi_master.sv tb/models/rgmii_rx.sv rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv"
options="--binary --timing --output-split 5000 --output-split-cfuncs 1000 --output-groups 0
  -MAKEFLAGS OPT_FAST=-Os -MAKEFLAGS OPT_SLOW=-O0
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DNETLIST $chain_define -I$cells"
build_stamp=$( { echo "$options"; verilator --version; cat $models $bench "$out/top_netlist.v" tb/top/tb_top.sv; } | sha256sum | cut -d' ' -f1)

if [ -x "$out/obj/tb_top" ] && [ "$(cat "$out/build.sha" 2>/dev/null)" = "$build_stamp" ]; then
  echo "== bench build: $out/obj/tb_top is of the same netlist and bench, kept"
else
  echo "== build the bench on the netlist with $jobs jobs, limit $build_limit s"
  rm -f "$out/build.sha"
  start=$(date +%s)
  timeout "$build_limit" verilator $options -j "$jobs" --top-module tb_top -Mdir "$out/obj" -o tb_top \
    $models $bench "$out/top_netlist.v" tb/top/tb_top.sv > "$out/build.log" 2>&1
  status=$?
  [ "$status" = 124 ] && fail "bench build stopped at its limit of $build_limit s"
  [ "$status" = 0 ] || { grep -E "^%Error" "$out/build.log" | head -20; fail "Verilator build of the netlist"; }
  echo "$build_stamp" > "$out/build.sha"
  echo "bench build: $(( $(date +%s) - start )) s"
fi

echo "== run the netlist case, limit $run_limit s"
start=$(date +%s)
timeout "$run_limit" python3 tb/top/run.py --case netlist --binary "$out/obj/tb_top" --timeout "$run_limit"
status=$?
echo "run: $(( $(date +%s) - start )) s"
[ "$status" = 124 ] && fail "run stopped at its limit of $run_limit s"
exit "$status"
