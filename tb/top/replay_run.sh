#!/bin/sh
# Stored run in place of the bench
#
# Give it to run.py as --binary with STORED_RUN set to a saved case directory
# (received.txt and sim.log). EDIT, when set, is one sed expression applied to
# the copy of received.txt, which is how a planted fault reaches the runner.
set -eu

for argument in "$@"; do
  case $argument in
    +out=*) out=${argument#+out=} ;;
  esac
done

# copy the run log, changed if asked
cp "$STORED_RUN/received.txt" "$out/received.txt"
if [ -n "${EDIT:-}" ]; then
  sed -i "$EDIT" "$out/received.txt"
fi

# print the bench output for the runner
cat "$STORED_RUN/sim.log"
