#!/usr/bin/env bash
# Detector lane testbench
set -u
cd "$(dirname "$0")/../.."

# Chains of eight are the released build. PC_CHAIN_LEN=7 builds and runs
# the seven-state lane with its own cases in a folder of its own.
. flow/chain_len.sh
chain=$PC_CHAIN_LEN
build=build/lane_tb
[ "$chain" = 8 ] || build=build/lane_tb_chain$chain
rtl=${LANE_RTL:-rtl}
dut=${LANE_DUT:-rtl}
passed=0
failed=0
mkdir -p "$build"

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

# check the tools
for tool in verilator python3; do
  command -v "$tool" >/dev/null || { fail "$tool not found"; finish; }
done

# check the chain length
case "$chain" in
  7|8) ;;
  *) fail "PC_CHAIN_LEN must be 7 or 8, not $chain"; finish ;;
esac

# pick the lane under test
case "$dut" in
  rtl)
    if [ ! -f "$rtl/detector/det_lane.sv" ]; then
      fail "$rtl/detector/det_lane.sv does not exist"
      finish
    fi
    sources=("$rtl/pkg/pc_pkg.sv" $(ls "$rtl"/common/*.sv 2>/dev/null) "$rtl"/detector/*.sv) ;;
  replay)
    sources=("$rtl/pkg/pc_pkg.sv" tb/lane/det_lane_replay.sv) ;;
  *)
    fail "LANE_DUT must be rtl or replay, not $dut"
    finish ;;
esac
echo "lane under test: $dut, chains of $chain (${sources[*]})"

# build the bench
bench=$build/obj_$dut/lane_tb
echo "building $bench"
if ! verilator --cc --exe --build -j 4 -Wno-fatal --top-module lane_tb_top -DPC_CHAIN_LEN="$chain" \
       -Mdir "$build/obj_$dut" -o lane_tb -CFLAGS "-O1 -std=c++17" \
       "${sources[@]}" tb/lane/lane_tb_top.sv tb/lane/lane_tb.cpp > "$build/build_$dut.log" 2>&1; then
  grep -E "^%Error" "$build/build_$dut.log" | head -20
  fail "bench build, see $build/build_$dut.log"
  finish
fi

# make one vector set and check that it has what the case is for
vectors() {
  local name=$1 features=$2
  shift 2
  echo "vectors $name: $*"
  rm -rf "${build:?}/$name"
  if ! "$@" --out "$build/$name" > "$build/$name.gen.log" 2>&1; then
    tail -5 "$build/$name.gen.log"
    fail "vectors $name"
    return 1
  fi
  if [ -n "$features" ] && ! python3 tb/lane/features.py "$build/$name" $features; then
    fail "vectors $name lack the case features"
    return 1
  fi
  if ! python3 tb/lane/status.py "$build/$name" --out "$build/$name/status.txt"; then
    fail "vectors $name: expected status counts"
    return 1
  fi
}

# run the bench on one case, expecting pass or fail
bench() {
  local name=$1 expect=$2 folder=$3
  shift 3
  local compared=$folder replay=()
  for arg in "$@"; do
    case "$arg" in --fresh=*) compared=${arg#--fresh=} ;; esac
  done
  compared=${replay_source:-$compared}
  if [ "$dut" = replay ]; then
    replay=(+replay_records="$compared/records.hex" +replay_context="$compared/context.hex"
            +replay_record_count="$(wc -l < "$compared/records.hex")"
            +replay_context_count="$(wc -l < "$compared/context.hex")"
            +replay_clamps="$(awk '$1 == "clamps" {print $2}' "$compared/status.txt")")
  fi
  echo "case $name: --dir=$folder $*"
  timeout 1800 "$bench" --dir="$folder" "$@" "${replay[@]}" > "$build/$name.log" 2>&1
  local status=$?
  grep -vE "^ok " "$build/$name.log" | sed 's/^/  /' | head -40
  if [ "$expect" = pass ] && [ "$status" -eq 0 ]; then
    pass "$name"
  elif [ "$expect" = fail ] && [ "$status" -eq 1 ] && grep -qE "^FAIL .*(${fail_pattern:-})" "$build/$name.log"; then
    pass "$name (bench caught the planted fault)"
  else
    fail "$name (exit $status, expected $expect)"
  fi
}

lanevec="python3 -m model.lanevec"
noise="--gap=0.15 --rec-stall=0.3 --ctx-stall=0.3"

# signal-to-noise levels, each with pulses open across block boundaries
vectors snr_low boundary $lanevec --snr low --wells 64 --blocks 4 --seed 11 &&
  bench snr_low pass "$build/snr_low" --seed=1 $noise
vectors snr_mid boundary $lanevec --snr mid --wells 64 --blocks 4 --seed 12 &&
  bench snr_mid pass "$build/snr_mid" --seed=2 $noise
vectors snr_high boundary $lanevec --snr high --wells 64 --blocks 4 --seed 13 &&
  bench snr_high pass "$build/snr_high" --seed=3 $noise

# pulses held across two and three boundaries
vectors continuation "continuation boundary" python3 tb/lane/long_pulse.py --snr mid --wells 32 --blocks 4 --seed 14 &&
  bench continuation pass "$build/continuation" --seed=4 $noise

# invalid frames mid-block, across a boundary, at the last committed frame and in the lookahead
vectors invalid truncated $lanevec --snr mid --wells 64 --blocks 4 --seed 6 \
    --invalid 30,94,95,96,97,98,99,191,250 &&
  bench invalid pass "$build/invalid" --seed=5 $noise

# context not valid in block 0
vectors ctx_invalid ctx_invalid $lanevec --snr mid --wells 64 --blocks 3 --seed 15 --ctx-invalid &&
  bench ctx_invalid pass "$build/ctx_invalid" --seed=6 $noise

# groups restarted after an overrun
vectors restart "restart overrun" $lanevec --snr mid --wells 64 --blocks 4 --seed 5 --restart 1:2,3:1,2:3 &&
  bench restart pass "$build/restart" --seed=7 $noise

# sensor fault flags on two blocks
vectors fault fault $lanevec --snr mid --wells 64 --blocks 4 --seed 7 --fault 1,2 &&
  bench fault pass "$build/fault" --seed=8 $noise

# parameter bank switch at a block boundary
vectors bank_switch "bank0 bank1" $lanevec --snr mid --wells 64 --blocks 4 --seed 16 --bank1-from-block 2 &&
  bench bank_switch pass "$build/bank_switch" --seed=9 $noise

# every flag at once, with a long invalid run and a bank switch
vectors combined "truncated overrun fault bank1 restart" $lanevec --snr low --wells 96 --blocks 5 --seed 31 \
    --invalid 0,1,2,95,96,127,128,200,201,202,203,204,205,206,207,208,209,210,287 \
    --restart 0:1,5:4 --fault 2 --bank1-from-block 3 &&
  bench combined pass "$build/combined" --seed=14 $noise

# block 1 with no valid frame, lookahead included
vectors dead_block truncated $lanevec --snr mid --wells 32 --blocks 3 --seed 33 \
    --invalid "$(seq -s, 96 223)" &&
  bench dead_block pass "$build/dead_block" --seed=15 $noise

# outputs taken in one cycle of twenty
bench backpressure pass "$build/snr_mid" --seed=16 --gap=0.15 --rec-stall=0.95 --ctx-stall=0.95

# both outputs held off for 30,000 cycles
bench long_stall pass "$build/snr_mid" --seed=10 $noise --long-stall=30000

# start metrics at the top of their range, so the normalization clamps
vectors clamp "" python3 tb/lane/clamp_vectors.py --snr mid --wells 32 --blocks 3 --seed 19 &&
  if awk '$1 == "clamps" && $2 > 0 {found = 1} END {exit !found}' "$build/clamp/status.txt"; then
    bench clamp pass "$build/clamp" --seed=18 $noise
  else
    fail "vectors clamp: the model clamps no metric"
  fi

# steady state rate with no gaps and no backpressure
vectors rate "" $lanevec --snr mid --wells 128 --blocks 2 --seed 17 &&
  bench rate pass "$build/rate" --seed=11 --throughput

# reset in mid-group, then a fresh stream from the first cycle after release
vectors fresh "" $lanevec --snr low --wells 32 --blocks 3 --seed 18 &&
  bench reset pass "$build/snr_high" --seed=12 $noise --reset-after=3000 --fresh="$build/fresh"

# reset with all input taken and the outputs still draining
bench reset_drain pass "$build/snr_high" --seed=17 --rec-stall=0.9 --ctx-stall=0.9 \
    --reset-after="$(wc -l < "$build/snr_high/lane_in.hex")" --fresh="$build/fresh"

# input queue closed as an sdram reset closes it: in the samples of the first
# group while the compare-select decodes it, in a group's contexts, between
# groups, after a group's first header word and before its last sample word
if [ -d "$build/snr_mid" ] && python3 tb/lane/cut_vectors.py "$build/snr_mid" \
     --cuts 0:672,5:40,8:0,10:1,13:1095 --out "$build/lane_cut" > "$build/lane_cut.gen.log" 2>&1; then
  bench lane_cut pass "$build/lane_cut" --seed=26 $noise --cut-at="$(cat "$build/lane_cut/cut_at.txt")"
else
  tail -5 "$build/lane_cut.gen.log"
  fail "vectors lane_cut"
fi

# Both cases below are for the eighth chain state, so the seven-state build
# keeps only the cases above.
if [ "$chain" = 8 ]; then
  # dwells of exactly eight frames and longer for every dye, some across a boundary
  eighth_long=0:30:37:0,1:60:68:0,2:88:95:0,3:90:103:0,4:140:159:0,5:190:197:0
  eighth_long+=,8:30:37:1,9:60:68:1,10:88:95:1,11:90:103:1,12:140:159:1,13:190:197:1
  eighth_long+=,16:30:37:2,17:60:68:2,18:88:95:2,19:90:103:2,20:140:159:2,21:190:197:2
  eighth_long+=,24:30:37:3,25:60:68:3,26:88:95:3,27:90:103:3,28:140:159:3,29:190:197:3
  vectors eighth_state "last_state chain_width longer boundary" $lanevec --snr mid --wells 32 --blocks 3 \
      --seed 41 --long "$eighth_long" &&
    bench eighth_state pass "$build/eighth_state" --seed=19 $noise

  # bank switch between banks that differ most in the eighth state's transitions
  vectors bank_eighth "bank0 bank1 last_state" $lanevec --snr low --wells 64 --blocks 4 --seed 42 \
      --bank1-from-block 2 &&
    bench bank_eighth pass "$build/bank_eighth" --seed=20 $noise
fi

# Contexts hold states 36 and 63 at eight. A five-bit field has no state
# beyond the graph, so at seven they hold 28 and 31, which must still count.
if [ "$chain" = 8 ]; then state_features="state_beyond truncated"; else state_features=""; fi
vectors context_state "$state_features" python3 tb/lane/context_vectors.py --case state --seed 43 \
    --chain-len "$chain" &&
  bench context_state pass "$build/context_state" --seed=22 $noise

# open pulses from 4,094 to 5,000 frames back, closed by a restart or cut as segments
vectors wide_width "wide wide_segment overrun" python3 tb/lane/context_vectors.py --case wide --seed 44 \
    --chain-len "$chain" &&
  bench wide_width pass "$build/wide_width" --seed=23 $noise

# carried starts from the block's first frame to 2^32 - 1, closed before frame 0
# by a restart and by a baseline frame, and inside the block or the next by a dye
vectors after_close "start_after_close" python3 tb/lane/context_vectors.py --case after --wells 48 --blocks 3 \
    --seed 46 --chain-len "$chain" &&
  bench after_close pass "$build/after_close" --seed=25 $noise

# vectors of the other chain length, which the bench must refuse at once
other=$((15 - chain))
vectors chain_mismatch "" $lanevec --snr mid --wells 16 --blocks 1 --seed 45 --chain-len "$other" &&
  fail_pattern="chain length" bench chain_mismatch fail "$build/chain_mismatch" --seed=24

# Plant faults in copies of the expected outputs. Each must fail the check
# that its pattern names, because a bench that fails for another reason has
# not caught the fault.
plant() {
  local name=$1 pattern=$2 script=$3
  rm -rf "${build:?}/$name"
  cp -r "$build/snr_mid" "$build/$name"
  python3 -c "$script" "$build/$name"
  replay_source=$build/snr_mid fail_pattern=$pattern bench "$name" fail "$build/$name" --seed=13 $noise
}
if [ -d "$build/snr_mid" ]; then
  plant plant_record_bit "every record matches" "
import sys; p = sys.argv[1] + '/records.hex'; lines = open(p).read().split()
lines[len(lines) // 2] = '%032x' % (int(lines[len(lines) // 2], 16) ^ (1 << 40))
open(p, 'w').write('\n'.join(lines) + '\n')"
  plant plant_record_lost "every record matches" "
import sys; p = sys.argv[1] + '/records.hex'; lines = open(p).read().split()
open(p, 'w').write('\n'.join(lines[:7] + lines[8:]) + '\n')"
  plant plant_context_bit "every context word matches" "
import sys; p = sys.argv[1] + '/context.hex'; lines = open(p).read().split()
lines[300] = '%08x' % (int(lines[300], 16) ^ (1 << 17))
open(p, 'w').write('\n'.join(lines) + '\n')"
  plant plant_status_count "status window matches" "
import sys; p = sys.argv[1] + '/status.txt'; lines = open(p).read().split('\n')
lines = ['fault 1' if line.startswith('fault ') else line for line in lines]
open(p, 'w').write('\n'.join(lines))"
else
  fail "planted faults need the snr_mid vectors"
fi

# Send a record of width 4,095 after the records of a later block. The lane
# cannot be made to do that, so this plant runs only on the replay stand-in,
# which sends the records in the order of the file.
if [ "$dut" = replay ]; then
  if [ -d "$build/wide_width" ]; then
    rm -rf "${build:?}/plant_wide_order"
    cp -r "$build/wide_width" "$build/plant_wide_order"
    if python3 -c "
import json, sys
folder = sys.argv[1]
first = json.load(open(folder + '/meta.json'))['first_block']
lines = open(folder + '/records.hex').read().split()
fields = [(word >> 72 & 0x3FFFF, word >> 96, word >> 48 & 0xFFF, word >> 70 & 1) for word in map(lambda l: int(l, 16), lines)]
def block(well, start, width, segment):
    return max(first, start // 96 + 1) if width == 4095 else (start + width) // 96 - segment
# move a wide record past a record of a later block, ahead of its own well's next record
for i, record in enumerate(fields):
    if record[2] != 4095:
        continue
    for j in range(i + 1, len(fields)):
        if fields[j][0] == record[0]:
            break
        if block(*fields[j]) > block(*record):
            lines.insert(j, lines.pop(i))
            open(folder + '/records.hex', 'w').write('\\n'.join(lines) + '\\n')
            sys.exit(0)
sys.exit(1)" "$build/plant_wide_order"; then
      fail_pattern="records leave block by block" bench plant_wide_order fail "$build/plant_wide_order" \
        --seed=26 $noise
    else
      fail "plant_wide_order: no record of width 4,095 can be moved"
    fi
  else
    fail "plant_wide_order needs wide_width"
  fi
fi

# Plant the outputs of a faulty lane model for the input of each eighth-state
# case. The bench must fail on them, or the case cannot catch that fault.
mutant() {
  local case=$1 name=$2
  echo "vectors ${case}_$name: python3 tb/lane/mutant_vectors.py $build/$case --mutant $name"
  if ! python3 tb/lane/mutant_vectors.py "$build/$case" --mutant "$name" --out "$build/${case}_$name" \
         > "$build/${case}_$name.gen.log" 2>&1; then
    tail -3 "$build/${case}_$name.gen.log"
    fail "vectors ${case}_$name"
    return 1
  fi
  tail -1 "$build/${case}_$name.gen.log"
  replay_source=$build/$case fail_pattern="every (record|context word) matches" \
    bench "plant_${case}_$name" fail "$build/${case}_$name" --seed=21 $noise
}
if [ "$chain" = 8 ]; then
  for name in walk_into_last last_walk_edge; do
    if [ -d "$build/eighth_state" ]; then mutant eighth_state "$name"; else fail "plant $name needs eighth_state"; fi
  done
  for name in bank_last last_entry_cost; do
    if [ -d "$build/bank_eighth" ]; then mutant bank_eighth "$name"; else fail "plant $name needs bank_eighth"; fi
  done
  if [ -d "$build/context_state" ]; then mutant context_state state_wrap; else fail "plant state_wrap needs context_state"; fi
fi
if [ -d "$build/wide_width" ]; then mutant wide_width width_low_bits; else fail "plant width_low_bits needs wide_width"; fi

finish
