import json
import math
import os
import shutil
import subprocess
import sys
from collections import defaultdict

# The table's total must be within this fraction of sign-off's power figure
TOLERANCE = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = {
    "clock_buffer": "clock buffers and inverters",
    "register": "flip-flops and latches",
    "memory": "memories",
    "clock_gate": "clock gates",
    "buffer": "data buffers and inverters",
    "logic": "other logic",
    "other": "ties, fill and antenna cells",
}
TOP_LEVEL = "top level"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# INPUTS
# Sign-off's folder, or each input on its own
folder = os.environ.get("SIGNOFF_DIR", "build/signoff/consett_sync")
inputs = {
    "POWER_TABLE": os.environ.get("POWER_TABLE", os.path.join(folder, "power/instances.tsv")),
    "SIGNOFF_REPORT": os.environ.get("SIGNOFF_REPORT", os.path.join(folder, "report.json")),
    "DESIGN_DB": os.environ.get("DESIGN_DB", os.path.join(folder, "layout/final.odb")),
    "SPEF": os.environ.get("SPEF", os.path.join(folder, "parasitics/slow_1p08V_125C.spef")),
}
work = os.environ.get("WORK", "build/power")
threads = os.environ.get("THREADS", "4")
descriptions = {
    "POWER_TABLE": "power table",
    "SIGNOFF_REPORT": "sign-off report",
    "DESIGN_DB": "layout",
    "SPEF": "slow-corner parasitics",
}
missing = [name for name, path in inputs.items() if not os.path.isfile(path)]
for name in missing:
    print(f"FAIL no {descriptions[name]} at {inputs[name]} ({name})")
if missing:
    sys.exit(1)
for name, path in inputs.items():
    print(f"{descriptions[name]:22s} {path}")

# SIGN-OFF'S POWER FIGURE
try:
    with open(inputs["SIGNOFF_REPORT"]) as file:
        report = json.load(file)
    signoff_mw = report["figures"]["power_mw"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read figures.power_mw from {inputs['SIGNOFF_REPORT']}: {error!r}")
if not isinstance(signoff_mw, (int, float)) or not math.isfinite(signoff_mw) or signoff_mw <= 0:
    fail(f"power_mw in {inputs['SIGNOFF_REPORT']} is {signoff_mw!r}, not a positive number")

# POWER TABLE
power = {}
table_cell = {}
try:
    with open(inputs["POWER_TABLE"]) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{inputs['POWER_TABLE']} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{inputs['POWER_TABLE']} line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{inputs['POWER_TABLE']} line {number} has a power that is not a number: {line!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{inputs['POWER_TABLE']} line {number} has a power that is not finite: {line!r}")
            instance = fields[0]
            if instance in power:
                fail(f"{inputs['POWER_TABLE']} line {number} repeats instance {instance}")
            power[instance] = values[3] * 1e3
            table_cell[instance] = fields[1]
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {inputs['POWER_TABLE']}: {error!r}")
if not power:
    fail(f"{inputs['POWER_TABLE']} has no rows")
table_mw = sum(power.values())
table_rows = len(power)

# LAYOUT AND CLOCK NETWORK
# The layout's cells and clock network, and the clock gates' timing at the slow corner, from
# report_power.tcl
if shutil.which("openroad") is None:
    fail("openroad is not on the PATH")
os.makedirs(work, exist_ok=True)
structure_path = os.path.join(work, "structure.tsv")
log_path = os.path.join(work, "report_power.log")
if os.path.exists(structure_path):
    os.remove(structure_path)
environment = dict(os.environ, DESIGN_DB=inputs["DESIGN_DB"], SPEF=inputs["SPEF"], STRUCTURE=structure_path)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "report_power.tcl")
command = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", script]
try:
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=900).returncode
except subprocess.TimeoutExpired:
    fail(f"report_power.tcl ran past 900 s, log in {log_path}")
with open(log_path) as log:
    log_lines = log.read().splitlines()
for line in log_lines:
    if line.startswith("FAIL"):
        print(line)
if status != 0 or any(line.startswith("FAIL") for line in log_lines):
    fail(f"report_power.tcl ended with status {status}, log in {log_path}")

units = set()
cells = {}
gates = {}
ended = False
if not os.path.isfile(structure_path):
    fail(f"report_power.tcl wrote no {structure_path}, log in {log_path}")
with open(structure_path) as file:
    for number, text in enumerate(file, start=1):
        fields = text.rstrip("\n").split("\t")
        try:
            if fields[0] == "unit" and len(fields) == 2:
                units.add(fields[1])
            elif fields[0] == "cell" and len(fields) == 9 and fields[3] in KINDS:
                name, master, kind, module_unit, clock, level, loads, gate = fields[1:]
                cells[name] = {
                    "master": master,
                    "kind": kind,
                    "module_unit": module_unit,
                    "clock": clock,
                    "level": int(level),
                    "loads": int(loads),
                    "gate": gate,
                }
            elif fields[0] == "gate" and len(fields) == 8:
                name, clock, level, direct, through, arrival, slack = fields[1:]
                gates[name] = {
                    "clock": clock,
                    "level": int(level),
                    "direct": int(direct),
                    "through": int(through),
                    "arrival": float(arrival),
                    "slack": float(slack),
                }
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{structure_path} line {number} does not parse: {text!r}")
if not ended:
    fail(f"{structure_path} ends early")

