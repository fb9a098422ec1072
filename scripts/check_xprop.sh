#!/usr/bin/env bash
set -euo pipefail

rtl_dir=${1:-rtl}
build_dir=build/xprop
# a hang guard: the run takes about 30 s alone, and over 60 s beside the sign-off checks of make check
time_limit=180

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check_xprop: $tool is not installed"
    exit 1
  fi
done

# older releases reject parts of the testbench
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "check_xprop: Icarus Verilog 13 or later is needed, found ${version:-no version}"
  exit 1
fi

shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
shopt -u nullglob
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "check_xprop: no RTL in $rtl_dir"
  exit 1
fi

mkdir -p "$build_dir"
rm -f "$build_dir/fsa_xprop_tb.vvp" "$build_dir/compile.log" "$build_dir/sim.log"

# compile
if ! iverilog -g2012 -s fsa_xprop_tb -o "$build_dir/fsa_xprop_tb.vvp" \
    tb/fsa_xprop_tb.sv \
    "${rtl_files[@]}" \
    sim/fakeram_256x64.v \
    sim/fakeram7_128x64.v \
    sim/fakeregfile_32x46.v \
    sim/kit_cells.v \
    >"$build_dir/compile.log" 2>&1; then
  grep -v ': sorry: constant selects' "$build_dir/compile.log" || true
  echo "check_xprop: compile failed"
  exit 1
fi

# simulate
status=0
timeout "$time_limit" vvp -n "$build_dir/fsa_xprop_tb.vvp" >"$build_dir/sim.log" 2>&1 || status=$?
grep -E '^XPROP |ERROR|FATAL' "$build_dir/sim.log" || true

if [ "$status" -eq 124 ]; then
  echo "check_xprop: simulation stopped after $time_limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "check_xprop: simulation exited with status $status"
  exit 1
fi
if grep -q -e 'ERROR' -e '^XPROP FAIL' "$build_dir/sim.log"; then
  echo "check_xprop: the simulation reported errors"
  exit 1
fi
if ! grep -qx 'XPROP PASS' "$build_dir/sim.log"; then
  echo "check_xprop: no XPROP PASS in $build_dir/sim.log"
  exit 1
fi
