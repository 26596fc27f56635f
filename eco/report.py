# ECO change count against the base

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb

from cells import read_cells
from cones import Keys, Netlist, clean

UNCOUNTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
CLOCK_PORTS = ("pclk", "reg_clk")

parser = argparse.ArgumentParser()
parser.add_argument("base", help="the routed base database")
parser.add_argument("eco", help="the ECO's final database")
parser.add_argument("--limit", type=float, default=1.0, help="added and moved cells, in percent of the base")
parser.add_argument("--report", required=True, help="JSON file to write")
arguments = parser.parse_args()
keys = Keys(read_cells())
failures = []


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    return {clean(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().getType() not in UNCOUNTED}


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


print(f"report: {arguments.base} against {arguments.eco}", flush=True)
base_block = read(arguments.base)
eco_block = read(arguments.eco)
base = cells(base_block)
eco = cells(eco_block)

# Count the changes
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
resized = sorted(name for name in set(base) & set(eco)
                 if base[name].getMaster().getName() != eco[name].getMaster().getName())
moved = sorted(name for name in set(base) & set(eco)
               if base[name].getLocation() != eco[name].getLocation() or base[name].getOrient() != eco[name].getOrient())
share = 100.0 * (len(added) + len(moved)) / len(base)
lines = [
    f"base: {len(base)} placed instances, every instance but fill",
    f"added: {len(added)}",
    f"removed: {len(removed)}",
    f"resized: {len(resized)}",
    f"moved: {len(moved)}",
    f"added and moved: {len(added) + len(moved)}, {share:.2f}% of the base (at most {arguments.limit:g}%)",
]
if share > arguments.limit:
    failures.append(f"added and moved cells are {share:.2f}% of the base")

# Check the macros and the clock tree
macros_moved = [name for name, inst in base.items() if inst.getMaster().isBlock()
                and (name not in eco or eco[name].getLocation() != inst.getLocation())]
if macros_moved:
    failures.append(f"macros moved: {', '.join(macros_moved)}")
base_tree, base_sinks = clock_tree(base_block)
eco_tree, eco_sinks = clock_tree(eco_block)
tree_changed = sorted(name for name, inst in base_tree.items() if name not in eco_tree
                      or eco_tree[name].getMaster().getName() != inst.getMaster().getName()
                      or eco_tree[name].getLocation() != inst.getLocation())
tree_changed += sorted(set(eco_tree) - set(base_tree))
lost_sinks = sorted(sink for sink in base_sinks - eco_sinks if sink.split("/")[0] in eco)
lines.append(f"clock tree: {len(base_tree)} cells, {len(tree_changed)} changed, "
             f"{len(eco_sinks - base_sinks)} sinks added, {len(lost_sinks)} lost by kept cells")
if tree_changed:
    failures.append(f"clock tree cells changed: {', '.join(tree_changed[:10])}")
if lost_sinks:
    failures.append(f"clock sinks lost: {', '.join(lost_sinks[:10])}")

for line in lines + [f"error: {failure}" for failure in failures]:
    print(f"report: {line}", flush=True)
Path(arguments.report).write_text(json.dumps({
    "base_instances": len(base),
    "counted": "every instance but fill cells",
    "added": added,
    "removed": removed,
    "resized": resized,
    "moved": moved,
    "added_and_moved_percent": round(share, 3),
    "limit_percent": arguments.limit,
    "clock_sinks_added": sorted(eco_sinks - base_sinks),
    "failures": failures,
}, indent=1))
sys.exit(1 if failures else 0)
