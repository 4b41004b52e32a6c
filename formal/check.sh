#!/usr/bin/env bash
# Run one configuration of a Murphi model
# usage: check.sh OUT MODEL NAME "SETTING=VALUE ..." [EXPECTED ERROR]
set -u
out=$1; model=$2; name=$3; settings=$4; expect=${5:-}
limit=${LIMIT:-300}
threads=${THREADS:-2}
mkdir -p "$out"

# Apply the settings to a copy, and fail on a name that is not in the model
cp "$model" "$out/$name.m"
for setting in $settings; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$out/$name.m"; then
    echo "$name: no constant $key in $model"
    exit 1
  fi
  sed -i "s/^  $key: [a-z0-9]*;/  $key: $value;/" "$out/$name.m"
done

# Generate, compile and run under the time limit
rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen" 2>&1 \
  || { cat "$out/$name.gen"; echo "$name: rumur failed"; exit 1; }
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
  || { echo "$name: compile failed"; exit 1; }
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -1)

# A time-out or a missing summary is a failure in both directions
if [ "$rc" -eq 124 ] || [ -z "$states" ]; then
  echo "$name: FAILED, no result within $limit s (exit $rc)"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: passed, $states in $seconds s"
    exit 0
  fi
  sed -n '/error trace for the error/{n;n;p}' "$out/$name.log"
  echo "$name: FAILED, see $out/$name.log"
  exit 1
fi
found=$(sed -n '/error trace for the error/{n;n;p}' "$out/$name.log" | sed 's/^[[:space:]]*//')
if grep -q "error trace for the error" "$out/$name.log" && echo "$found" | grep -q "$expect"; then
  echo "$name: found '$found' after $states"
  exit 0
fi
echo "$name: NOT FOUND '$expect', got '${found:-no error}'"
exit 1
