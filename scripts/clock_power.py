#!/usr/bin/env python3
# Clock network power by part

import argparse
import json
import re
import sys
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("tree buffers", "padding buffers", "delay cells", "clock gates", "inverters", "other drivers")

parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off run folder, such as build/signoff/blonde_cfm-base")
parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference from sign-off's figures, percent")
arguments = parser.parse_args()
run = Path(arguments.run)
checks = []


def stop(message):
    print(f"FAIL clock_power: {message}", flush=True)
    sys.exit(1)


def report(name, passed, detail):
    checks.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def part_of(name, cell):
    if cell.startswith("sg13g2_buf_"):
        return "padding buffers" if name.startswith("clkpad_") else "tree buffers"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith("sg13g2_inv_"):
        return "inverters"
    return "other drivers"


# Read sign-off's figures
print(f"clock_power: {run}", flush=True)
try:
    figures = json.loads(read_text(run / "report.json"))["figures"]
    clock_figure = float(figures["clock_power_mw"])
    total_figure = float(figures["power_mw"])
except (ValueError, KeyError, TypeError) as error:
    stop(f"no clock_power_mw and power_mw in {run / 'report.json'} ({error})")

# Read the clock and register groups
clock_drivers = set()
registers = set()
finished = False
for number, line in enumerate(read_text(run / "power" / "clocks.log").splitlines(), 1):
    match = re.fullmatch(r"GROUP (clock|sequential) (\S+)", line)
    if match:
        (clock_drivers if match.group(1) == "clock" else registers).add(match.group(2))
    elif line == "SCRIPT FINISHED":
        finished = True
    elif not re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
        stop(f"power/clocks.log line {number} not understood: {line[:80]}")
if not finished or not clock_drivers:
    stop(f"power/clocks.log is not whole ({len(clock_drivers)} clock drivers, no SCRIPT FINISHED line)")
print(f"clock_power: {len(clock_drivers)} clock drivers, {len(registers)} sequential instances", flush=True)

# Read every instance's power
instances = {}
lines = read_text(run / "power" / "instances.tsv").splitlines()
if not lines or lines[0].split("\t") != TABLE_HEADER:
    stop("power/instances.tsv has no header line " + " ".join(TABLE_HEADER))
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(TABLE_HEADER):
            raise ValueError
        instances[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    except ValueError:
        stop(f"power/instances.tsv line {number} not understood: {line[:80]}")
if len(instances) != len(lines) - 1:
    stop(f"power/instances.tsv names {len(lines) - 1 - len(instances)} instances twice")
print(f"clock_power: {len(instances)} instances", flush=True)

# Find the parasitics and libraries that power was computed with
# Paths inside the recorded run folder are taken from the folder given, so
# that a copied run can be read.
script = read_text(run / "power" / "power.tcl")
here = re.search(r'set ::so::here "([^"]+)"', script)
spef = re.search(r'set ::so::spef "([^"]+)"', script)
libraries = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]", script)
if not (here and spef and libraries):
    stop("power/power.tcl does not name its SPEF and libraries")
recorded = Path(here.group(1)).parent


def relocate(path):
    path = Path(path)
    return run / path.relative_to(recorded) if path.is_relative_to(recorded) else path


# Read the input pins' capacitance
capacitance = {}
for library in re.findall(r'"([^"]+)"', libraries.group(1)):
    path = relocate(library)
    stack = []
    unit = None
    for line in read_text(path).splitlines():
        match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", line)
        if match:
            unit = {"pf": 1.0, "ff": 1e-3}.get(match.group(1).lower())
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append((group.group(1), group.group(2)))
        elif "{" in line:
            stack.append(("", ""))
        value = re.match(r"\s*capacitance\s*:\s*\"?([-0-9.eE+]+)", line)
        if value and stack and stack[-1][0] == "pin" and unit is not None:
            cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
            capacitance[(cell, stack[-1][1])] = float(value.group(1)) * unit
        del stack[len(stack) - min(line.count("}"), len(stack)):]
    if unit is None:
        stop(f"{path} has no capacitive_load_unit")
print(f"clock_power: pin capacitance of {len(capacitance)} pins from the libraries", flush=True)

# Read each clock net's wire capacitance and loads
# The file states PIN_CAP NONE, so a net's total is its wire alone.
spef_path = relocate(spef.group(1))
print(f"clock_power: reading {spef_path}", flush=True)
names = {}
nets = {}
scale = None
pin_caps_excluded = False
section = None
driver = None
wire = 0.0
loads = []
try:
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*DESIGN_FLOW"):
                pin_caps_excluded = '"PIN_CAP NONE"' in line
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                wire = float(words[2])
                driver = None
                loads = []
            elif line.startswith("*CAP") or line.startswith("*RES"):
                if section == "net" and driver is not None:
                    nets[driver] = (wire * scale, loads)
                section = None
            elif not line.strip() or line.startswith("*PORTS"):
                section = None
            elif section == "names":
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif section == "net" and line.startswith("*I "):
                words = line.split()
                instance, pin = words[1].rsplit(":", 1)
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if words[2] == "O":
                    driver = names.get(instance, instance.lstrip("*"))
                else:
                    loads.append((names.get(instance, instance.lstrip("*")), cell, pin))
