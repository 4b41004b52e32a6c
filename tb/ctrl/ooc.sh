#!/usr/bin/env bash
# Out-of-context timing of the ctrl unit and the dual-clock FIFO
set -u
cd "$(dirname "$0")/../.."

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
out=build/ctrl/ooc
mkdir -p "$out"
seed=${SEED:-1}
passed=0
failed=0

# Synthesize, place and route one unit, then check every clock against its target
run_unit() {
  local name=$1 top=$2 params=$3 clocks=$4
  shift 4
  echo "synthesizing $name"
  if ! yosys -q -l "$out/$name.synth.log" \
       -p "read_slang $chain_define $* --top $top $params; synth_ecp5 -top $top -json $out/$name.json; tee -q -o $out/$name.stat stat"; then
    echo "FAIL: $name synthesis"
    failed=$((failed + 1))
    return
  fi
  echo "placing and routing $name, seed $seed"
  CLOCKS="$clocks" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/$name.json" --pre-pack tb/ctrl/ooc_clocks.py --log "$out/$name.pnr.log" >/dev/null 2>&1
  local item net target fmax
  for item in $clocks; do
    net=${item%:*}
    target=${item#*:}
    fmax=$(grep -F "Max frequency for clock" "$out/$name.pnr.log" | grep -F "'$net'" | tail -1 \
           | grep -oP ": \K[0-9.]+(?= MHz)")
    if [ -z "$fmax" ]; then
      echo "FAIL: $name $net has no timing result"
      failed=$((failed + 1))
    elif awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
      echo "ok: $name $net $fmax MHz against $target MHz"
      passed=$((passed + 1))
    else
      echo "FAIL: $name $net $fmax MHz against $target MHz"
      failed=$((failed + 1))
    fi
  done
  grep -E "^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$" "$out/$name.stat"
}

ctrl_sources="rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/regfile.sv rtl/ctrl/regbus.sv
  rtl/ctrl/spi_slave.sv rtl/ctrl/reset_ctrl.sv rtl/ctrl/det_param_xfer.sv rtl/ctrl/ctrl_core.sv
  rtl/common/*.sv"

# Window clocks at the fastest unit target, other domains at their own
windows=""
for w in 0 1 2 3 4 5 6 7 8 9; do windows="$windows lb_clk[$w]:200"; done
run_unit ctrl_core ctrl_core "" \
  "clk:67 sensor_clk:200 sdram_clk:178 eth_clk:167 det_clk:117 $windows" $ctrl_sources

run_unit fifo_34x512 async_fifo "-G WIDTH=34 -G DEPTH=512" "wr_clk:200 rd_clk:200" rtl/common/*.sv
run_unit fifo_32x16 async_fifo "-G WIDTH=32 -G DEPTH=16" "wr_clk:200 rd_clk:200" rtl/common/*.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
