import fnmatch
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: spef_without_net.py IN.spef OUT.spef INSTANCES PIN")

# The first net into PIN of an instance matching INSTANCES loses its parasitics, so its driver is
# left unannotated
source, out, pattern, pin = sys.argv[1:]

text = open(source).read()
names = {}
for match in re.finditer(r"^\*(\d+) (\S+)$", text[: text.index("*D_NET")], re.M):
    name = match.group(2).replace("\\", "")
    if fnmatch.fnmatchcase(name, pattern):
        names[match.group(1)] = name
if not names:
    sys.exit(f"no name matches {pattern} in {source}")

connection = re.compile(r"^\*I \*(" + "|".join(names) + "):" + re.escape(pin) + " I ", re.M)
for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
    found = connection.search(block.group(0))
    if found:
        open(out, "w").write(text[: block.start()] + text[block.end():])
        print(f"net {block.group(1)} into {names[found.group(1)]}/{pin} removed")
        break
else:
    sys.exit(f"no net into {pin} of {pattern} in {source}")
