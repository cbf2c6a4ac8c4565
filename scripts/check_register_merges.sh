#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/register_merges}
wrapper=scripts/register_merges.sv
listing=scripts/list_register_merges.py
rtl_listing=scripts/list_rtl_registers.py
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
clock_gate_model=tests/own/sg13g2_slgcp_1.v
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/consett_sync/base/1_2_yosys.v}

# TOOLS AND INPUTS
for tool in yosys sby yices-smt2 python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $wrapper $listing $rtl_listing $clock_gate_model "$netlist" design.json; do
  [[ -f $file ]] || fail "missing '$file'"
done
rm -rf "$work"
mkdir -p "$work/source" || fail "cannot create $work"
work=$(cd "$work" && pwd)
cp -r rtl design.json "$work/source/"

# A patch, given for a test of this check, is applied to the copy of the RTL
patch_file=${1:-}
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch at '$patch_file'"
  patch -s -p1 -d "$work/source" < "$patch_file" || fail "$patch_file does not apply to rtl/"
fi

# PROOF ON THE RTL
# k-induction on the gated clocks and the kit gate's latch, with every input free
cat > "$work/register_merges.sby" << SBY
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top register_merges sg13g2_slgcp_1.v cs_clock_gate.sv cs_twiddle.sv cs_comb_lane.sv cs_corr_lane.sv cs_correlator.sv cs_peak.sv register_merges.sv
prep -top register_merges

[files]
$PWD/$clock_gate_model
$work/source/rtl/cs_clock_gate.sv
$work/source/rtl/cs_twiddle.sv
$work/source/rtl/cs_comb_lane.sv
$work/source/rtl/cs_corr_lane.sv
$work/source/rtl/cs_correlator.sv
$work/source/rtl/cs_peak.sv
$PWD/$wrapper
SBY

timeout 240 sby -f -j 4 --prefix "$work/run" "$work/register_merges.sby" > "$work/sby.log" 2>&1
status=$(cat "$work/run/status" 2>/dev/null)
assertions=$(grep -c '\$assert' "$work/run/model/design_prep.il" 2>/dev/null)
if [[ $status == PASS* && ${assertions:-0} -gt 0 ]]; then
  echo "PASS register_merges: $assertions assertions proved by k-induction of depth 4"
else
  echo "FAIL register_merges: ${status:-no status or time-out}, see $work/sby.log"
  grep -h -o 'failed assertion .*' "$work/sby.log" | head -3
  failed=1
fi

# REGISTERS OF THE RTL
# Every register bit of the RTL under each of its names, read by Yosys with one module for each
# instance, as synthesis reads it; memories mapped to registers as synthesis maps them
rtl_files=$(cd "$work/source" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cat > "$work/rtl_registers.ys" << YS
read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --keep-hierarchy --top consett_sync $(cd "$work/source" && for file in $rtl_files; do echo -n "$PWD/$file "; done)
hierarchy -top consett_sync
proc
memory -nomap
memory_map
opt_clean
write_json $work/rtl_registers.json
YS
if yosys -q -l "$work/rtl_registers.log" -s "$work/rtl_registers.ys" > /dev/null 2>&1 \
    && python3 $rtl_listing "$work/rtl_registers.json" consett_sync > "$work/rtl_registers.txt"; then
  echo "PASS rtl_registers: $(wc -l < "$work/rtl_registers.txt") register bits listed from the RTL"
else
  echo "FAIL rtl_registers: the RTL's registers could not be listed, see $work/rtl_registers.log"
  grep -h '^FAIL' "$work/rtl_registers.txt" 2>/dev/null | head -3
  failed=1
fi

# STAND-INS IN THE NETLIST
# Each register bit of the RTL in the three units that has no flop of its own name in the
# synthesized netlist, with the flop or constant that stands for it, checked against the proof
python3 $listing "$netlist" "$work/rtl_registers.txt" $wrapper > "$work/stand_ins.txt" 2>&1
listed=$?
cat "$work/stand_ins.txt"
[[ $listed -eq 0 ]] || failed=1

[[ -z ${failed:-} ]] || exit 1
exit 0
