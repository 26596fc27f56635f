# ECO change count and spare use against the base

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb

from cells import read_cells
from cones import Keys, Netlist, clean

FILL = "CORE_SPACER"
CLOCK_PORTS = ("pclk", "reg_clk")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
# Pins that a spare flop keeps on its leaf, reset and chain while it is free
KEPT_PINS = ("CLK", "RESET_B", "SET_B", "SCE", "SCD")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")
LINK_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dly\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("base", help="the routed base database")
parser.add_argument("eco", help="the ECO's final database")
parser.add_argument("--previous", help="the revision that this one was edited from, when it is not the base")
parser.add_argument("--report", required=True, help="JSON file to write")
arguments = parser.parse_args()
keys = Keys(read_cells())
failures = []


def read(path):
    print(f"report: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    return {clean(inst.getName()): inst for inst in block.getInsts()}


# Find the clock tree's cells and sinks
# A net belongs to the tree when its key is a clock port or a clock gate's
# output, through any number of buffers.
def clock_tree(block):
    netlist = Netlist(block, keys)
    drivers = {}
    sinks = set()
    for net in block.getNets():
        key = keys.keys[netlist.key(net)]
        if not ((key[0] == "port" and key[1] in CLOCK_PORTS) or (key[0] == "state" and key[2] == "GCLK")):
            continue
        for iterm in net.getITerms():
            name = f"{clean(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                drivers[clean(iterm.getInst().getName())] = iterm.getInst()
            elif iterm.getMTerm().getName() in ("CLK", "A_CLK"):
                sinks.add(name)
    return drivers, sinks


# Tell which cells are free
# A cell is free when its inputs are on tie nets and its output drives
# nothing, so a spare diode is free while its pin is tied. A flop keeps its
# clock, reset and scan pins, and its output may feed the next flop's scan
# input or a scan-out pin.
def tie_nets(block):
    nets = set()
    for inst in block.getInsts():
        if inst.getMaster().getName() in TIE_MASTERS:
            nets.update(iterm.getNet().getName() for iterm in inst.getITerms()
                        if iterm.isOutputSignal() and iterm.getNet() is not None)
    return nets


def is_free(inst, ties):
    master = inst.getMaster()
    if master.getType() == "CORE_ANTENNACELL" and not inst.getName().startswith("spare_"):
        return False
    if master.getType() not in ("CORE", "CORE_ANTENNACELL") or master.getName() in TIE_MASTERS:
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and pin not in KEPT_PINS:
            if net is None or net.getName() not in ties:
                return False
        elif iterm.isOutputSignal() and net is not None and not scan_only(net, inst):
            return False
    return True


# Tell a net that reaches only scan data pins and scan outputs
# A chain link may pass through buffers or delay cells that the shift mode's
# hold repair or the restitch put on it; they are followed.
def scan_only(net, driver, depth=0):
    if any(not SCAN_OUT.match(bterm.getName()) for bterm in net.getBTerms()):
        return False
    for other in net.getITerms():
        if other.getInst() == driver or not other.isInputSignal():
            continue
        if other.getMTerm().getName() == "SCD":
            continue
        master = other.getInst().getMaster().getName()
        if depth < 8 and LINK_CELL.match(master):
            outputs = [o for o in other.getInst().getITerms() if o.isOutputSignal() and o.getNet() is not None]
            if all(scan_only(o.getNet(), other.getInst(), depth + 1) for o in outputs):
                continue
        return False
    return True


def free_cells(block):
    ties = tie_nets(block)
    return {clean(inst.getName()) for inst in block.getInsts() if is_free(inst, ties)}


# Region and type of a spare, from spare_<region>_<type>_<n>
def region_of(name, master):
    short = master.removeprefix("sg13g2_")
    body = name.removeprefix("spare_")
    at = body.find(f"_{short}_")
    return body[:at] if at > 0 else body.split("_")[0]


def table(names, block_cells):
    rows = collections.Counter()
    for name in names:
        master = block_cells[name].getMaster().getName()
        rows[(master.removeprefix("sg13g2_"), region_of(name, master))] += 1
    return rows


print(f"report: {arguments.eco} against {arguments.base}", flush=True)
base_block = read(arguments.base)
eco_block = read(arguments.eco)
base = cells(base_block)
eco = cells(eco_block)
fill = sum(1 for inst in base.values() if inst.getMaster().getType() == FILL)

# Count the changes, fill included
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
resized = sorted(name for name in set(base) & set(eco)
                 if base[name].getMaster().getName() != eco[name].getMaster().getName())
moved = sorted(name for name in set(base) & set(eco)
               if base[name].getLocation() != eco[name].getLocation() or base[name].getOrient() != eco[name].getOrient())
lines = [
    f"base: {len(base)} instances, {fill} of them fill",
    f"added: {len(added)}",
    f"removed: {len(removed)}",
    f"resized: {len(resized)}",
    f"moved: {len(moved)}",
]
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        failures.append(f"{len(names)} cells {kind}, such as {', '.join(names[:5])}")

# Count the rewired nets
def net_pins(block):
    pins = {}
    for net in block.getNets():
        if not net.isSpecial():
            pins[clean(net.getName())] = frozenset(
                [f"{clean(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                + [bterm.getName() for bterm in net.getBTerms()])
    return pins


base_pins = net_pins(base_block)
eco_pins = net_pins(eco_block)
rewired = sorted(name for name, pins in eco_pins.items() if base_pins.get(name) != pins)
lines.append(f"nets rewired or new: {len(rewired)}")

# Check the power grid
def grid(block):
    shapes = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName() if via else "via"
                else:
                    layer = box.getTechLayer().getName()
                shapes.add((net.getName(), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


base_grid = grid(base_block)
grid_changes = base_grid ^ grid(eco_block)
lines.append(f"power grid: {len(base_grid)} shapes, {len(grid_changes)} differ")
if grid_changes:
    failures.append(f"power grid shapes differ, such as {sorted(grid_changes)[:3]}")

# Check the clock tree
base_tree, base_sinks = clock_tree(base_block)
eco_tree, eco_sinks = clock_tree(eco_block)
tree_changed = sorted(name for name, inst in base_tree.items() if name not in eco_tree
                      or eco_tree[name].getMaster().getName() != inst.getMaster().getName()
                      or eco_tree[name].getLocation() != inst.getLocation())
tree_changed += sorted(set(eco_tree) - set(base_tree))
lost_sinks = sorted(base_sinks - eco_sinks)
lines.append(f"clock tree: {len(base_tree)} cells, {len(tree_changed)} changed, "
             f"{len(eco_sinks - base_sinks)} sinks added, {len(lost_sinks)} lost")
if tree_changed:
    failures.append(f"clock tree cells changed: {', '.join(tree_changed[:10])}")
if eco_sinks != base_sinks:
    failures.append(f"clock sinks differ from the base: {', '.join(sorted(eco_sinks ^ base_sinks)[:10])}")

# Sort the spares into used and free
base_free = free_cells(base_block)
eco_free = free_cells(eco_block)
spares = {name for name in base if name.startswith("spare_") and base[name].getMaster().getName() not in TIE_MASTERS}
ties = sum(1 for name in base if name.startswith("spare_") and base[name].getMaster().getName() in TIE_MASTERS)
used = sorted(spares - eco_free)
left = sorted(spares & eco_free)
freed = sorted(name for name in eco_free - base_free if name in base and name not in spares)
previous = set()
if arguments.previous:
    previous_free = free_cells(read(arguments.previous))
    previous = {name for name in spares if name not in previous_free}
lines.append(f"spares: {len(spares)} in the base, {len(used)} used, {len(left)} free; "
             f"{len(freed)} function cells freed; {ties} spare tie cells")
if not spares:
    failures.append("the base holds no spare cell named spare_*")
used_rows = table(used, base)
left_rows = table(left, base)
earlier_rows = table(previous & set(used), base)
lines.append(f"{'type':<16} {'region':<12} {'used':>5} {'before':>7} {'free':>5}")
for type_name, region in sorted(set(used_rows) | set(left_rows)):
    lines.append(f"{type_name:<16} {region:<12} {used_rows[(type_name, region)]:>5} "
                 f"{earlier_rows[(type_name, region)]:>7} {left_rows[(type_name, region)]:>5}")
for name in freed:
    lines.append(f"freed: {name} ({eco[name].getMaster().getName()})")

for line in lines + [f"error: {failure}" for failure in failures]:
    print(f"report: {line}", flush=True)
Path(arguments.report).write_text(json.dumps({
    "base_instances": len(base),
    "counted": "every instance, fill included",
    "added": added,
    "removed": removed,
    "resized": resized,
    "moved": moved,
    "nets_rewired": len(rewired),
    "clock_sinks_added": sorted(eco_sinks - base_sinks),
    "spares_used": {name: base[name].getMaster().getName() for name in used},
    "spares_used_before": sorted(previous & set(used)),
    "spares_free": {name: base[name].getMaster().getName() for name in left},
    "cells_freed": {name: eco[name].getMaster().getName() for name in freed},
    "failures": failures,
}, indent=1))
sys.exit(1 if failures else 0)
