import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: corr_valid_reset_open.py NETLIST.v OUT.v")

# The flop that drives corr_valid gets its reset pin tied high, so it leaves reset unknown
netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
flop = re.search(r"\\(u_correction/corr_valid\S*) +\((.*?)\);", text, re.S)
if not flop:
    sys.exit(f"no corr_valid flop in {netlist}")
reset = re.search(r"\.RESET_B\([^)]*\)", flop.group(2))
if not reset:
    sys.exit(f"{flop.group(1)} has no RESET_B pin")
start = flop.start(2) + reset.start()
end = flop.start(2) + reset.end()
text = text[:start] + ".RESET_B(1'b1)" + text[end:]
open(out, "w").write(text)
print(f"{flop.group(1)} now has RESET_B tied high")
