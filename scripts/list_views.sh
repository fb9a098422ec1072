#!/usr/bin/env bash
set -euo pipefail
views=$1
stage=$2
design=$DESIGN

# operating point of a timing model, from its own header
conditions() {
  local voltage temperature
  voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);.*/\1/p' "$1" | head -n 1)
  temperature=$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);.*/\1/p' "$1" | head -n 1)
  if [ -z "$voltage" ] || [ -z "$temperature" ]; then
    echo "list_views: no operating point in $1" >&2
    exit 1
  fi
  printf '%s V, %s C' "$voltage" "$temperature"
}

echo "$design hand-off views, stage $stage, commit $(git rev-parse --short HEAD)"
echo
printf '%-20s %s\n' "$design.gds" "layout, top cell fsa_top"
printf '%-20s %s\n' "$design.lef" "abstract, signal pins on M4 and M5 at the die edge, supply pins on M9"
printf '%-20s %s\n' "$design.v" "netlist"
printf '%-20s %s\n' "$design.spef" "parasitics, one extraction for SS and FF"
for grade in 1200:fsa_1200 1125:fsa; do
  for mode in func shift; do
    printf '%-20s %s\n' "${grade#*:}_$mode.sdc" "constraints of mode $mode at the ${grade%%:*} MHz grade, written by the tool"
  done
done
for mode in func shift; do
  for corner in SS FF; do
    model=${design}_${mode}_$corner.lib
    printf '%-20s %s\n' "$model" "timing model, mode $mode, $corner at $(conditions "$views/$model")"
  done
done
