import re
import sys

netlist_path, registers_path, wrapper_path = sys.argv[1:4]

units = {
    "u_correlator.": "cs_correlator$consett_sync.u_correlator",
    "u_combiner.g_lane[0].u_lane.": "cs_comb_lane$consett_sync.u_combiner.g_lane[0].u_lane",
    "u_peak.": "cs_peak$consett_sync.u_peak",
}
wrapper_units = {"u_correlator.": "u_correlator.", "u_lane.": "u_combiner.g_lane[0].u_lane.", "u_peak.": "u_peak."}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# PROVED CLAIMS
# Each assertion of the wrapper, with its generate loop unrolled, as register, partner or constant
claims = {}
bound = {}
for line in open(wrapper_path):
    loop = re.search(r"for \(genvar (\w) = 0; \w < (\d+);", line)
    if loop:
        bound = {loop.group(1): int(loop.group(2))}
    # an assertion that proves a register's only reader independent of it: '// unread: NAME'
    unread = re.search(r"assert .*// unread: (u_\w+\.)(\S+)", line)
    if unread:
        claims[wrapper_units[unread.group(1)] + unread.group(2)] = ("unread", None)
        continue
    found = re.search(r"assert \((u_\w+\.)(.+?) == (?:(u_\w+\.)(.+?)|1'b([01]))\);", line)
    if not found:
        continue
    unit, left, partner_unit, right, constant = found.groups()
    for value in range(next(iter(bound.values()), 1) if re.search(r"\b[ij]\b", left) else 1):
        names = [re.sub(r"\[([^\]]*\b[ij]\b[^\]]*)\]", lambda m: f"[{eval(m.group(1), {}, dict.fromkeys(bound, value))}]", name)
                 if name else None for name in (left, right)]
        # the fields of a packed digit record, two at bits 4..0, one at 9..5, negative at 14..10
        names = [re.sub(r"^(\w+_digits)\.(two|one|negative)\[(\d+)\]$",
                        lambda m: f"{m.group(1)}[{5 * ['two', 'one', 'negative'].index(m.group(2)) + int(m.group(3))}]",
                        name) if name else None for name in names]
        # the peak tracker's packed metric rows, F words of 24 bits, are one vector in the netlist
        names = [re.sub(r"^(metric_(?:sum|carry))\[(\d+)\]\[(\d+)\]$",
                        lambda m: f"{m.group(1)}[{24 * int(m.group(2)) + int(m.group(3))}]", name)
                 if name else None for name in names]
        key = wrapper_units[unit] + names[0]
        claims[key] = ("constant", constant) if constant else ("register", wrapper_units[partner_unit] + names[1])
        if not constant:
            claims.setdefault(wrapper_units[partner_unit] + names[1], ("register", key))

# NETLIST
# Synthesis keeps one module for each instance, named after the instance's path: every module
# at or below a unit's instance is read
text = open(netlist_path).read()
bodies = {}
for prefix in units:
    for path, start in ((m.group(1), m.start()) for m in re.finditer(r"module \\\w+\$consett_sync\.(\S+) ", text)):
        if (path + ".").startswith(prefix):
            bodies[path + "."] = text[start:text.index("endmodule", start)]
    if not any(path.startswith(prefix) for path in bodies):
        fail(f"no module for {prefix} in {netlist_path}")

flops = {}
drivers = {}
for prefix, body in bodies.items():
    for cell_type, cell, pins in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)}
        name = re.sub(r"^\\|\$_\w+_$", "", cell)
        if "Q" in connections:
            flops[prefix + name] = prefix + connections["Q"].lstrip("\\").strip()
        for pin in ("Q", "X", "Y", "L_HI", "L_LO"):
            if pin in connections:
                drivers[prefix + connections[pin].lstrip("\\").strip()] = (cell_type, prefix + name, pin)
    for net, value in re.findall(r"assign \\?(\S+)\s*=\s*1'h([01]);", body):
        drivers[prefix + net] = ("constant", value, None)

# REGISTERS
# Every register bit of the RTL in these units that has no flop of its own name in the netlist
rtl_registers = [line.split() for line in open(registers_path) if line.strip()]
if not rtl_registers or any(line[0] == "FAIL" for line in rtl_registers):
    fail(f"the RTL's register list in {registers_path} is incomplete")
registers = [names[0] for names in rtl_registers
             if any(names[0].startswith(prefix) for prefix in units)
             and not any(name in flops for name in names)]
print(f"{len(rtl_registers)} register bits in the RTL, {len(registers)} of them in these units "
      f"without a flop of their own in the netlist")
if not registers:
    fail(f"no register of the RTL without its own flop in {netlist_path}")

unexplained = 0
for register in registers:
    prefix = next((p for p in units if register.startswith(p)), None)
    if prefix is None:
        print(f"FAIL {register}: not in the correlator, combiner lane or peak tracker")
        unexplained += 1
        continue
    claim = claims.get(register)
    if register in flops:
        print(f"FAIL {register}: the netlist still has its flop")
        unexplained += 1
    elif register in drivers and drivers[register][0] == "constant":
        held = f"constant {drivers[register][1]}"
        verdict = claim == ("constant", drivers[register][1])
        print(f"{'PASS' if verdict else 'FAIL'} {register}: {held}, proved {claim}")
        unexplained += not verdict
    elif register in drivers and drivers[register][2] == "Q":
        kept = drivers[register][1]
        verdict = claim == ("register", kept)
        print(f"{'PASS' if verdict else 'FAIL'} {register}: flop {kept} drives its net, proved equal to "
              f"{claim[1] if claim else 'nothing'}")
        unexplained += not verdict
    elif claim and claim[0] == "register" and claim[1] in flops:
        print(f"PASS {register}: no net of its own, proved equal to {claim[1]}, kept as flop {claim[1]}")
    elif claim and claim[0] == "unread" and register not in drivers:
        print(f"PASS {register}: no net of its own, its only reader proved independent of it")
    elif claim and claim[0] == "constant":
        print(f"PASS {register}: no net of its own, proved constant {claim[1]}")
    else:
        word = register.rsplit("[", 1)[0]
        kept = sorted(int(name.rsplit("[", 1)[1][:-1]) for name in flops if name.rsplit("[", 1)[0] == word)
        print(f"FAIL {register}: no net of its own and no proved partner or constant; "
              f"the netlist keeps {word}[{kept[0] if kept else '-'}..{kept[-1] if kept else '-'}] ({len(kept)} flops)")
        unexplained += 1

print(f"{len(registers)} registers without a partner, {len(registers) - unexplained} accounted for")
sys.exit(1 if unexplained else 0)
