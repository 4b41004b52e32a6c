#!/usr/bin/env bash
# Clock-crossing library testbenches
set -u
cd "$(dirname "$0")/../.."
out=build/ctrl/common
mkdir -p "$out"

total_pass=0
total_fail=0

# Build and run one configuration, adding its closing counts to the totals
run() {
  local name=$1 top=$2; shift 2
  echo "== $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
       -Wno-REALCVT -Wno-ZERODLY --top-module "$top" -Mdir "$out/$name" "$@" \
       tb/common/$top.sv tb/models/lb_unit.sv tb/models/ecp5_ebr_sim.sv rtl/common/*.sv > "$out/$name.build.log" 2>&1; then
    echo "build failed, see $out/$name.build.log"
    total_fail=$((total_fail + 1))
    return
  fi
  timeout 300 "$out/$name/V$top" > "$out/$name.log" 2>&1
  grep -v '^- ' "$out/$name.log" | tail -4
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

# Same with Icarus, whose event order differs, so a sampling race shows
run_icarus() {
  local name=$1 top=$2; shift 2
  echo "== $name (Icarus)"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$top" "$@" tb/common/$top.sv tb/models/lb_unit.sv \
       tb/models/ecp5_ebr_sim.sv rtl/common/*.sv > "$out/$name.build.log" 2>&1; then
    echo "build failed, see $out/$name.build.log"
    total_fail=$((total_fail + 1))
    return
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -v '^- ' "$out/$name.log" | tail -3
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

# Lint each library module with Verilator and slang
for top in sync_bit reset_sync pulse_sync cdc_handshake settings_xfer cdc_regport async_fifo; do
  if verilator --lint-only -Wall --top-module "$top" rtl/common/*.sv > "$out/lint_$top.log" 2>&1 \
     && yosys -q -p "read_slang rtl/common/*.sv --top $top" >> "$out/lint_$top.log" 2>&1; then
    echo "ok: lint $top"
    total_pass=$((total_pass + 1))
  else
    grep -E "^%|rror" "$out/lint_$top.log" | head -5
    echo "FAIL: lint $top"
    total_fail=$((total_fail + 1))
  fi
done

# FIFO with equal synchronizers, sensor to sdram clocks
run fifo_equal tb_async_fifo -GSEED=1
# Flags later than the pointers, the case of a pointer arriving before the reset
run fifo_flags_late tb_async_fifo -GSEED=2 -GW2R_FLUSH_DELAY=3 -GW2R_HOLD_DELAY=3 \
    -GR2W_FLUSH_DELAY=3 -GR2W_REQ_DELAY=3
# Pointers later than the flags
run fifo_ptrs_late tb_async_fifo -GSEED=3 -GW2R_PTR_DELAY=3 -GR2W_PTR_DELAY=3
# Mixed skew, det to eth clocks
run fifo_mixed tb_async_fifo -GSEED=4 -GWR_PERIOD=11.428 -GRD_PERIOD=8.0 \
    -GW2R_PTR_DELAY=1 -GW2R_FLUSH_DELAY=2 -GR2W_REQ_DELAY=2 -GR2W_PTR_DELAY=3
# Smallest depth, fast reader
run fifo_depth4 tb_async_fifo -GSEED=5 -GDEPTH=4 -GWR_PERIOD=20.0 -GRD_PERIOD=6.667 \
    -GW2R_HOLD_DELAY=2 -GR2W_FLUSH_DELAY=1
# Block RAM depth, slow reader
run fifo_depth512 tb_async_fifo -GSEED=6 -GDEPTH=512 -GWR_PERIOD=7.5 -GRD_PERIOD=20.0 \
    -GW2R_FLUSH_DELAY=1 -GR2W_PTR_DELAY=2
# Registered read ports, det to eth clocks
run fifo_read_slice tb_async_fifo -GSEED=8 -GWR_PERIOD=11.428 -GRD_PERIOD=8.0 -GREAD_SLICE=1 \
    -GW2R_PTR_DELAY=1 -GR2W_REQ_DELAY=2
run fifo_read_queue tb_async_fifo -GSEED=9 -GWR_PERIOD=11.428 -GRD_PERIOD=8.0 -GREAD_QUEUE=1 \
    -GW2R_PTR_DELAY=1 -GR2W_REQ_DELAY=2
# Block RAM output register on the eth side, with the trace, status and record shapes
run fifo_read_reg tb_async_fifo -GSEED=12 -GWR_PERIOD=6.667 -GRD_PERIOD=8.0 -GREAD_REG=1 -GWRITE_SLICE=1 \
    -GDEPTH=1024 -GW2R_PTR_DELAY=1 -GR2W_REQ_DELAY=2
run fifo_read_reg_small tb_async_fifo -GSEED=13 -GWR_PERIOD=7.5 -GRD_PERIOD=8.0 -GREAD_REG=1 -GDEPTH=64 \
    -GW2R_FLUSH_DELAY=2 -GR2W_PTR_DELAY=1
run fifo_read_reg_det tb_async_fifo -GSEED=14 -GWR_PERIOD=11.428 -GRD_PERIOD=8.0 -GREAD_REG=1 -GDEPTH=512 \
    -GW2R_HOLD_DELAY=2 -GR2W_FLUSH_DELAY=1
run_icarus fifo_read_reg_icarus tb_async_fifo -P tb_async_fifo.SEED=15 -P tb_async_fifo.READ_REG=1 \
    -P tb_async_fifo.DEPTH=64 -P tb_async_fifo.W2R_PTR_DELAY=2

# Write slice on the sensor side, as the pixel and trace crossings use it
run fifo_write_slice tb_async_fifo -GSEED=10 -GWR_PERIOD=6.667 -GRD_PERIOD=7.5 -GWRITE_SLICE=1 -GREAD_SLICE=1 \
    -GR2W_REQ_DELAY=1
run fifo_write_slice_queue tb_async_fifo -GSEED=11 -GWR_PERIOD=6.667 -GRD_PERIOD=8.0 -GWRITE_SLICE=1 -GREAD_QUEUE=1 \
    -GDEPTH=64 -GW2R_PTR_DELAY=2

# Register crossing into the sensor, det and ctrl clocks
run regport_sensor tb_cdc_regport -GLB_PERIOD=6.667
run regport_det tb_cdc_regport -GLB_PERIOD=11.428
run regport_ctrl tb_cdc_regport -GLB_PERIOD=20.0

run_icarus fifo_flags_late_icarus tb_async_fifo -P tb_async_fifo.SEED=7 \
    -P tb_async_fifo.W2R_FLUSH_DELAY=3 -P tb_async_fifo.W2R_HOLD_DELAY=3 \
    -P tb_async_fifo.R2W_FLUSH_DELAY=3 -P tb_async_fifo.R2W_REQ_DELAY=3
run_icarus regport_sensor_icarus tb_cdc_regport

echo "$total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
