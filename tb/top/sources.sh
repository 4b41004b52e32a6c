#!/usr/bin/env bash
# Print the RTL files of the top level, one a line
set -euo pipefail
cd "$(dirname "$0")/../.."

# TOP_RTL_LIST names another file list, for a trial of a changed design
list=${TOP_RTL_LIST:-flow/rtl.f}
files=$(cat "$list")
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "sources.sh: $list names $file, which does not exist" >&2
    exit 1
  fi
done

# take the corner turn from its folder, or the bench's stub until it lands
if ! grep -q cornerturn "$list"; then
  engine=$(ls rtl/cornerturn/*.sv 2>/dev/null || true)
  if [ -n "$engine" ] && grep -qE "^module ct_engine\b" $engine; then
    files="$files $engine"
  else
    if [ ! -f build/top_tb/ct_engine_stub.sv ]; then
      echo "sources.sh: no ct_engine in rtl/cornerturn and no build/top_tb/ct_engine_stub.sv" >&2
      exit 1
    fi
    files="$files build/top_tb/ct_engine_stub.sv"
  fi
fi

for file in $files; do echo "$file"; done
