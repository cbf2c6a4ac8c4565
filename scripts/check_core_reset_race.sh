#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/core_reset_race}
harness=tests/own/core_reset_race_harness.sv
bench=tests/own/core_reset_race_tb.sv
seeds=${SEEDS:-24}

# STRICT_MEMORY=1 counts every memory pin's window at every edge. Its lines are notes, not a verdict.
strict=${STRICT_MEMORY:-0}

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
units="cs_sync.sv cs_reset_sync.sv cs_apb_bridge.sv cs_regs.sv cs_bist.sv cs_clock_gate.sv cs_sram_256x32.sv cs_ref_store.sv"
rtl_files=$(for file in $units; do echo -n "$work/source/rtl/$file "; done)

# NETLIST
# The kit's clock gate and memory stay cells, with the bench's timed models behind them. The rest
# is flattened to generic gates and three kinds of flop, each a model with its own delays, and the
# first stage of every synchronizer, the two reset synchronizers' included, is marked for the
# crossing bound.
cat > "$work/cells.v" << EOF
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
EOF
cat > "$work/synthesize.ys" << EOF
read_verilog -lib $work/cells.v
read_slang --top core_reset_race_harness $rtl_files $harness
synth -flatten -top core_reset_race_harness
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
opt_clean
select -set first_stages w:*_sync.stage_1 w:u_core_reset.stage_1 w:u_apb_reset.stage_1 %u %u %ci1 t:\$_DFF_* %i
chtype -map \$_DFF_P_ delayed_flop -map \$_DFF_PN0_ delayed_flop_clear -map \$_DFF_PN1_ delayed_flop_set
setparam -set FIRST_STAGE 1 @first_stages
select -assert-count 6 r:FIRST_STAGE=1
select -assert-count 1 t:RM_IHPSG13_1P_256x32_c2_bm_bist
select -assert-none t:* t:delayed_flop* %d t:sg13g2_slgcp_1 %d t:RM_IHPSG13_1P_256x32_c2_bm_bist %d t:\$_*_ %d
select -assert-none t:\$_DFF* t:\$_SDFF* t:\$_ALDFF* t:\$_DLATCH* t:\$_SR_*
tee -q -o $work/flops.txt select -count t:delayed_flop*
tee -q -o $work/gates.txt select -count t:sg13g2_slgcp_1
write_verilog -noattr $work/core_reset_race_netlist.v
EOF
yosys -q -l "$work/synthesize.log" -s "$work/synthesize.ys" > /dev/null 2>&1 \
  || fail "Yosys cannot build the harness netlist, see $work/synthesize.log"
flops=$(grep -o -E '^[0-9]+ objects' "$work/flops.txt" | grep -o -E '^[0-9]+')
gates=$(grep -o -E '^[0-9]+ objects' "$work/gates.txt" | grep -o -E '^[0-9]+')
[[ -n $flops && -n $gates ]] || fail "no flop or clock gate count in $work"

# SIMULATE
# A failing trial runs again alone with SEEDS=1 TRIAL="+first_seed=SEED +kind=KIND +offset_ps=OFFSET"
iverilog -g2012 -s core_reset_race_tb -o "$work/sim.vvp" $bench "$work/core_reset_race_netlist.v" \
  > "$work/compile.log" 2>&1 || fail "Icarus cannot compile the bench, see $work/compile.log"
plusargs="+seeds=$seeds"
[[ $strict == 1 ]] && plusargs="$plusargs +strict_memory"
timeout 1200 vvp -n "$work/sim.vvp" $plusargs ${TRIAL:-} > "$work/sim.log" 2>&1
status=$?
if [[ $strict == 1 ]]; then
  grep -E '^(PASS|FAIL)' "$work/sim.log" | sed 's/^/NOTE strict memory windows: /'
  [[ $status -eq 0 ]] || fail "simulation stopped with status $status, see $work/sim.log"
  grep -q -E '^(PASS|FAIL) core_reset_race' "$work/sim.log" || fail "simulation gave no result, see $work/sim.log"
  exit 0
fi
grep -E '^(PASS|FAIL)' "$work/sim.log"
[[ $status -eq 0 ]] || fail "simulation stopped with status $status, see $work/sim.log"
grep -q '^FAIL' "$work/sim.log" && exit 1
grep -q '^PASS core_reset_race' "$work/sim.log" || fail "simulation gave no verdict, see $work/sim.log"
echo "PASS core_reset_race: netlist of $flops flops and $gates clock gates, each with its own delays and windows"
exit 0
