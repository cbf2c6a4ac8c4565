#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/unit_gate_equivalence}
clock_gate_model=tests/own/sg13g2_slgcp_1.v

# The BIST and correction units before their unit clock gates
frozen=52dbd39

# TOOLS AND INPUTS
for tool in yosys yosys-abc sby yices-smt2 git patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in scripts/bist_gate_equivalence.sv scripts/correction_gate_equivalence.sv $clock_gate_model; do
  [[ -f $file ]] || fail "missing $file"
done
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

for unit in bist correction; do
  git show $frozen:rtl/cs_$unit.sv > "$work/frozen_$unit.sv" || fail "cannot read cs_$unit.sv at commit $frozen"
  sed -i "s/^module cs_$unit\\b/module cs_${unit}_frozen/" "$work/frozen_$unit.sv"
  grep -q "^module cs_${unit}_frozen" "$work/frozen_$unit.sv" || fail "no module cs_$unit at commit $frozen"
done

# BOTH UNITS
# Each gated unit beside its frozen copy on the kit gate's latch, from a reset at the first edge
# with every input free but the correction unit's live, which is held high. BIST is proved by
# property-directed reachability, which needs no invariant of its port history. The correction
# harness states its own invariants, so that k-induction closes, and the depth of 20 steps
# (10 clock cycles) lets the base case reach a record that waits for corr_ready. Its widest sum
# has 26 bits, so Yices serves.
cat > "$work/unit_gate_equivalence.sby" << SBY
[tasks]
bist
correction

[options]
mode prove
bist: depth 4
correction: depth 20
multiclock on

[engines]
bist: abc pdr
correction: smtbmc yices

[script]
bist: read_slang --top bist_gate_equivalence sg13g2_slgcp_1.v cs_clock_gate.sv cs_bist.sv frozen_bist.sv bist_gate_equivalence.sv
bist: prep -top bist_gate_equivalence
correction: read_slang --top correction_gate_equivalence sg13g2_slgcp_1.v cs_clock_gate.sv cs_correction.sv frozen_correction.sv correction_gate_equivalence.sv
correction: prep -top correction_gate_equivalence

[files]
$PWD/$clock_gate_model
$work/source/rtl/cs_clock_gate.sv
bist: $work/source/rtl/cs_bist.sv
bist: $work/frozen_bist.sv
bist: $PWD/scripts/bist_gate_equivalence.sv
correction: $work/source/rtl/cs_correction.sv
correction: $work/frozen_correction.sv
correction: $PWD/scripts/correction_gate_equivalence.sv
SBY

sby -f -j 2 --prefix "$work/run" "$work/unit_gate_equivalence.sby" > "$work/sby.log" 2>&1
for task in bist correction; do
  status=$(cat "$work/run_$task/status" 2>/dev/null)
  if [[ $status == PASS* ]]; then
    if [[ $task == bist ]]; then
      echo "PASS bist: equal to commit $frozen's at every output, the memory port registers while bist_active and bist_dout for requests made while A_BIST_EN is high, by property-directed reachability"
    else
      echo "PASS correction: equal to commit $frozen's at every output with live high, by k-induction of depth 20"
    fi
  else
    echo "FAIL $task: ${status:-no status}, see $work/run_$task/logfile.txt"
    grep -h -m 1 -o -E 'failed assertion .*|Assert failed .*' "$work/run_$task/logfile.txt"
    failed=1
  fi
done
[[ -z ${failed:-} ]] || exit 1
exit 0
