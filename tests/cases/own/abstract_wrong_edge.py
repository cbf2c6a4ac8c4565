import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: abstract_wrong_edge.py VIEWS OUT")

# The abstract gets a TopMetal2 blockage over the whole block, and irq moves to the west edge
views, out = sys.argv[1], sys.argv[2]
text = open(f"{views}/consett_sync.lef").read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if not size:
    sys.exit(f"no SIZE line in {views}/consett_sync.lef")
width, height = size.groups()
text, count = re.subn(r"(\n  OBS\n)", rf"\1    LAYER TopMetal2 ;\n     RECT  0 0 {width} {height} ;\n", text)
if count != 1:
    sys.exit(f"{count} OBS sections in {views}/consett_sync.lef, not one")

pin = re.search(r"PIN irq\n.*?RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", text, re.S)
if not pin:
    sys.exit("no shape of pin irq")
x_min, y_min, x_max, y_max = (float(value) for value in pin.groups())
text = text[:pin.start(1)] + f"0 {y_min:g} {x_max - x_min:g} {y_max:g}" + text[pin.end(4):]

os.makedirs(out, exist_ok=True)
open(f"{out}/consett_sync.lef", "w").write(text)
print(f"irq moved to the west edge, TopMetal2 blockage of {width} x {height} um added")
