#!/usr/bin/env bash
# Builds the top-level bench on copies of the RTL, each with one entry of the twiddle table
# moved by one LSB in one part, runs its frequency run (the twiddle_lsb cases) on each, and
# passes only if that run passes on the RTL as it is and fails on every copy.
#
#   WORK=DIR scripts/check_twiddle_faults.sh [ENTRY PART DELTA]...
#
# PART is C or D and DELTA a signed integer; the new value is wrapped to 9 bits, as the literal
# would be. Without arguments it runs D[78]-1 and C[209]+1. A delta of 0 changes nothing, so
# the run passes on that copy and this check fails: that is its bad input.
set -uo pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

work=${WORK:-build/twiddle_faults}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tests/own/sg13g2_slgcp_1.v)
bench=(tb/consett_sync_tb_pkg.sv tb/consett_sync_tb.sv)
run_args=(+verilator+seed+1 +test=frequency +period_ns=7.233)

if [[ $# -eq 0 ]]; then
  set -- 78 D -1 209 C 1
fi
(( $# % 3 == 0 )) || fail "usage: WORK=DIR $0 [ENTRY PART DELTA]..."

# TOOLS AND INPUTS
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "${bench[@]}" "${models[@]}" rtl/cs_twiddle.sv; do
  [[ -f $file ]] || fail "missing $file"
done
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the RTL file list from design.json"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# $1: folder with rtl/ inside; builds the bench there and runs the frequency run from the
# project's root, where the bench finds tests/cases. Prints pass, fail or the reason it could not run.
bench_verdict() {
  local folder=$1 files=""
  for file in $rtl_files; do files+="$folder/$file "; done
  if ! verilator --binary --timing --timescale 1ns/1ps -O2 --build-jobs 4 -DFUNCTIONAL \
      --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY -Itb \
      --Mdir "$folder/obj" --top-module consett_sync_tb -o bench \
      "${models[@]}" $files "${bench[@]}" > "$folder/build.log" 2>&1; then
    echo "could not build, see $folder/build.log"
    return
  fi
  timeout 300 "$folder/obj/bench" "${run_args[@]}" > "$folder/run.log" 2>&1
  local status=$?
  if grep -q 'BENCH FAIL' "$folder/run.log"; then
    echo fail
  elif [[ $status -eq 0 ]] && [[ $(tail -n 20 "$folder/run.log" | grep -c '^BENCH PASS') -eq 1 ]]; then
    echo pass
  else
    echo "no verdict (status $status), see $folder/run.log"
  fi
}

# CONTROL
mkdir -p "$work/control"
cp -r rtl "$work/control/"
verdict=$(bench_verdict "$work/control")
[[ $verdict == pass ]] || fail "the frequency run does not pass on the RTL as it is: $verdict"
echo "control  the frequency run passes on the RTL as it is"

# FAULTS
missed=0
count=0
while [[ $# -gt 0 ]]; do
  entry=$1 part=$2 delta=$3
  shift 3
  count=$((count + 1))
  label=$(printf '%s[%s]%+d' "$part" "$entry" "$delta")
  folder="$work/${part}${entry}_${delta}"
  mkdir -p "$folder"
  cp -r rtl "$folder/"
  if ! python3 - "$folder/rtl/cs_twiddle.sv" "$entry" "$part" "$delta" > "$folder/edit.log" 2>&1 <<'EOF'
import re
import sys
path, entry, part, delta = sys.argv[1], int(sys.argv[2]), sys.argv[3], int(sys.argv[4])
if not 0 <= entry <= 255 or part not in ("C", "D"):
    sys.exit(f"bad fault {entry} {part} {delta}")
pattern = re.compile(r"^(\s*8'd(\d+): entry = \{)(-?)9'sd(\d+), (-?)9'sd(\d+)(\};.*)$")
lines = open(path).read().split("\n")
hits = 0
for n, line in enumerate(lines):
    match = pattern.match(line)
    if not match or int(match.group(2)) != entry:
        continue
    hits += 1
    c = int(match.group(4)) * (-1 if match.group(3) else 1)
    d = int(match.group(6)) * (-1 if match.group(5) else 1)
    if part == "C":
        c = (c + delta + 256) % 512 - 256
    else:
        d = (d + delta + 256) % 512 - 256
    def literal(value):
        return f"-9'sd{-value}" if value < 0 else f"9'sd{value}"
    lines[n] = f"{match.group(1)}{literal(c)}, {literal(d)}{match.group(7)}"
    print(f"line {n + 1}: {line.strip()}  ->  {lines[n].strip()}")
if hits != 1:
    sys.exit(f"entry {entry} found {hits} times in {path}")
open(path, "w").write("\n".join(lines))
EOF
  then
    fail "$label: cannot edit the table: $(tail -n 1 "$folder/edit.log")"
  fi
  verdict=$(bench_verdict "$folder")
  change=$(cat "$folder/edit.log")
  if [[ $verdict == fail ]]; then
    first=$(grep -m 1 'BENCH FAIL\|FAIL\b' "$folder/run.log" | cut -c 1-160)
    echo "caught  $label ($change): $first"
  elif [[ $verdict == pass ]]; then
    echo "missed  $label ($change): the frequency run passes"
    missed=$((missed + 1))
  else
    fail "$label: $verdict"
  fi
done

if [[ $missed -ne 0 ]]; then
  echo "FAIL $missed of $count table faults pass the frequency run"
  exit 1
fi
echo "PASS the frequency run fails on all $count table faults"
