#!/usr/bin/env bash
set -u
views=$1
design=$DESIGN
list=$views/${design}_views.txt

if [ ! -s "$list" ]; then
  echo "FAIL list             $list is missing or empty"
  exit 1
fi

expected="$design.gds $design.lef $design.v $design.spef"
for name in ${design}_1200 $design; do
  expected="$expected ${name}_func.sdc ${name}_shift.sdc"
done
for mode in func shift; do
  for corner in SS FF; do
    expected="$expected ${design}_${mode}_$corner.lib"
  done
done

failed=0
for name in $expected; do
  if ! grep -q "^$name " "$list"; then
    echo "FAIL list             $name is not in the list"
    failed=$((failed + 1))
  elif [ ! -s "$views/$name" ]; then
    echo "FAIL list             $name is listed but missing or empty"
    failed=$((failed + 1))
  else
    printf 'PASS list             %s, %s bytes\n' "$name" "$(stat -c %s "$views/$name")"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL ${design}_views.txt, $failed of $(echo $expected | wc -w) views missing"
  exit 1
fi
echo "PASS ${design}_views.txt, $(echo $expected | wc -w) views"