# TABLE AGAINST LAYOUT
failures = []
unknown = [name for name in power if name not in cells]
absent = [name for name in cells if name not in power]
renamed = [name for name in power if name in cells and cells[name]["master"] != table_cell[name]]
for names, what in (
    (unknown, "rows of the power table name no instance of the layout"),
    (absent, "instances of the layout have no row in the power table"),
    (renamed, "rows of the power table give another cell than the layout"),
):
    if names:
        failures.append(f"{len(names)} {what}, such as {names[0]}")
for name in unknown:
    cells[name] = {"master": table_cell[name], "kind": "other", "module_unit": "-", "clock": "-", "level": 0,
                   "loads": 0, "gate": "-"}
for name in absent:
    power[name] = 0.0


def share(milliwatts):
    return 100 * milliwatts / table_mw if table_mw else 0.0


def line(values, widths):
    return "  ".join(f"{value:<{width}}" if position == 0 else f"{value:>{width}}"
                     for position, (value, width) in enumerate(zip(values, widths)))


# POWER BY KIND
count = defaultdict(int)
milliwatts = defaultdict(float)
for name, cell in cells.items():
    count[cell["kind"]] += 1
    milliwatts[cell["kind"]] += power[name]
clock_tree = {name: cell for name, cell in cells.items() if cell["kind"] == "clock_buffer"}
dummy = [name for name, cell in clock_tree.items() if cell["loads"] == 0]
master_count = defaultdict(int)
for cell in clock_tree.values():
    master_count[cell["master"]] += 1
delay_cells = [name for name, cell in cells.items() if cell["kind"] == "buffer" and "dlygate" in cell["master"]]

print("\nPOWER BY KIND")
widths = (40, 8, 8, 7)
print(line(("kind", "cells", "mW", "share"), widths))
for kind, label in KINDS.items():
    print(line((label, f"{count[kind]:,}", f"{milliwatts[kind]:.2f}", f"{share(milliwatts[kind]):.1f}%"), widths))
    if kind == "clock_buffer":
        master, most = max(master_count.items(), key=lambda item: item[1]) if master_count else ("-", 0)
        dummy_mw = sum(power[name] for name in dummy)
        print(line((f"  of which {master}", f"{most:,}", f"{sum(power[n] for n, c in clock_tree.items() if c['master'] == master):.2f}", ""), widths))
        print(line(("  of which dummy loads", f"{len(dummy):,}", f"{dummy_mw:.2f}", ""), widths))
    if kind == "buffer":
        print(line(("  of which delay cells", f"{len(delay_cells):,}", f"{sum(power[n] for n in delay_cells):.2f}", ""), widths))
print(line(("total", f"{len(cells):,}", f"{table_mw:.2f}", "100.0%"), widths))

# POWER BY UNIT
# A cell belongs to the unit whose instance name begins its own name. Clock tree cells take the
# name of the net they drive, so they sit at the top level unless the flow named them in a unit.
unit_count = defaultdict(int)
unit_mw = defaultdict(float)
unit_registers = defaultdict(int)
unit_register_mw = defaultdict(float)
moved = []
for name, cell in cells.items():
    prefix = name.split("/", 1)[0] if "/" in name else ""
    unit = prefix if prefix in units else TOP_LEVEL
    unit_count[unit] += 1
    unit_mw[unit] += power[name]
    if cell["kind"] == "register":
        unit_registers[unit] += 1
        unit_register_mw[unit] += power[name]
    if unit != TOP_LEVEL and cell["module_unit"] != unit:
        moved.append(name)

print("\nPOWER BY UNIT")
widths = (16, 8, 10, 12, 8, 7)
print(line(("unit", "cells", "registers", "register mW", "mW", "share"), widths))
for unit in sorted(unit_mw, key=lambda unit: -unit_mw[unit]):
    print(line((unit, f"{unit_count[unit]:,}", f"{unit_registers[unit]:,}", f"{unit_register_mw[unit]:.2f}",
                f"{unit_mw[unit]:.2f}", f"{share(unit_mw[unit]):.1f}%"), widths))
print(f"{len(moved)} cells named in a unit belong to another module of the layout "
      f"({sum(power[name] for name in moved):.3f} mW), counted here by name")

# CLOCK TREE
# Levels count clock cells from the port, so a cell driven by the port is at level 1. Loads are
# the input pins on a cell's output net, next-level cells and sinks alike.
network = {name: cell for name, cell in cells.items() if cell["kind"] in ("clock_buffer", "clock_gate")}
print("\nCLOCK TREE BY CLOCK")
widths = (6, 8, 12, 6, 8)
print(line(("clock", "buffers", "dummy loads", "gates", "mW"), widths))
for clock in ("clk", "pclk"):
    members = [name for name, cell in network.items() if cell["clock"] == clock]
    print(line((clock, f"{sum(1 for n in members if n in clock_tree):,}", f"{sum(1 for n in members if n in dummy):,}",
                f"{sum(1 for n in members if n in gates)}", f"{sum(power[n] for n in members):.2f}"), widths))

