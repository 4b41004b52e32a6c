#!/usr/bin/env bash
# Region check cases
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder regions
case_plant

run_case() {
    local name=$1 image=$2
    python3 scripts/check_regions.py "$case_dir/units.json" "$work/$image.json" "$work/$name.json" \
        > "$work/$name.$image.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$name.$image.out"
    return $status
}

# Accept regions that hold their units exactly
echo "regions: matching cases"
run_case good image
check $? "every cell in its unit's region"
run_case released image && grep -q "note: alpha.count_q released from left" "$work/released.image.out"
check $? "a released flip-flop is counted as free and listed"

# Catch each planted fault with its message
expect_failure() {
    local name=$1 image=$2 pattern=$3
    run_case "$name" "$image"
    local status=$?
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$name.$image.out"
    check $? "$name with $image fails with '$pattern'"
}
echo "regions: planted faults"
expect_failure missing_cell image "FAIL: region left holds 4 unit cells and leaves 0 free, its units have 5 in the image"
expect_failure extra_cell image "FAIL: region right holds 11 unit cells and leaves 0 free, its units have 10 in the image"
expect_failure absent_unit image "FAIL: 'no instance gamma in the top module'"
expect_failure good image_foreign "FAIL: alpha TRELLIS_FF: 4 named in the image, 3 in the unit"

# Fail when the check cannot run
expect_failure no_free image "check_regions: cannot read the inputs"
expect_failure absent image "check_regions: cannot read the inputs"

tally
