#!/usr/bin/env bash
set -uo pipefail

rtl_dir=${1:-rtl}
build_dir=${2:-build/gates}
tests="history workload"

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check_clock_gates: $tool is not installed"
    exit 1
  fi
done

# the bench with the gate check bound into every correlator, on the RTL in rtl_dir
rtl_files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))" "$rtl_dir")
mkdir -p "$build_dir"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 3 \
    --Mdir "$build_dir/obj" --top-module fsa_tb -o bench -Imodel -Itb \
    sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/fakeregfile_32x46.v sim/kit_cells.v \
    $rtl_files model/fsa_model_pkg.sv tb/fsa_tb.sv tb/fsa_history_gate_check.sv \
    > "$build_dir/build.log" 2>&1; then
  tail -20 "$build_dir/build.log"
  echo "check_clock_gates: the bench was not built"
  exit 1
fi

failed=0
replayed=0
for test in $tests; do
  log=$build_dir/$test.log
  "$build_dir/obj/bench" +test=$test +period_ns=0.888 > "$log" 2>&1
  status=$?
  grep '^GATE' "$log"
  if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
    echo "check_clock_gates: test=$test did not pass (see $log)"
    failed=1
  fi
  if grep -q '^GATE FAIL' "$log"; then
    failed=1
  fi
  count=$(sed -n 's/^GATE .* history 1: .*, \([0-9]*\) of replay$/\1/p' "$log" | awk '{ total += $1 } END { print total + 0 }')
  replayed=$((replayed + count))
done

# a run that never replays history SRAM 1 would check nothing
if [ "$replayed" -eq 0 ]; then
  echo "check_clock_gates: no run replays history SRAM 1"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "GATES FAIL"
  exit 1
fi
echo "GATES PASS"
