#!/usr/bin/env bash
# Runs a check on a bad input. Passes only if the check fails with the expected message.
set -u
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
if [ "$status" -eq 0 ]; then
  echo "negative case not caught: $* passed"
  exit 1
fi
if ! grep -q -E -- "$pattern" <<<"$output"; then
  echo "negative case failed without '$pattern': $*"
  tail -5 <<<"$output"
  exit 1
fi
echo "caught: $(grep -m1 -E -- "$pattern" <<<"$output")"
