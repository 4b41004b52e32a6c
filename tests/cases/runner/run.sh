#!/usr/bin/env bash
# Runner known-failure cases
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
runner=${RUNNER:-scripts/run_tests.py}
case_folder runner

# Run the runner on one planted suite named listed
run_case() {
    local mode=$1 known=$2 timeout=${3:-30}
    printf 'SUITES = [dict(name="listed", cmd="bash %s/suite.sh %s", groups=["case"], timeout=%s)]\n' \
        "$case_dir" "$mode" "$timeout" > "$work/$mode.py"
    python3 "$runner" case --jobs 1 --suites "$work/$mode.py" --known "$known" --logs "$work/$mode" \
        > "$work/$mode.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$mode.out"
    return $status
}

# Pass with only the named checks failing
echo "runner: named checks only"
run_case named_only "$case_dir/known_failures.txt" && grep -q "^known failure: listed: " "$work/named_only.out"
check $? "only the two named checks failing passes as a known failure"

# Fail on every other outcome of a listed suite
expect_failure() {
    local mode=$1 pattern=$2 timeout=${3:-30}
    run_case "$mode" "$case_dir/known_failures.txt" "$timeout"
    local status=$?
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$mode.out"
    check $? "$mode fails with '$pattern'"
}
echo "runner: planted outcomes of a listed suite"
expect_failure build "1 failed checks, 2 named"
expect_failure timeout "unexpected failure: listed, listed but not excused: time-out after 2 s" 2
expect_failure other_check "unexpected failure: listed, listed but not excused: 3 failed checks, 2 named"
expect_failure no_closing "unexpected failure: listed, listed but not excused: no closing line"
expect_failure crash "unexpected failure: listed, listed but not excused: crashed with exit "
expect_failure one_met "failed 0 times, listed 1"
expect_failure all_met "listed check passed: listed: every named check passed, remove its entry"

# Fail an unlisted suite and an entry that cannot be read
echo "runner: known-failures file"
printf '# Known failures\n' > "$work/empty.txt"
run_case named_only "$work/empty.txt"
[ $? != 0 ] && grep -q "^unexpected failure: listed$" "$work/named_only.out"
check $? "a failing suite with no entry fails"
printf 'suite: listed\ncheck: 2\nreason: no pattern\n' > "$work/no_pattern.txt"
run_case named_only "$work/no_pattern.txt"
[ $? != 0 ] && grep -q "no_pattern.txt:2: a check needs a count of at least 1 and a pattern" "$work/named_only.out"
check $? "a check without a pattern fails"
printf 'suite: listed\nreason: no check\n' > "$work/no_check.txt"
run_case named_only "$work/no_check.txt"
[ $? != 0 ] && grep -q "no_check.txt:1: suite listed needs at least one check and a reason" "$work/named_only.out"
check $? "an entry without a check fails"
printf 'listed The reason without a key\n' > "$work/no_key.txt"
run_case named_only "$work/no_key.txt"
[ $? != 0 ] && grep -q "no_key.txt:1: cannot parse" "$work/named_only.out"
check $? "a line without a key fails"
run_case named_only "$work/absent.txt"
[ $? != 0 ] && grep -q "absent.txt: no known-failures file" "$work/named_only.out"
check $? "a missing known-failures file fails"

tally
