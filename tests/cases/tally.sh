# Pass and fail tally for the check cases, sourced by their run scripts

passed=0
failed=0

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
