#!/usr/bin/env bash
# Document check cases
set -u
cd "$(dirname "$0")/../../.."
source tests/cases/tally.sh
case_folder docs

# Check the documents
echo "docs: doc/*.rst"
python3 scripts/check_docs.py > "$work/doc.out" 2>&1
status=$?
sed 's/^/    /' "$work/doc.out"
[ "$status" = 0 ] && grep -qE "^[1-9][0-9]* passed, 0 failed$" "$work/doc.out"
check $? "every document parses without a warning"

# Accept the Sphinx markup the documents use
python3 scripts/check_docs.py "$case_dir/good.rst" > "$work/good.out" 2>&1
check $? "list-table, code-block and :doc: pass"

# Catch each planted fault with its file and line
expect_failure() {
    local name=$1 pattern=$2
    python3 scripts/check_docs.py "$case_dir/$name.rst" > "$work/$name.out" 2>&1
    local status=$?
    sed 's/^/    /' "$work/$name.out"
    [ "$status" != 0 ] && grep -qF -- "$pattern" "$work/$name.out"
    check $? "$name fails with '$pattern'"
}
echo "docs: planted faults"
expect_failure bad_table "$case_dir/bad_table.rst:11: ERROR: Malformed table."
expect_failure short_underline "$case_dir/short_underline.rst:2: WARNING: Title underline too short."
expect_failure missing_doc "$case_dir/missing_doc.rst:4: ERROR: Document \"registers\" of the :doc: role not found."

# Fail when the check cannot run
python3 scripts/check_docs.py "$case_dir/absent.rst" > "$work/absent.out" 2>&1
[ $? != 0 ] && grep -q "absent.rst: parser stopped" "$work/absent.out"
check $? "a missing document fails"
python3 -S -E scripts/check_docs.py > "$work/no_docutils.out" 2>&1
[ $? != 0 ] && grep -q "docutils not available" "$work/no_docutils.out"
check $? "a missing docutils fails"

tally