print("\nCLOCK BUFFERS AND INVERTERS BY MASTER")
widths = (16, 8, 12, 8, 7)
print(line(("master", "cells", "dummy loads", "mW", "share"), widths))
for master in sorted(master_count, key=lambda master: -master_count[master]):
    members = [name for name, cell in clock_tree.items() if cell["master"] == master]
    total = sum(power[name] for name in members)
    print(line((master, f"{len(members):,}", f"{sum(1 for n in members if n in dummy):,}", f"{total:.2f}",
                f"{share(total):.1f}%"), widths))

print("\nCLOCK TREE BY LEVEL")
widths = (6, 8, 12, 6, 11, 10, 7, 8)
print(line(("level", "buffers", "dummy loads", "gates", "loads mean", "loads max", "over 8", "mW"), widths))
driving = [name for name in clock_tree if name not in dummy]
for level in sorted({cell["level"] for cell in network.values()}):
    members = [name for name, cell in network.items() if cell["level"] == level]
    loads = [network[name]["loads"] for name in members if name in driving]
    print(line((level, f"{sum(1 for n in members if n in clock_tree):,}", f"{sum(1 for n in members if n in dummy):,}",
                f"{sum(1 for n in members if n in gates)}",
                f"{sum(loads) / len(loads):.1f}" if loads else "-", max(loads) if loads else "-",
                sum(1 for load in loads if load > 8), f"{sum(power[n] for n in members):.2f}"), widths))
loads = [clock_tree[name]["loads"] for name in driving]
if not loads:
    failures.append("no clock buffer or inverter drives a load")
    loads = [0]
print(f"loads per buffer or inverter: mean {sum(loads) / len(loads):.2f}, max {max(loads)}, "
      f"{sum(1 for load in loads if load > 8)} of {len(loads)} over 8")
print(f"dummy loads (output drives nothing): {len(dummy)}, {sum(power[name] for name in dummy):.2f} mW")

# CLOCK GATES
# Sinks are the pins that the gate drives directly or through buffers below it, and the buffer
# levels count the deepest chain of clock buffers under the gate. Arrival and slack are the slow
# corner's in func mode.
below = defaultdict(list)
for name, cell in clock_tree.items():
    if cell["gate"] != "-":
        below[cell["gate"]].append(name)
print("\nCLOCK GATES, BY ENABLE SLACK")
widths = (56, 6, 7, 9, 7, 10, 9, 8, 9)
print(line(("gate", "level", "direct", "buffered", "levels", "arrival ns", "slack ns", "gate uW", "below mW"), widths))
for name in sorted(gates, key=lambda name: gates[name]["slack"]):
    gate = gates[name]
    depth = max((clock_tree[buffer]["level"] for buffer in below[name]), default=gate["level"]) - gate["level"]
    print(line((name, gate["level"], gate["direct"], gate["through"], depth, f"{gate['arrival']:.3f}",
                f"{gate['slack']:.3f}", f"{1e3 * power.get(name, 0.0):.2f}",
                f"{sum(power[buffer] for buffer in below[name]):.3f}"), widths))
if not gates:
    failures.append("no clock gate on the clock network")
under_gates = sum(len(buffers) for buffers in below.values())
under_gates_mw = sum(power[buffer] for buffers in below.values() for buffer in buffers)
print(f"{under_gates} clock buffers and inverters below gates, {under_gates_mw:.2f} mW")

# TOTAL AGAINST SIGN-OFF
difference = (table_mw - signoff_mw) / signoff_mw
print(f"\ntable total {table_mw:.3f} mW over {table_rows:,} rows, sign-off's power_mw {signoff_mw:.3f} mW, "
      f"difference {100 * difference:+.3f}%")
if abs(difference) > TOLERANCE:
    failures.append(f"table total {table_mw:.3f} mW is {100 * abs(difference):.2f}% from sign-off's power_mw "
                    f"{signoff_mw:.3f} mW, over {100 * TOLERANCE:.0f}%")

# VERDICT
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
worst = min(gates, key=lambda name: gates[name]["slack"])
print(f"PASS table total {table_mw:.2f} mW within {100 * TOLERANCE:.0f}% of sign-off's power_mw {signoff_mw:.2f} mW")
print(f"PASS clock buffers and inverters {count['clock_buffer']:,} cells {milliwatts['clock_buffer']:.2f} mW, "
      f"flip-flops and latches {count['register']:,} cells {milliwatts['register']:.2f} mW, "
      f"memories {milliwatts['memory']:.2f} mW")
print(f"PASS clock tree {len(loads):,} buffers and inverters with loads, mean {sum(loads) / len(loads):.2f}, "
      f"max {max(loads)}, {len(dummy)} dummy loads {sum(power[name] for name in dummy):.2f} mW")
print(f"PASS {len(gates)} clock gates {milliwatts['clock_gate']:.2f} mW, worst enable slack {gates[worst]['slack']:.3f} ns "
      f"at {worst}")
