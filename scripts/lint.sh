#!/usr/bin/env bash
# Lint the synthesizable RTL with Verilator and slang
set -u
cd "$(dirname "$0")/.."

# pass the chain length to every tool that reads the sources
. flow/chain_len.sh
chain_define="-DPC_CHAIN_LEN=$PC_CHAIN_LEN"
mkdir -p build/lint
passed=0
failed=0

# check the tools first, a missing one is a failure
for tool in verilator yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    failed=$((failed + 1))
  fi
done

# lint the whole top level with Verilator, primitives from the simulation models
echo "verilator lint of top"
if verilator $chain_define --lint-only -Wall --timing --top-module top flow/lint.vlt -f flow/rtl.f ${LINT_EXTRA:-} tb/models/ecp5_*.sv \
     > build/lint/verilator.log 2>&1; then
  echo "ok: verilator lint"
  passed=$((passed + 1))
else
  grep -E "^%(Warning|Error)" build/lint/verilator.log | head -30
  echo "FAIL: verilator lint"
  failed=$((failed + 1))
fi

# elaborate with slang as yosys sees it
echo "slang elaboration of top"
if yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang $chain_define -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/rtl.f --top top" > build/lint/slang.log 2>&1; then
  echo "ok: slang elaboration"
  passed=$((passed + 1))
else
  grep -iE "error|warning" build/lint/slang.log | head -30
  echo "FAIL: slang elaboration"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
