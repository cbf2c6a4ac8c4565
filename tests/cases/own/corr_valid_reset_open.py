import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: corr_valid_reset_open.py NETLIST.v OUT.v")

# The flop that drives corr_valid gets its reset pin tied high and its D pin on its own Q, so it
# leaves reset unknown. The reset alone is not enough, because corr_valid also loads 0 while
# core_live is low, and the unit's clock runs through the reset.
netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
flop = re.search(r"\\(u_correction/corr_valid\S*) +\((.*?)\);", text, re.S)
if not flop:
    sys.exit(f"no corr_valid flop in {netlist}")
pins = flop.group(2)
reset = re.search(r"\.RESET_B\([^)]*\)", pins)
if not reset:
    sys.exit(f"{flop.group(1)} has no RESET_B pin")
output = re.search(r"\.Q\(([^)]*)\)", pins)
data = re.search(r"\.D\([^)]*\)", pins)
if not output or not data:
    sys.exit(f"{flop.group(1)} has no D or Q pin")
edits = sorted([(reset.start(), reset.end(), ".RESET_B(1'b1)"),
                (data.start(), data.end(), f".D({output.group(1)})")], reverse=True)
for start, end, pin in edits:
    pins = pins[:start] + pin + pins[end:]
text = text[:flop.start(2)] + pins + text[flop.end(2):]
open(out, "w").write(text)
print(f"{flop.group(1)} now has RESET_B tied high and D from its own Q")
