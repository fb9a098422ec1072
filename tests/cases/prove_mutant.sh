#!/usr/bin/env bash
# usage: prove_mutant.sh PATCH [--top FILE] [--observe PATCH] [--differ REGISTER,...] [--depth N]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
shift
top_file=
observe=
differ=
depth=
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top_file=$2; shift 2 ;;
    --observe) observe=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --differ) differ=$2; shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    *) echo "prove_mutant.sh: unknown option $1"; exit 2 ;;
  esac
done
limit=${PROOF_SECONDS:-1800}
name=$(basename "$patch_file" .patch)
work=$root/build/proofs/$name

fail() {
  echo "PROOF FAIL $name: $1"
  exit 1
}

for tool in yosys sby yosys-abc patch; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is not installed"
done

# gold and mutated copies of the RTL
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r "$root/rtl" "$work/gold/"
cp -r "$root/rtl" "$work/gate/"

# observers add conditions under which a register that may differ must agree
if [ -n "$observe" ]; then
  for side in gold gate; do
    (cd "$work/$side" && patch -s -p1 < "$observe") || fail "the observers do not apply"
  done
fi
(cd "$work/gate" && patch -s -p1 < "$patch_file") || fail "the patch does not apply"

files=$(grep -c '^+++ ' "$patch_file")
[ "$files" = 1 ] || fail "the patch touches $files files, not one"
module=$(basename "$(sed -n 's#^+++ b/##p' "$patch_file")" .sv)
cmp -s "$work/gold/rtl/$module.sv" "$work/gate/rtl/$module.sv" && fail "the patch changes nothing"

# the top may add the unit that takes the module's outputs
top=$module
if [ -n "$top_file" ]; then
  [ -f "$top_file" ] || fail "$top_file is missing"
  top=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$top_file" | head -1)
  cp "$top_file" "$work/gold/rtl/"
  cp "$top_file" "$work/gate/rtl/"
fi

# miter of the two copies of the module
yosys -q -l "$work/miter.log" -p "tcl $root/tests/cases/prove_mutant.tcl $top $work/gold $work/gate $root/tests/cases/proof_boxes.v $work/miter.il $differ" \
  > /dev/null || fail "the miter was not built (see $work/miter.log)"

# unbounded proof, one thread: property-directed reachability, or k-induction
# where a depth is given
if [ -n "$depth" ]; then
  options="depth $depth"
  engine="smtbmc yices"
else
  options=
  engine="abc pdr"
fi
cat > "$work/proof.sby" <<EOF
[options]
mode prove
timeout $limit
$options

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
EOF

(cd "$work" && sby -j 1 -f proof.sby > sby.log 2>&1)
status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/sby.log" | tail -1)
grep -E 'summary|DONE|Assert failed|timeout' "$work/sby.log" | sed 's/^/  /'
case "$status" in
  PASS) ;;
  FAIL) fail "counterexample, the outputs differ (trace in $work/proof/engine_0)" ;;
  *) fail "sby ended ${status:-without a result}, so nothing is proven (see $work/sby.log)" ;;
esac
echo "PROOF PASS $name: $top with the patched $module equals the RTL at every compared output"
