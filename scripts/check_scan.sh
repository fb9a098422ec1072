#!/usr/bin/env bash
set -euo pipefail

database=${1:-${ODB:-${BUILD_DIR:-build/fsa}/6_final.odb}}
listing=${2:-${CHAINS:-$(dirname "$database")/reports/scan_chains.txt}}
work_dir=${SCAN_DIR:-build/scan}
chain_count=16
time_limit=1200

for tool in openroad yosys iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check_scan: $tool is not installed"
    exit 1
  fi
done
for file in "$database" "$listing"; do
  if [ ! -s "$file" ]; then
    echo "check_scan: $file is missing"
    exit 1
  fi
done

mkdir -p "$work_dir"
rm -f "$work_dir"/{listing.log,fsa_top.v,cells.txt,cells.v,clock_gates.v,fsa_scan_tb.vvp,netlist.log,models.log,compile.log,sim.log}

# chain lengths from the listing, each checked against the flops listed under it
lengths=$(awk '
  $1 == "chain" {
    chain = $2
    for (field = 3; field < NF; field++) {
      if ($field == "length") {
        length_of[chain] = $(field + 1)
      }
    }
    chains++
    next
  }
  NF == 1 && chain != "" {
    listed[chain]++
    next
  }
  {
    printf "unreadable line %d: %s\n", NR, $0 > "/dev/stderr"
    failed = 1
  }
  END {
    for (chain in length_of) {
      if (listed[chain] != length_of[chain]) {
        printf "chain %s gives length %s and lists %d flops\n", chain, length_of[chain], listed[chain] > "/dev/stderr"
        failed = 1
      }
      printf "+length%s=%s ", chain, length_of[chain]
    }
    if (chains != '"$chain_count"') {
      printf "%d chains listed, %d expected\n", chains, '"$chain_count"' > "/dev/stderr"
      failed = 1
    }
    exit failed
  }' "$listing" 2>"$work_dir/listing.log") || {
  cat "$work_dir/listing.log"
  echo "check_scan: the chain listing $listing is inconsistent"
  exit 1
}

export SCAN_DB=$database
export SCAN_WORK=$work_dir

# netlist and cell models
if ! openroad -no_init -no_splash -exit -threads 4 -log "$work_dir/netlist.log" \
    scripts/check_scan_netlist.tcl >/dev/null 2>&1; then
  tail -n 5 "$work_dir/netlist.log"
  echo "check_scan: the netlist could not be written from $database"
  exit 1
fi
if ! FLOW_DIR=${FLOW_DIR:-flow} DESIGN=${DESIGN:-fsa} BUILD_DIR=$work_dir THREADS=4 TMPDIR=/tmp \
    yosys -q -l "$work_dir/models.log" -c scripts/check_scan_models.tcl >/dev/null 2>&1; then
  grep -i error "$work_dir/models.log" | head -n 5 || true
  echo "check_scan: the cell models could not be built"
  exit 1
fi

# compile
if ! iverilog -g2012 -s fsa_scan_tb -o "$work_dir/fsa_scan_tb.vvp" \
    tb/fsa_scan_tb.sv \
    "$work_dir/fsa_top.v" \
    "$work_dir/cells.v" \
    "$work_dir/clock_gates.v" \
    sim/fakeram_256x64.v \
    sim/fakeram7_128x64.v \
    sim/fakeregfile_32x46.v \
    >"$work_dir/compile.log" 2>&1; then
  head -n 20 "$work_dir/compile.log"
  echo "check_scan: compile failed"
  exit 1
fi

# simulate
status=0
# shellcheck disable=SC2086
timeout "$time_limit" vvp -n "$work_dir/fsa_scan_tb.vvp" $lengths >"$work_dir/sim.log" 2>&1 || status=$?
grep '^SCAN' "$work_dir/sim.log" || true

if [ "$status" -eq 124 ]; then
  echo "check_scan: simulation stopped after $time_limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "check_scan: simulation exited with status $status"
  exit 1
fi
passed=$(grep -c '^SCAN chain [0-9]* .* pass$' "$work_dir/sim.log" || true)
if ! grep -qx 'SCAN PASS' "$work_dir/sim.log" || [ "$passed" -ne "$chain_count" ]; then
  echo "check_scan: $passed of $chain_count chains shift correctly"
  exit 1
fi
echo "check_scan: all $chain_count chains shift correctly"
