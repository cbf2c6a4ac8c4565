#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/capture_equivalence}
harness=scripts/capture_equivalence.sv

# The capture unit of the first freeze, with a 13-bit last sample
frozen=145b9c9

# TOOLS AND INPUTS
for tool in yosys sby yices-smt2 git patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f $harness ]] || fail "missing $harness"
rm -rf "$work"
mkdir -p "$work/source" || fail "cannot create $work"
work=$(cd "$work" && pwd)
cp -r rtl "$work/source/"

# A patch, given for a test of this check, is applied to the copy of the RTL
patch_file=${1:-}
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch at '$patch_file'"
  patch -s -p1 -d "$work/source" < "$patch_file" || fail "$patch_file does not apply to rtl/"
fi

git show $frozen:rtl/cs_capture.sv > "$work/frozen_capture.sv" || fail "cannot read cs_capture.sv at commit $frozen"
sed -i "s/^module cs_capture\\b/module cs_capture_frozen/" "$work/frozen_capture.sv"
grep -q "^module cs_capture_frozen" "$work/frozen_capture.sv" || fail "no module cs_capture at commit $frozen"

# CAPTURE UNIT
# k-induction from a reset at the first edge, with every input free but live, which the harness
# holds high, and the store length of a request, which it holds to 1 to 4,096 and proves of the
# sequencer
cat > "$work/capture_equivalence.sby" << SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top capture_equivalence cs_capture.sv frozen_capture.sv cs_sequencer.sv capture_equivalence.sv
prep -top capture_equivalence

[files]
$work/source/rtl/cs_capture.sv
$work/frozen_capture.sv
$work/source/rtl/cs_sequencer.sv
$PWD/$harness
SBY

sby -f -j 2 --prefix "$work/run" "$work/capture_equivalence.sby" > "$work/sby.log" 2>&1
status=$(cat "$work/run/status" 2>/dev/null)
if [[ $status == PASS* ]]; then
  echo "PASS capture: equal to commit $frozen's at every output with live high, by k-induction of depth 4"
else
  echo "FAIL capture: ${status:-no status}, see $work/run/logfile.txt"
  grep -h -m 1 -o 'failed assertion .*' "$work/run/logfile.txt"
  exit 1
fi
exit 0
