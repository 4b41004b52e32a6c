#!/usr/bin/env bash
# Planted faults in the pixel split
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${SPLIT_FAULTS_BUILD:-$root/build/cornerturn/split-faults}
mkdir -p "$work"

caught=0
missed=0

# Each row: name, the test that must fail, and a perl edit of ct_split.sv
faults=(
  "no-empty|close|s/\.clear\(!open\)/.clear(1'b0)/"
  "ready-from-queues|ready|s/assign pix_ready = open && stage_ready;/assign pix_ready = open && (stage_ready || &queue_ready);/"
  "sequence-reset|reset|s/always_ff \@\(posedge clk\)\n(\s*)if \(send && out_tag == PIX_FRAME_START\)/always_ff \@(posedge clk or negedge rst_n)\n\1if (!rst_n) start_sequence <= '0;\n\1else if (send && out_tag == PIX_FRAME_START)/"
  "no-settle|reset|s/open <= settle == 2'd3 && &queue_open;/open <= &queue_open;/"
  "column-15|routing|s/word_in_column == 4'd15/word_in_column == 4'd14/"
  "one-ready|routing|s/assign send      = out_valid && open && &queue_ready;/assign send      = out_valid && open && (out_tag == PIX_SAMPLES ? queue_ready[device] : &queue_ready);/"
  "no-orphan-drop|orphan|s/assign orphan = out_tag == PIX_SAMPLES && !in_frame;/assign orphan = 1'b0;/"
  "count-both|orphan|s/\{out_word\[33:32\], marker\};/{out_word[33:32], marker | {dropped, 16'd0}};/"
  "count-kept|orphan|s/(in_frame <= out_tag == PIX_FRAME_START;\n\s*)dropped  <= '0;/\1dropped  <= dropped;/"
  "marker-payload|routing|s/start_sequence\} : 32'd0;/start_sequence} : out_word[31:0];/"
  "reopen-kept|close|s/(end else if \(!open\) begin\n\s*in_frame <= 1'b0;\n)\s*reopened <= 1'b1;\n/\1/"
)

for row in "${faults[@]}"; do
  name=${row%%|*}
  rest=${row#*|}
  test=${rest%%|*}
  edit=${rest#*|}
  rtl="$work/$name/rtl"
  mkdir -p "$rtl/pkg" "$rtl/common" "$rtl/cornerturn"
  cp "$root/rtl/pkg/pc_pkg.sv" "$rtl/pkg/"
  cp "$root/rtl/common/stream_slice.sv" "$rtl/common/"

  # Plant the fault and make sure the edit took
  perl -0pe "$edit" "$root/rtl/cornerturn/ct_split.sv" > "$rtl/cornerturn/ct_split.sv"
  if cmp -s "$root/rtl/cornerturn/ct_split.sv" "$rtl/cornerturn/ct_split.sv"; then
    echo "fault $name: edit did not apply"
    missed=$((missed + 1))
    continue
  fi

  echo "fault $name: running test $test"
  if SPLIT_RTL_DIR="$rtl" SPLIT_BUILD="$work/$name/build" TEST="$test" \
     bash "$root/tb/cornerturn/split/run.sh" > "$work/$name.log" 2>&1; then
    echo "fault $name: missed, test $test passed"
    missed=$((missed + 1))
  elif grep -qE '^split: (build failed|missing source)' "$work/$name.log"; then
    echo "fault $name: the faulty copy did not build"
    missed=$((missed + 1))
  else
    grep -m 2 "FAIL" "$work/$name.log"
    echo "fault $name: caught by test $test"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" = 0 ]