except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
    stop(f"cannot read {spef_path}: {error}")
if scale is None or not pin_caps_excluded or not nets:
    stop(f"{spef_path} has no C_UNIT, no PIN_CAP NONE or no nets")
print(f"clock_power: {len(nets)} driven nets in the SPEF", flush=True)

# Add up the clock drivers by part
# A driver's switching power charges its output net, so it is split between
# the wire and the load pins in proportion to their capacitance.
rows = {part: {"cells": 0, "internal": 0.0, "switching": 0.0, "wire": 0.0, "leakage": 0.0, "total": 0.0}
        for part in PARTS}
pin_shares = {"tree inputs": 0.0, "flop clock pins": 0.0, "spare flop clock pins": 0.0, "macro clock pins": 0.0,
              "other pins": 0.0}
for name in sorted(clock_drivers):
    if name not in instances:
        stop(f"clock driver {name} is not in power/instances.tsv")
    cell, internal, switching, leakage, total = instances[name]
    row = rows[part_of(name, cell)]
    row["cells"] += 1
    row["internal"] += internal
    row["switching"] += switching
    row["leakage"] += leakage
    row["total"] += total
    if switching == 0.0:
        continue
    if name not in nets:
        stop(f"clock driver {name} switches {switching:.3g} mW but drives no net of the SPEF")
    wire, net_loads = nets[name]
    pins = {}
    for load, load_cell, pin in net_loads:
        if (load_cell, pin) not in capacitance:
            stop(f"no capacitance of {load_cell}/{pin} in the libraries")
        if load in clock_drivers:
            kind = "tree inputs"
        elif load in registers and load_cell.startswith("sg13g2_") and load.startswith("spare_"):
            kind = "spare flop clock pins"
        elif load in registers and load_cell.startswith("sg13g2_"):
            kind = "flop clock pins"
        elif load in registers:
            kind = "macro clock pins"
        else:
            kind = "other pins"
        pins[kind] = pins.get(kind, 0.0) + capacitance[(load_cell, pin)]
    load = wire + sum(pins.values())
    if load <= 0.0:
        stop(f"clock driver {name} switches {switching:.3g} mW into no capacitance")
    row["wire"] += switching * wire / load
    for kind, value in pins.items():
        pin_shares[kind] += switching * value / load

# Add up the registers' internal power
# A flop's internal power is not split by pin in the table, so this is the
# whole flop's, of which its clock pin takes most.
flops = [instances[name] for name in registers if name in instances and instances[name][0].startswith("sg13g2_")]
missing = [name for name in registers if name not in instances]
if missing:
    stop(f"register {missing[0]} is not in power/instances.tsv ({len(missing)} missing)")

# Print the table
print()
print(f"{'part':26} {'cells':>6} {'internal':>9} {'switching':>9} {'of it wire':>10} {'leakage':>8} {'total':>8}")
summed = {key: sum(row[key] for row in rows.values()) for key in ("cells", "internal", "switching", "wire", "leakage", "total")}
for part, row in list(rows.items()) + [("clock network", summed)]:
    print(f"{part:26} {row['cells']:6} {row['internal']:9.3f} {row['switching']:9.3f} {row['wire']:10.3f} "
          f"{row['leakage']:8.4f} {row['total']:8.3f}")
print(f"{'sign-off clock_power_mw':26} {'':6} {'':9} {'':9} {'':10} {'':8} {clock_figure:8.3f}")
print(f"{'registers (internal)':26} {len(flops):6} {sum(flop[1] for flop in flops):9.3f}")
print()
print("Power in mW at sign-off's power corner. Padding buffers are the sg13g2_buf_* cells named clkpad_*, "
      "delay cells are sg13g2_dlygate*.")
print("Switching into the load pins, mW: " + ", ".join(f"{kind} {value:.3f}" for kind, value in pin_shares.items()))

# Give the spares' own share
# A spare's power is its own row of the table. Its share of the clock network
# is the switching into the spare flops' clock pins.
spares = [values for name, values in instances.items() if name.startswith("spare_")]
spare_flops = [instances[name] for name in registers if name.startswith("spare_") and name in instances]
print(f"Spares: {len(spares)} instances, {sum(values[4] for values in spares):.3f} mW in all "
      f"({len(spare_flops)} flops {sum(values[4] for values in spare_flops):.3f} mW, leakage "
      f"{sum(values[3] for values in spares):.4f} mW); of the clock network "
      f"{pin_shares['spare flop clock pins']:.3f} mW into their clock pins")
print()

# Compare with sign-off's figures
difference = 100.0 * (summed["total"] - clock_figure) / clock_figure
report("clock network", abs(difference) <= arguments.tolerance,
       f"{summed['total']:.3f} mW over the parts against clock_power_mw {clock_figure:.3f} mW, "
       f"{difference:+.3f}% (within {arguments.tolerance}%)")
everything = sum(values[4] for values in instances.values())
difference = 100.0 * (everything - total_figure) / total_figure
report("whole table", abs(difference) <= arguments.tolerance,
       f"{everything:.3f} mW over {len(instances)} instances against power_mw {total_figure:.3f} mW, "
       f"{difference:+.3f}% (within {arguments.tolerance}%)")

failed = len(checks) - sum(checks)
print(f"{sum(checks)} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
