#!/usr/bin/env bash
# FIFO reset proof and its cover traces
set -u
cd "$(dirname "$0")"
out=../../build/ctrl/formal
mkdir -p "$out"
passed=0
failed=0

# Run one sby task and require a PASS, since an undecided proof is a failure
for task in prove gate slice cover; do
  echo "running sby task $task"
  if timeout 3600 sby -f -d "$out/fifo_$task" fifo.sby "$task" > "$out/fifo_$task.log" 2>&1 \
     && grep -q "DONE (PASS" "$out/fifo_$task.log"; then
    echo "ok: $task"
    passed=$((passed + 1))
  else
    grep -E "summary|DONE" "$out/fifo_$task.log" | tail -4
    echo "FAIL: $task"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
