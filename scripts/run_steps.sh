#!/usr/bin/env bash
# runs every step whether or not an earlier one failed, and fails if any did
# with --parallel the steps run side by side, each into a log that is printed when all have ended
parallel=0
if [ "$1" = "--parallel" ]; then
  parallel=1
  shift
fi
label=$1
shift
passed=0
failed=0

if [ "$parallel" -eq 1 ]; then
  logs=$(mktemp -d)
  pids=()
  index=0
  for step in "$@"; do
    bash -c "$step" > "$logs/$index.log" 2>&1 &
    pids+=($!)
    index=$((index + 1))
  done
  index=0
  for step in "$@"; do
    echo "$label: $step"
    if wait "${pids[$index]}"; then
      cat "$logs/$index.log"
      passed=$((passed + 1))
    else
      cat "$logs/$index.log"
      failed=$((failed + 1))
      echo "$label: failed: $step"
    fi
    index=$((index + 1))
  done
  rm -rf "$logs"
else
  for step in "$@"; do
    echo "$label: $step"
    if bash -c "$step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "$label: failed: $step"
    fi
  done
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
