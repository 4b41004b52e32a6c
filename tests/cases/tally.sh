# Pass and fail tally for the check cases, sourced by their run scripts

passed=0
failed=0

# Name the case folder of suite $1 and its empty work folder under build/
case_folder() {
    case_dir=tests/cases/$1
    work=build/$1_case
    rm -rf "$work"
    mkdir -p "$work"
}

# Write the planted inputs with the case's plant.py, or end the suite failed
case_plant() {
    python3 "$case_dir/plant.py" "$work" || { echo "0 passed, 1 failed"; exit 1; }
}

# Count one check by the status in $1, named by $2
check() {
    if [ "$1" = 0 ]; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        echo "FAIL: $2"
        failed=$((failed + 1))
    fi
}

# Print the closing line and fail when any check failed
tally() {
    echo "$passed passed, $failed failed"
    [ "$failed" = 0 ]
}
