"""List every register bit of the RTL, as Yosys names it, from a JSON dump of the design.

Usage: list_rtl_registers.py DESIGN.json TOP
The design is read with its hierarchy kept, one module for each instance, named
MODULE$TOP.PATH as synthesis names it. Prints one register bit a line, each of its names as PATH.NAME[BIT]
(PATH.NAME for a one-bit register), separated by spaces,, with the bit numbered as the RTL declares it. Fails on a memory left unmapped
or a register bit without a name.
"""
import json
import sys

design_path, top = sys.argv[1:3]
modules = json.load(open(design_path))["modules"]

failed = False
count = 0
for module_name, module in sorted(modules.items()):
    if f"${top}." not in module_name:
        continue
    path = module_name.split(f"${top}.", 1)[1] + "."

    # every name of each bit, the RTL's own first: a register may be read under several
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("$")):
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, None if len(net["bits"]) == 1 else index + offset))

    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("$mem"):
            print(f"FAIL memory {path}{cell['parameters'].get('MEMID', cell_name)} left unmapped")
            failed = True
            continue
        if not kind.startswith("$") or "Q" not in cell["connections"]:
            continue
        for bit in cell["connections"]["Q"]:
            public = [(name, index) for name, index in names.get(bit, []) if not name.startswith("$")]
            if not public:
                print(f"FAIL register bit of cell {path}{cell_name} without a name")
                failed = True
                continue
            # a one-bit register goes by its bare name, as synthesis names its flop
            print(" ".join(path + name.lstrip(chr(92)) + ("" if index is None else f"[{index}]")
                           for name, index in public))
            count += 1

if count == 0:
    print("FAIL no register found")
    failed = True
sys.exit(1 if failed else 0)
