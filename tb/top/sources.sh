#!/usr/bin/env bash
# Print the RTL files of the top level, one a line
set -euo pipefail
cd "$(dirname "$0")/../.."

files=$(cat flow/rtl.f)

# add the SDRAM pin register while the file list lacks it
if ! grep -q sdram_bit_reg flow/rtl.f && [ -f rtl/sdram/sdram_bit_reg.sv ]; then
  files="rtl/sdram/sdram_bit_reg.sv $files"
fi

# take the corner turn from its folder, or the bench's stub until it lands
if ! grep -q cornerturn flow/rtl.f; then
  engine=$(ls rtl/cornerturn/*.sv 2>/dev/null || true)
  if [ -n "$engine" ]; then
    files="$files $engine"
  else
    if [ ! -f build/top_tb/ct_engine_stub.sv ]; then
      echo "sources.sh: no rtl/cornerturn and no build/top_tb/ct_engine_stub.sv" >&2
      exit 1
    fi
    files="$files build/top_tb/ct_engine_stub.sv"
  fi
fi

for file in $files; do echo "$file"; done
