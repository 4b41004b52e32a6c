#!/usr/bin/env bash
# Planted faults in the self-test and its testbench model
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SDRAMTEST_FAULTS_BUILD:-$root/build/sdramtest/faults}
mkdir -p "$work"
work=$(cd "$work" && pwd)

caught=0
missed=0

# Each row: name, file, the check that must fail, and a perl edit of the file
faults=(
  "refused-kept|rtl/sdram/sdram_test_regs.sv|start clears refused|s/(end else if \(busy == 2'b00\) begin\n\s*)refused <= 1'b0;/\1/"
  "size-swapped|rtl/sdram/sdram_test_regs.sv|SDT_SIZE|s/\{24'd0, COL_BITS, ROW_BITS\}/{24'd0, ROW_BITS, COL_BITS}/"
  "window-alias|rtl/sdram/sdram_test_regs.sv|unlisted offsets read 0|s/if \(offset\[11:6\] == '0\) begin/if (1'b1) begin/"
  "never-refused|rtl/sdram/sdram_test_regs.sv|refused start|s/if \(run_enable_sdram\) begin\n(\s*)refused <= 1'b1;/if (1'b0) begin\n\1refused <= 1'b1;/"
  "late-answer|rtl/sdram/sdram_test_regs.sv|bus answers two cycles after the request|s/lb_ack       <= request_held;/lb_ack       <= lb_req;/"
  "line-shifted|rtl/sdram/sdram_test.sv|A1 stuck at 1 B located|s/stage2_lines\[21:9\] \|/stage2_lines[22:10] |/"
  "march-up|rtl/sdram/sdram_test.sv|good A request order|s/\(element == 3'd3 \|\| element == 3'd4\) \? ~index : index/index/"
  "no-abort|rtl/sdram/sdram_test.sv|abort|s/if \(stop\) stopping <= 1'b1;/if (1'b0) stopping <= 1'b1;/"
  "slow-cycles|rtl/sdram/sdram_test.sv|good A elapsed cycles|s/if \(busy\) cycles <= cycles \+ 32'd1;/if (busy \&\& cycle_toggle) cycles <= cycles + 32'd1;\n      cycle_toggle <= !cycle_toggle;/;s/(localparam int ROW_BITS)/logic cycle_toggle = 1'b0;\n  \1/"
  "early-handover|rtl/sdram/sdram_port_mux.sv|good devices with slice traffic slice traffic|s/if \(test_request && !slice_open && !taken_last && words_owed == 0\)/if (test_request \&\& !slice_open)/"
  "faults-ignored|tb/models/sdram_model.sv|DQ5 stuck at 1 A found|s/dq_in   = wire_dq\(dq\);/dq_in   = dq;/;s/drive_data = wire_dq\(read_pipe_data\[0\]\);/drive_data = read_pipe_data[0];/"
)

only=${FAULTS:-}

for row in "${faults[@]}"; do
  IFS='|' read -r name file check edit <<< "$row"
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    continue
  fi
  tree="$work/$name/tree"
  rm -rf "$tree"
  mkdir -p "$tree/rtl" "$tree/tb"
  cp -r "$root/rtl/common" "$root/rtl/sdram" "$tree/rtl/"
  cp -r "$root/tb/models" "$root/tb/sdramtest" "$tree/tb/"

  # Plant the fault and make sure the edit took
  perl -0pe "$edit" "$root/$file" > "$tree/$file"
  if cmp -s "$root/$file" "$tree/$file"; then
    echo "fault $name: edit did not apply"
    missed=$((missed + 1))
    continue
  fi

  echo "fault $name: running the reduced array, '$check' must fail"
  SDRAMTEST_TREE="$tree" SDRAMTEST_BUILD="$work/$name/build" \
    bash "$root/tb/sdramtest/run.sh" > "$work/$name.log" 2>&1
  if grep -qE '^sdram_test: (build failed|missing source)' "$work/$name.log"; then
    echo "fault $name: the faulty copy did not build"
    missed=$((missed + 1))
  elif grep -qF "  FAIL $check" "$work/$name.log"; then
    grep -m 1 -F "  FAIL $check" "$work/$name.log"
    echo "fault $name: caught"
    caught=$((caught + 1))
  else
    echo "fault $name: missed, '$check' did not fail"
    missed=$((missed + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" = 0 ]
