#!/usr/bin/env bash
# Window decode check cases
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder windows

# Check the image
echo "windows: every unit of the image"
python3 scripts/check_windows.py --work "$work/image" > "$work/image.out" 2>&1
status=$?
sed 's/^/    /' "$work/image.out"
[ "$status" = 0 ] && grep -qE "^[1-9][0-9]* passed, 0 failed$" "$work/image.out"
check $? "every unit decodes inside its window"

# Run the check on the case units, with one planted fault or none
run_case() {
    local name=$1; shift
    python3 scripts/check_windows.py --files "$case_dir/pkg.sv" "$case_dir/units.sv" --top case_top \
        --package "$case_dir/pkg.sv" --work "$work/$name" "$@" > "$work/$name.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$name.out"
    return $status
}

echo "windows: case units"
run_case clean && grep -q "^2 passed, 0 failed$" "$work/clean.out"
check $? "full compares and a registered decode inside the window pass"

# Catch each planted fault with its line
expect_failure() {
    local name=$1 pattern=$2
    run_case "$name" --define "$name"
    local status=$?
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$name.out"
    check $? "$name fails with '$pattern'"
}
echo "windows: planted faults"
expect_failure PLANT_CASEZ "units.sv:72 "
expect_failure PLANT_SELECT "offset bit 14 selects data, window 1 has 13 offset bits"
expect_failure PLANT_ORDER "units.sv:78 "
expect_failure PLANT_ENABLE "offset bit 12 selects data, window 0 has 12 offset bits"

# Fail when the check cannot run
run_case no_package --package "$case_dir/absent.sv"
[ $? != 0 ] && grep -q "window table not read" "$work/no_package.out"
check $? "a missing window table fails"
run_case no_owner --owner absent_core
[ $? != 0 ] && grep -q "expected one absent_core cell, found 0" "$work/no_owner.out"
check $? "a design without the bus owner fails"
run_case no_top --top absent_top
[ $? != 0 ] && grep -q "design not analysed: yosys failed" "$work/no_top.out"
check $? "an elaboration error fails"

tally
