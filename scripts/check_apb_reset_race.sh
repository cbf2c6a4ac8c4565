#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/apb_reset_race}
harness=tests/own/apb_reset_race_harness.sv
bench=tests/own/apb_reset_race_tb.sv
seeds=24

# TOOLS AND INPUTS
for tool in yosys iverilog vvp patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $harness $bench; do
  [[ -f $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work/source" || fail "cannot create $work"
cp -r rtl "$work/source/"

# A patch, given for a test of this check, is applied to the copy of the RTL
patch_file=${1:-}
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch at '$patch_file'"
  patch -s -p1 -d "$work/source" < "$patch_file" || fail "$patch_file does not apply to rtl/"
fi
rtl_files=$(for file in cs_sync.sv cs_reset_sync.sv cs_apb_bridge.sv; do echo -n "$work/source/rtl/$file "; done)

# NETLIST
# The harness is flattened to generic gates and three kinds of flop. Each flop becomes a model that
# delays its D input. The first stage of every cs_sync and of the core reset's synchronizer,
# which takes rst_n as data, is marked for the 7.0 ns bound on its D path.
cat > "$work/synthesize.ys" << EOF
read_slang --top apb_reset_race_harness $rtl_files $harness
synth -flatten -top apb_reset_race_harness
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
opt_clean
select -set first_stages w:*_sync.stage_1 w:u_core_reset.stage_1 %u %ci1 t:\$_DFF_* %i
chtype -map \$_DFF_P_ delayed_flop -map \$_DFF_PN0_ delayed_flop_clear -map \$_DFF_PN1_ delayed_flop_set
setparam -set FIRST_STAGE 1 @first_stages
select -assert-count 5 r:FIRST_STAGE=1
select -assert-none t:* t:delayed_flop* %d t:\$_*_ %d
select -assert-none t:\$_DFF* t:\$_SDFF* t:\$_ALDFF* t:\$_DLATCH* t:\$_SR_*
tee -q -o $work/flops.txt select -count t:delayed_flop*
write_verilog -noattr $work/apb_reset_race_netlist.v
EOF
yosys -q -l "$work/synthesize.log" -s "$work/synthesize.ys" > /dev/null 2>&1 \
  || fail "Yosys cannot build the harness netlist, see $work/synthesize.log"
flops=$(grep -o -E '^[0-9]+ objects' "$work/flops.txt" | grep -o -E '^[0-9]+')
[[ -n $flops ]] || fail "no flop count in $work/flops.txt"

# SIMULATE
# A failing trial runs again alone with +first_seed=SEED +seeds=1 +offset_ps=OFFSET
iverilog -g2012 -s apb_reset_race_tb -o "$work/sim.vvp" $bench "$work/apb_reset_race_netlist.v" \
  > "$work/compile.log" 2>&1 || fail "Icarus cannot compile the bench, see $work/compile.log"
timeout 900 vvp -n "$work/sim.vvp" +seeds=$seeds > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/sim.log"
[[ $status -eq 0 ]] || fail "simulation stopped with status $status, see $work/sim.log"
grep -q '^FAIL' "$work/sim.log" && exit 1
grep -q '^PASS' "$work/sim.log" || fail "simulation gave no verdict, see $work/sim.log"
echo "PASS apb_reset_race: netlist of $flops flops, each with its own D path delay"
exit 0
