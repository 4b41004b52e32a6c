#!/usr/bin/env bash
# Out-of-context timing of the eth path and trace capture
set -u
cd "$(dirname "$0")/../.."
seed=${SEED:-1}
out=${OOC_OUT:-build/net/ooc}/seed$seed
mkdir -p "$out"
passed=0
failed=0

# run the units named as arguments, or all of them
wanted=" ${*:-net_eth trace_capture eth_domain net_rx} "

# unit, target in MHz, clocks judged (comma separated), sources
run_unit() {
  local top=$1 target=$2 clock=$3
  shift 3
  if [[ "$wanted" != *" $top "* ]]; then
    echo "skipping $top"
    return
  fi

  echo "synthesizing $top"
  if ! yosys -q -l "$out/$top.synth.log" \
       -p "read_slang $* --top $top; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -q -o $out/$top.stat stat"; then
    echo "FAIL: $top synthesis"
    failed=$((failed + 1))
    return
  fi

  echo "placing and routing $top at $target MHz, seed $seed"
  local clocks=()
  [ -f "tb/net/${top}_clocks.py" ] && clocks=(--pre-pack "tb/net/${top}_clocks.py")
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/$top.json" --freq "$target" "${clocks[@]}" \
    --report "$out/$top.report.json" --log "$out/$top.pnr.log" >/dev/null 2>&1

  # report every clock, judge the one named
  grep -oP "Max frequency for clock +'\K[^']+': [0-9.]+ MHz \((PASS|FAIL) at [0-9.]+ MHz\)" "$out/$top.pnr.log" \
    | awk -F"'" '{ last[$1] = $0 } END { for (c in last) print "  " last[c] }' | sort
  local fmax judged
  for judged in ${clock//,/ }; do
    fmax=$(grep -oP "Max frequency for clock +'(\\\$glbnet\\\$)?$judged': \K[0-9.]+" "$out/$top.pnr.log" | tail -1)
    if [ -z "$fmax" ]; then
      echo "FAIL: $top has no timing result for $judged"
      failed=$((failed + 1))
    elif awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
      echo "ok: $top $judged $fmax MHz against $target MHz"
      passed=$((passed + 1))
    else
      echo "FAIL: $top $judged $fmax MHz against $target MHz"
      failed=$((failed + 1))
    fi
  done
  grep -E "^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C)$" "$out/$top.stat"
}

run_unit net_eth 167 clk rtl/trace/trace_cells_bb.sv rtl/common/stream_slice.sv rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv \
  rtl/net/rec_packetizer.sv rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
  rtl/net/net_svc.sv rtl/net/net_eth.sv
run_unit trace_capture 200 clk rtl/trace/trace_cells_bb.sv rtl/trace/trace_list_ram.sv rtl/trace/trace_capture.sv
run_unit eth_domain 167 clk_eth rtl/trace/trace_cells_bb.sv rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copies.sv \
  rtl/common/stream_slice.sv rtl/common/async_fifo.sv rtl/common/settings_xfer.sv \
  rtl/common/ebr_ram.sv rtl/net/net_ram.sv rtl/net/mac_tx.sv rtl/net/udp_tx.sv rtl/net/rec_packetizer.sv \
  rtl/net/net_svc_pkg.sv rtl/net/net_tx_arb.sv rtl/net/net_reply.sv rtl/net/net_loop_gen.sv rtl/net/net_loop_check.sv \
  rtl/net/net_svc.sv rtl/net/net_eth.sv tb/net/eth_domain.sv

# the receive path with fabric flops in place of its I/O cells, both clocks judged
run_unit net_rx 167 clk_rx,clk_eth rtl/common/sync_bit.sv rtl/common/stream_slice.sv rtl/common/async_fifo.sv \
  rtl/common/ebr_ram.sv rtl/common/settings_xfer.sv tb/net/rgmii_rx_pins_ooc.sv rtl/net/mac_rx.sv rtl/net/net_rx.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
