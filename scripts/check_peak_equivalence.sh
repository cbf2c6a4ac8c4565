#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/peak_equivalence}
harness=scripts/peak_equivalence.sv
clock_gate_model=tests/own/sg13g2_slgcp_1.v

# The combiner and peak tracker of the first freeze, before the table select moved to stage C2
frozen=145b9c9

# TOOLS AND INPUTS
for tool in yosys sby yices-smt2 git patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $harness $clock_gate_model; do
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

for unit in combiner peak; do
  git show $frozen:rtl/cs_$unit.sv > "$work/frozen_$unit.sv" || fail "cannot read cs_$unit.sv at commit $frozen"
  sed -i "s/^module cs_$unit\\b/module cs_${unit}_frozen/" "$work/frozen_$unit.sv"
  grep -q "^module cs_${unit}_frozen" "$work/frozen_$unit.sv" || fail "no module cs_$unit at commit $frozen"
done

# COMBINER
# Every register and every output but the new next_hypothesis is matched by name, and the
# induction shows that each stays equal to the frozen combiner's once they start equal
for lanes in 1 2; do
  cat > "$work/combiner_lanes_$lanes.ys" << YOSYS
read_slang -G COMBINER_LANES=$lanes --top cs_combiner_frozen --top cs_combiner $clock_gate_model $work/source/rtl/cs_clock_gate.sv $work/source/rtl/cs_twiddle.sv $work/source/rtl/cs_comb_lane.sv $work/source/rtl/cs_combiner.sv $work/frozen_combiner.sv
proc
memory
delete -port cs_combiner/next_hypothesis
opt_clean
clk2fflogic
opt_clean
equiv_make cs_combiner_frozen cs_combiner combiner_equivalence
hierarchy -top combiner_equivalence
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS
  if yosys -s "$work/combiner_lanes_$lanes.ys" > "$work/combiner_lanes_$lanes.log" 2>&1; then
    cells=$(grep -o 'Found [0-9]* \$equiv cells' "$work/combiner_lanes_$lanes.log" | tail -1 | cut -d' ' -f2)
    echo "PASS combiner_lanes_$lanes: every output and register stays equal to commit $frozen's, $cells points proved"
  else
    echo "FAIL combiner_lanes_$lanes: not proved equal to commit $frozen's, see $work/combiner_lanes_$lanes.log"
    failed=1
  fi
done

# PEAK TRACKER
# k-induction on the gated clocks and the kit gate's latch, at one and two combiner lanes
sources="sg13g2_slgcp_1.v cs_clock_gate.sv cs_twiddle.sv cs_comb_lane.sv cs_combiner.sv cs_peak.sv frozen_peak.sv peak_equivalence.sv"
cat > "$work/peak_equivalence.sby" << SBY
[tasks]
lanes_1
lanes_2

[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
lanes_1: read_slang -G COMBINER_LANES=1 --top peak_equivalence $sources
lanes_2: read_slang -G COMBINER_LANES=2 --top peak_equivalence $sources
prep -top peak_equivalence

[files]
$PWD/$clock_gate_model
$work/source/rtl/cs_clock_gate.sv
$work/source/rtl/cs_twiddle.sv
$work/source/rtl/cs_comb_lane.sv
$work/source/rtl/cs_combiner.sv
$work/source/rtl/cs_peak.sv
$work/frozen_peak.sv
$PWD/$harness
SBY

sby -f -j 2 --prefix "$work/run" "$work/peak_equivalence.sby" > "$work/sby.log" 2>&1
for task in lanes_1 lanes_2; do
  status=$(cat "$work/run_$task/status" 2>/dev/null)
  if [[ $status == PASS* ]]; then
    echo "PASS peak_$task: equal to commit $frozen's at every output, by k-induction of depth 4"
  else
    echo "FAIL peak_$task: ${status:-no status}, see $work/run_$task/logfile.txt"
    grep -h -m 1 -o 'failed assertion .*' "$work/run_$task/logfile.txt"
    failed=1
  fi
done
[[ -z ${failed:-} ]] || exit 1
exit 0
