#!/usr/bin/env bash
# Crossing report cases: scripts/crossing_report.py on small planted reports
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder crossings
case_plant

run_case() {
    local name=$1
    shift
    python3 scripts/crossing_report.py "$work/$name.report.json" "$@" > "$work/$name.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$name.out"
    return $status
}

echo "crossings: matching cases"
run_case real_ok --netlist "$work/real_ok.routed.json"
check $? "a real crossing inside the faster period passes"
run_case moved_ok --netlist "$work/moved_ok.routed.json" && grep -q "one det domain, multiplier clock moved" "$work/moved_ok.out"
check $? "a det path into a multiplier moved to CLK1 is timed by the det period"

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    run_case "$name" "$@"
    local status=$?
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$name.out"
    check $? "$name fails with '$pattern'"
}
echo "crossings: planted faults"
expect_failure real_long "FAIL" --netlist "$work/real_long.routed.json"
expect_failure moved_long "FAIL" --netlist "$work/moved_long.routed.json"
expect_failure moved_ok "6.67   FAIL"
expect_failure mixed "FAIL: a multiplier's registers select several or unknown clocks" --netlist "$work/mixed.routed.json"
expect_failure unknown_clock "FAIL: clock not recognized" --netlist "$work/unknown_clock.routed.json"
expect_failure empty "no critical path section"
expect_failure real_ok "cannot read the multipliers" --netlist "$work/missing.routed.json"

tally
