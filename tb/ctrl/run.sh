#!/usr/bin/env bash
# Control unit testbench
set -u
cd "$(dirname "$0")/../.."

# lint at the chain length that PC_CHAIN_LEN selects
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
out=build/ctrl/tb
mkdir -p "$out"

sources="rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/regfile.sv rtl/ctrl/regbus.sv
  rtl/ctrl/spi_slave.sv rtl/ctrl/reset_ctrl.sv rtl/ctrl/det_param_xfer.sv rtl/ctrl/ctrl_core.sv
  rtl/common/*.sv tb/models/lb_unit.sv tb/models/spi_master.sv tb/ctrl/tb_ctrl.sv"

total_pass=0
total_fail=0

# Build and run one SPI clock at one chain length, adding its closing counts to the totals
run() {
  local name=$1 chain=$2; shift 2
  echo "== $name, chains of $chain"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-REALCVT \
       -Wno-ZERODLY -Wno-UNUSEDPARAM --top-module tb_ctrl -Mdir "$out/$name" -DPC_CHAIN_LEN="$chain" "$@" \
       $sources > "$out/$name.build.log" 2>&1; then
    echo "build failed, see $out/$name.build.log"
    total_fail=$((total_fail + 1))
    return
  fi
  timeout 300 "$out/$name/Vtb_ctrl" +chain_len="$chain" > "$out/$name.log" 2>&1
  grep -v '^- ' "$out/$name.log" | grep -E 'FAIL|margin|passed'
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "no result line"
    total_fail=$((total_fail + 1))
    return
  fi
  total_pass=$((total_pass + $(echo "$line" | cut -d' ' -f1)))
  total_fail=$((total_fail + $(echo "$line" | cut -d' ' -f3)))
}

# Icarus, four-state, so an unknown control value fails a check
run_icarus() {
  local name=$1 chain=$2; shift 2
  echo "== $name (Icarus), chains of $chain"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s tb_ctrl -DPC_CHAIN_LEN="$chain" "$@" $sources \
       > "$out/$name.build.log" 2>&1; then
    echo "build failed, see $out/$name.build.log"
    total_fail=$((total_fail + 1))
    return
  fi
  timeout 900 vvp -n "$out/$name.vvp" +chain_len="$chain" > "$out/$name.log" 2>&1
  grep -E 'FAIL|margin|passed' "$out/$name.log"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "no result line"
    total_fail=$((total_fail + 1))
    return
  fi
  total_pass=$((total_pass + $(echo "$line" | cut -d' ' -f1)))
  total_fail=$((total_fail + $(echo "$line" | cut -d' ' -f3)))
}

# Lint the unit with Verilator, with the project waivers, and with slang
lint_sources="rtl/pkg/pc_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/regfile.sv rtl/ctrl/regbus.sv
  rtl/ctrl/spi_slave.sv rtl/ctrl/reset_ctrl.sv rtl/ctrl/det_param_xfer.sv rtl/ctrl/ctrl_core.sv
  rtl/common/*.sv"
if verilator $chain_define --lint-only -Wall --top-module ctrl_core flow/lint.vlt $lint_sources > "$out/lint.log" 2>&1 \
   && yosys -q -p "read_slang $chain_define $(echo $lint_sources) --top ctrl_core" >> "$out/lint.log" 2>&1; then
  echo "ok: lint ctrl_core"
  total_pass=$((total_pass + 1))
else
  grep -E "^%|rror" "$out/lint.log" | head -5
  echo "FAIL: lint ctrl_core"
  total_fail=$((total_fail + 1))
fi

run spi_10mhz 8 -GSPI_HALF_PERIOD=50.0
run spi_1mhz 8 -GSPI_HALF_PERIOD=500.0
run_icarus spi_10mhz_icarus 8
run spi_10mhz_chain7 7 -GSPI_HALF_PERIOD=50.0
run_icarus spi_10mhz_icarus_chain7 7

echo "$total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
