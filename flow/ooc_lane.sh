#!/usr/bin/env bash
# Detector lane out-of-context build
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LANE_OUT:-build/lane}
mkdir -p "$out"

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
echo "chain length: $PC_CHAIN_LEN"

echo "lint: verilator"
verilator --lint-only -Wall $chain_define flow/ooc_lane.vlt rtl/pkg/pc_pkg.sv rtl/common/dsp_mult.sv rtl/common/chain_len_check.sv rtl/detector/*.sv --top-module det_lane

echo "lint and synthesis: yosys read_slang, synth_ecp5"
yosys -q -l "$out/synth.log" \
  -p "read_slang $chain_define -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/pkg/pc_pkg.sv rtl/common/dsp_mult.sv rtl/common/chain_len_check.sv rtl/detector/*.sv; synth_ecp5 -top det_lane -json $out/lane.json; stat"

echo "place and route: nextpnr-ecp5 out of context at ${LANE_FREQ:=117} MHz, seed ${LANE_SEED:=1}, ${LANE_PLACER:=static} placer"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/lane.json" --freq "$LANE_FREQ" --placer "$LANE_PLACER" --seed "$LANE_SEED" \
  --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 || true

echo "result:"
grep -E "Max frequency for clock|DP16KD:|MULT18X18D:|TRELLIS_COMB:|TRELLIS_FF:" "$out/pnr.log" | tail -5
fmax=$(grep "Max frequency for clock 'clk'" "$out/pnr.log" | tail -n 1)
[ -n "$fmax" ] || { echo "no timing result in $out/pnr.log"; exit 1; }
case "$fmax" in *PASS*) echo "timing met" ;; *) echo "timing not met"; exit 1 ;; esac
