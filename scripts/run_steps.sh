#!/usr/bin/env bash
# runs every step whether or not an earlier one failed, and fails if any did
label=$1
shift
passed=0
failed=0
for step in "$@"; do
  echo "$label: $step"
  if bash -c "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$label: failed: $step"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
