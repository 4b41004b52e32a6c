#!/usr/bin/env bash
# Copy check cases: scripts/check_copies.py on small planted netlists
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder copies
case_plant

run_case() {
    python3 scripts/check_copies.py --rules "$case_dir/rules.py" "$work/$1.json" > "$work/$1.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$1.out"
    return $status
}

echo "copies: matching case"
run_case good && grep -q "^2 passed, 0 failed$" "$work/good.out"
check $? "two named copies and three copies of a release signal pass"

expect_failure() {
    local name=$1 pattern=$2
    run_case "$name"
    local status=$?
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$name.out"
    check $? "$name fails with '$pattern'"
}
echo "copies: planted faults"
expect_failure merged "FAIL: tree.rst[1] shares its flip-flop tree.g_copy[0].copy_TRELLIS_FF_Q with tree.rst"
expect_failure lut "FAIL: tree.rst[1] is not driven by a flip-flop"
expect_failure fewer "FAIL: tree.release_n feeds 2 flip-flops, 3 copies wanted"
expect_failure gated "FAIL: tree.release_n feeds 2 flip-flops, 3 copies wanted"
expect_failure renamed "FAIL: tree.release_n is missing"

# an unreadable rules file fails
printf 'GROUPS = [\n' > "$work/broken_rules.py"
python3 scripts/check_copies.py --rules "$work/broken_rules.py" "$work/good.json" > "$work/broken.out" 2>&1
status=$?
sed 's/^/    /' "$work/broken.out"
[ "$status" != 0 ] && grep -q "^0 passed, 1 failed$" "$work/broken.out"
check $? "an unreadable rules file fails"

tally
