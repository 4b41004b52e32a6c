#!/usr/bin/env bash
# Hold check case
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder hold

# Synthesize and route the case
echo "hold case: synthesis"
yosys -q -p "read_slang $case_dir/hold_case.sv --top hold_case; synth_ecp5 -top hold_case -json $work/hold_case.json" \
    > "$work/yosys.out" 2>&1
check $? "synthesis"
echo "hold case: place and route"
HOLD_CLOCK_PINS=$work/clock_pins.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$work/hold_case.json" --lpf "$case_dir/hold_case.lpf" --pre-place "$case_dir/place.py" \
    --post-route scripts/hold_report.py --report "$work/report.json" --detailed-timing-report \
    --log "$work/nextpnr.log" > "$work/nextpnr.out" 2>&1
status=$?
[ "$status" != 0 ]
check $? "nextpnr exits with an error ($status)"

# Read nextpnr's own violation
grep -q "^ERROR: Hold/min time violation for path 'posedge clk_gated' -> 'posedge clk\$TRELLIS_IO_IN'" "$work/nextpnr.log"
check $? "nextpnr prints the hold violation"
expected=$(grep -E "^Info: +hold " "$work/nextpnr.log" | tail -1 | awk '{print $4}')
[ -n "$expected" ]
check $? "nextpnr prints the slack of the path (${expected:-none} ns)"

# Compare the slack report
python3 scripts/hold_report.py "$work/report.json" "$work/clock_pins.json" --log "$work/nextpnr.log" \
    > "$work/hold_report.out" 2>&1
status=$?
cat "$work/hold_report.out"
[ "$status" != 0 ]
check $? "hold_report fails the design"
reported=$(grep -oE "worst hold slack +-?[0-9.]+" "$work/hold_report.out" | awk '{print $4}')
python3 -c "import sys; sys.exit(abs(float('${reported:-nan}') - float('${expected:-nan}')) > 0.005)" 2>/dev/null
check $? "hold_report gives nextpnr's slack (${reported:-none} against ${expected:-none} ns)"

# Refuse incomplete inputs
python3 scripts/hold_report.py "$work/report.json" "$work/missing.json" > "$work/missing.out" 2>&1
[ $? != 0 ] && grep -q "no clock pin file" "$work/missing.out"
check $? "hold_report fails without the clock pin file"
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d.pop('detailed_net_timings'); json.dump(d, open(sys.argv[2], 'w'))" \
    "$work/report.json" "$work/short.json"
python3 scripts/hold_report.py "$work/short.json" "$work/clock_pins.json" > "$work/short.out" 2>&1
[ $? != 0 ] && grep -q "no detailed_net_timings" "$work/short.out"
check $? "hold_report fails on a report without arrival times"
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); [c.update(type='UNKNOWN') for c in d['cells'].values()]; json.dump(d, open(sys.argv[2], 'w'))" \
    "$work/clock_pins.json" "$work/unknown.json"
python3 scripts/hold_report.py "$work/report.json" "$work/unknown.json" > "$work/unknown.out" 2>&1
[ $? != 0 ] && grep -q "no hold rule" "$work/unknown.out"
check $? "hold_report fails on an endpoint it has no hold rule for"

tally
