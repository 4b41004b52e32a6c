#!/usr/bin/env bash
# Corner-turn out-of-context timing
set -u
cd "$(dirname "$0")/.."

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"

out=${CT_OOC_OUT:-build/cornerturn/ooc}
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-3}
units=${UNITS:-"slice_a slice_b planner"}
mkdir -p "$out"

# REGION="x0 y0 x1 y1" holds each slice in a box of the size of its
# floorplan region, as in the image
place=""
if [ -n "${REGION:-}" ]; then
  place="--pre-place flow/ooc/region.py"
  out="$out/region"
  mkdir -p "$out"
fi

common="rtl/pkg/pc_pkg.sv rtl/common/sync_bit.sv rtl/common/stream_slice.sv rtl/common/async_fifo.sv"
sdram="rtl/sdram/sdram_bit_reg.sv rtl/sdram/sdram_relay.sv rtl/sdram/sdram_pins.sv rtl/sdram/sdram_ctrl.sv"
sdram="$sdram rtl/sdram/sdram_port_mux.sv rtl/sdram/sdram_test.sv"
slice="$common rtl/cornerturn/ct_fifo.sv rtl/cornerturn/ct_slice.sv $sdram flow/ooc/ct_slice_ooc.sv"
planner="$common rtl/cornerturn/ct_fifo.sv rtl/cornerturn/ct_planner.sv"

# Each unit: sources, top, parameters and clock targets in MHz, a third
# above each clock
declare -A sources=([slice_a]="$slice" [slice_b]="$slice" [planner]="$planner")
declare -A tops=([slice_a]=ct_slice_ooc [slice_b]=ct_slice_ooc [planner]=ct_planner)
declare -A params=([slice_a]="-G DEVICE=0 -G RELAY=1" [slice_b]="-G DEVICE=1 -G RELAY=2" [planner]="")
declare -A clocks=([slice_a]="clk:178 pix_clk:200 ctrl_clk:67" [slice_b]="clk:178 pix_clk:200 ctrl_clk:67"
                   [planner]="clk:67")

echo "lint: verilator"
for unit in $units; do
  if ! verilator $chain_define --lint-only -Wall flow/lint.vlt ${sources[$unit]} --top-module "${tops[$unit]}" \
       ${params[$unit]//-G /-G} > "$out/$unit.lint.log" 2>&1; then
    grep -E "^%(Warning|Error)" "$out/$unit.lint.log" | head -20
    echo "FAIL: $unit lint"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Out of context the SDRAM pins have no I/O cells, so the I/O register
# attribute, the clock ODDRX1F and the tristate buffers are removed
for unit in $units; do
  echo "synthesis: $unit"
  if ! yosys -q -l "$out/$unit.synth.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v;
       read_slang $chain_define -v $(yosys-config --datdir)/ecp5/cells_bb.v ${sources[$unit]} --top ${tops[$unit]} ${params[$unit]};
       synth_ecp5 -top ${tops[$unit]} -nowidelut; setattr -unset syn_useioff; delete t:ODDRX1F t:\$_TBUF_;
       write_json $out/$unit.json; tee -q -o $out/$unit.stat stat"; then
    echo "FAIL: $unit synthesis, see $out/$unit.synth.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep -E "^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$" "$out/$unit.stat" | sed "s/^ */  $unit: /"
done

echo "place and route: seeds $seeds, $jobs at a time"
for unit in $units; do
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    echo "  $unit seed $seed"
    extra=""
    [ "$unit" != planner ] && extra=$place
    CLOCKS="${clocks[$unit]}" REGION="${REGION:-}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --placer static --seed "$seed" --json "$out/$unit.json" --pre-pack tb/ctrl/ooc_clocks.py $extra \
      --report "$out/$unit-s$seed.json" --detailed-timing-report --log "$out/$unit-s$seed.log" > /dev/null 2>&1 &
  done
done
wait

passed=0
failed=0
for unit in $units; do
  for seed in $seeds; do
    for item in ${clocks[$unit]}; do
      net=${item%:*}
      target=${item#*:}
      fmax=$(grep -F "Max frequency for clock" "$out/$unit-s$seed.log" 2>/dev/null | grep -F "'$net'" | tail -1 \
             | grep -oP ": \K[0-9.]+(?= MHz)")
      if [ -z "$fmax" ]; then
        echo "FAIL: $unit seed $seed $net has no timing result"
        failed=$((failed + 1))
      elif awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
        echo "ok: $unit seed $seed $net $fmax MHz against $target MHz"
        passed=$((passed + 1))
      else
        echo "FAIL: $unit seed $seed $net $fmax MHz against $target MHz"
        failed=$((failed + 1))
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
