# Floorplan and scan check
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

from odb_block import read_block

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
PIN_EDGE_HALO_UM = 40.0
SIDE_GAP_UM = 10.0
WEST_CHANNEL_UM = 150.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
EMPTY_LAYER = "TopMetal2"
CONTEXT_NAME = re.compile(r"u_context\W+g_bank\[(\d)\]\W+u_row_([ab])\W+u_sram$")
ERROR_NAME = re.compile(r"u_error\W+g_bank\[(\d)\]\W+u_ram\W+u_sram$")
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9_]+)_(\d+)$")
SPARE_TIE_NAME = re.compile(r"^spare_tie_([a-z0-9]+)_(\d+)$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_FANOUT = 8
TIE_REACH_UM = 40.0
ISLAND_REACH_UM = 150.0
SPARSE_REACH_UM = 40.0
SPARSE_SPACING_UM = 200.0
SPARE_SHARE = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--scan", action="store_true", help="fail when the chains are not stitched")
parser.add_argument("--pin-order", default="flow/pin_order.csv")
parser.add_argument("--flow", default="flow")
parser.add_argument("--spares", default="flow/spares.csv", help="the spare plan")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
                    help="typical Liberty for the spares' leakage")
arguments = parser.parse_args()

database, block = read_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def um(value):
    return value / dbu


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


print(f"check_floorplan: {arguments.odb}", flush=True)
die = rect(block.getDieArea())
core = rect(block.getCoreArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Check that the design is placed
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
report("cells placed", bool(cells) and not unplaced, f"{len(cells) - len(unplaced)} of {len(cells)} cells placed")

# Find the notch
notch = None
for blockage in block.getBlockages():
    box = rect(blockage.getBBox())
    if not blockage.isSoft() and box[2] == die[2] and box[3] == die[3]:
        notch = box
if notch is None:
    report("notch", False, "no hard placement blockage at the north-east corner")
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(1)
width_share = (notch[2] - notch[0]) / (die[2] - die[0])
height_share = (notch[3] - notch[1]) / (die[3] - die[1])
report("notch size", abs(width_share - NOTCH_WIDTH_SHARE) < 0.01 and abs(height_share - NOTCH_HEIGHT_SHARE) < 0.01,
       f"{um(notch[2] - notch[0]):.2f} x {um(notch[3] - notch[1]):.2f} um, "
       f"{100 * width_share:.1f}% of the width by {100 * height_share:.1f}% of the height "
       f"of a {um(die[2]):.2f} x {um(die[3]):.2f} um die")

# Check the utilization over the L
# Cells that the placer's repair added are left out, so the figure is the one
# at the start of placement.
core_area = (core[2] - core[0]) * (core[3] - core[1])
notch_in_core = max(0, core[2] - max(core[0], notch[0])) * max(0, core[3] - max(core[1], notch[1]))
l_area = core_area - notch_in_core
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
physical = ("sg13g2_fill", "sg13g2_decap")
logic = [inst for inst in cells if not inst.getMaster().getName().startswith(physical)]
start_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in logic if inst.getSourceType() != "TIMING")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic)
start = 100.0 * (start_area + macro_area) / l_area
placed = 100.0 * (placed_area + macro_area) / l_area
report("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{start:.1f}% of the L's {l_area / dbu / dbu:.0f} um2 core at the start of placement "
       f"(target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}), {placed:.1f}% with repair buffers")

# Check the notch keep-outs
layers = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if rect(box) == notch:
        covered.add(box.getTechLayer().getName())
missing = [layer.getName() for layer in layers if layer.getName() not in covered]
report("notch routing blockage", not missing,
       f"{len(covered)} of {len(layers)} routing layers blocked" + (f", missing {missing}" if missing else ""))
in_notch = [inst.getName() for inst in cells if inst.isPlaced() and overlap(rect(inst.getBBox()), notch)]
report("notch empty", not in_notch, f"{len(in_notch)} cells in the notch" + (f", such as {in_notch[0]}" if in_notch else ""))
rows_in_notch = [row.getName() for row in block.getRows() if overlap(rect(row.getBBox()), notch)]
report("notch rows", not rows_in_notch, f"{len(rows_in_notch)} rows reach into the notch")
wired = set()
for net in block.getNets():
    boxes = [box for swire in net.getSWires() for box in swire.getWires()]
    if net.getWire() is not None:
        boxes += list(net.getWire().getGeometry())
    if any(overlap(rect(box), notch) for box in boxes):
        wired.add(net.getName())
report("notch unwired", not wired, f"{len(wired)} nets with wires in the notch" + (f": {sorted(wired)[:5]}" if wired else ""))

# Check the macros
context = {}
error = {}
for inst in macros:
    name = inst.getName().replace("\\", "")
    context_match = CONTEXT_NAME.search(name)
    error_match = ERROR_NAME.search(name)
    if context_match:
        context[(int(context_match.group(1)), context_match.group(2))] = inst
    elif error_match:
        error[int(error_match.group(1))] = inst
report("macros found", len(context) == 8 and len(error) == 4 and len(macros) == 12,
       f"{len(context)} context, {len(error)} error, {len(macros)} macros in all")


# Find where a macro's signal pins face once it is placed
def facing(inst):
    master = inst.getMaster()
    transform = inst.getTransform()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                outline = inst.getBBox()
                sides.add("south" if ys[0] == outline.yMin() else "north" if ys[1] == outline.yMax()
                          else "west" if xs[0] == outline.xMin() else "east" if xs[1] == outline.xMax()
                          else "inside")
    return "/".join(sorted(sides))


planned = {inst: ("south" if row == "a" else "north") for (bank, row), inst in context.items()}
planned.update({inst: ("south" if bank < 2 else "north") for bank, inst in error.items()})
wrong_orient = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MX")]
report("macro orientation", not wrong_orient,
       f"{len(macros) - len(wrong_orient)} of {len(macros)} in R0 or MX" + (f", not {wrong_orient}" if wrong_orient else ""))
wrong_facing = [f"{inst.getName()} faces {facing(inst)}" for inst, side in planned.items() if facing(inst) != side]
report("macro pin edges", not wrong_facing,
       f"rows A and error banks 0, 1 face south, rows B and banks 2, 3 north" + (f"; {wrong_facing}" if wrong_facing else ""))
grid = database.getTech().getManufacturingGrid()
loose = [inst.getName() for inst in macros
         if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")
         or inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid]
report("macro placement", not loose, f"FIRM and on the {grid / dbu:.3f} um grid" + (f", not {loose}" if loose else ""))

# Check the halos and the spacing
short_halo = []
for inst in macros:
    halo = inst.getHalo()
    if halo is None:
        short_halo.append(f"{inst.getName()} has none")
        continue
    depth = halo.yMin() if planned.get(inst) == "south" else halo.yMax()
    if um(depth) < PIN_EDGE_HALO_UM or um(min(halo.xMin(), halo.xMax())) < SIDE_GAP_UM / 2:
        short_halo.append(f"{inst.getName()} {um(depth):.1f} um")
report("macro halos", not short_halo, f"pin edges keep {PIN_EDGE_HALO_UM:.0f} um" + (f"; {short_halo}" if short_halo else ""))
keepouts = []
for inst in macros:
    box, halo = rect(inst.getBBox()), inst.getHalo()
    if halo is None:
        continue
    keepouts.append((box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()))
in_halo = [inst.getName() for inst in cells if inst.isPlaced() and any(overlap(rect(inst.getBBox()), k) for k in keepouts)]
report("halos empty", not in_halo, f"{len(in_halo)} cells in a macro or its halo" + (f", such as {in_halo[0]}" if in_halo else ""))
close = []
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = rect(first.getBBox()), rect(second.getBBox())
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        if max(gap_x, gap_y) < round(SIDE_GAP_UM * dbu):
            close.append(f"{first.getName()} and {second.getName()}")
report("macro spacing", not close, f"every pair at least {SIDE_GAP_UM:.0f} um apart" + (f"; {close}" if close else ""))
channel = um(min(inst.getBBox().xMin() for inst in macros) - core[0])
report("west channel", channel >= WEST_CHANNEL_UM, f"{channel:.1f} um west of the array (at least {WEST_CHANNEL_UM:.0f})")

# Check the pin sides against the committed order
with open(arguments.pin_order) as order_file:
    rows = list(csv.DictReader(line for line in order_file if not line.startswith("#")))
edges = {row["name"]: row["edge"] for row in rows}
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
off_edge = []
unlisted = [bterm.getName() for bterm in ports if bterm.getName() not in edges]
positions = {}
for bterm in ports:
    boxes = [rect(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    edge = edges.get(bterm.getName())
    if not boxes or edge is None:
        off_edge.append(f"{bterm.getName()} unplaced" if not boxes else bterm.getName())
        continue
    x1, y1, x2, y2 = boxes[0]
    on_edge = {
        "west": x1 == die[0],
        "south": y1 == die[1],
        "notch_west": x2 == notch[0] and y1 >= notch[1],
        "notch_south": y2 == notch[1] and x1 >= notch[0],
    }.get(edge, False)
    if not on_edge:
        off_edge.append(f"{bterm.getName()} not on {edge}")
    positions.setdefault(edge, []).append((int(next(row["order"] for row in rows if row["name"] == bterm.getName())),
                                           y1 if edge in ("west", "notch_west") else x1))
out_of_order = [edge for edge, pins in positions.items()
                if [position for _, position in sorted(pins)] != sorted(position for _, position in pins)]
report("pin sides", not off_edge and not unlisted and not out_of_order,
       f"{len(ports) - len(off_edge)} of {len(ports)} ports on their edge in the order of {arguments.pin_order}"
       + (f"; off: {off_edge[:5]}" if off_edge else "") + (f"; unlisted: {unlisted[:5]}" if unlisted else "")
       + (f"; out of order on {out_of_order}" if out_of_order else ""))


# Trace the scan chains from scan_in to scan_out
def is_scan_flop(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def passes_through(master):
    signals = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]
    inputs = [m for m in signals if m.getIoType() == "INPUT"]
    outputs = [m for m in signals if m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 or master.getName().startswith("sg13g2_dllrq")


# Follow buffers, inverters and lockup latches to the next scan input or scan_out
def next_stop(net):
    frontier = [net]
    for _ in range(6):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    return bterm.getName()
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SCD" and is_scan_flop(inst.getMaster()):
                    return inst
                if passes_through(inst.getMaster()):
                    following += [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
        frontier = following
    return None


def trace(bterm):
    flops = []
    stop = next_stop(bterm.getNet()) if bterm.getNet() else None
    while isinstance(stop, odb.dbInst) and stop not in flops:
        flops.append(stop)
        outputs = [stop.findITerm(pin) for pin in ("Q", "Q_N") if stop.findITerm(pin) and stop.findITerm(pin).getNet()]
        stops = [next_stop(iterm.getNet()) for iterm in outputs]
        stop = next((found for found in stops if found is not None), None)
    return flops, stop if isinstance(stop, str) else None


scan_flops = [inst for inst in cells if is_scan_flop(inst.getMaster())]
chains = []
for index in range(SCAN_CHAINS):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is not None:
        chains.append((index,) + trace(bterm))
stitched = [chain for chain in chains if chain[1] and chain[2]]
chained = sum(len(flops) for _, flops, _ in stitched)
if not stitched:
    detail = f"not stitched ({len(scan_flops)} scan flops, no chain reaches a scan_out port)"
    if arguments.scan:
        report("scan chains", False, detail)
    else:
        print(f"NOTE scan chains: {detail}; not judged without --scan", flush=True)
else:
    lengths = sorted(len(flops) for _, flops, _ in stitched)
    ends_match = all(end == f"scan_out[{index}]" for index, _, end in stitched)
    report("scan chains", len(stitched) == SCAN_CHAINS and ends_match and chained == len(scan_flops),
           f"{len(stitched)} of {SCAN_CHAINS} chains, {chained} of {len(scan_flops)} scan flops, "
           f"lengths {lengths[0]} to {lengths[-1]}" + ("" if ends_match else ", a chain ends on another scan_out"))

# Check the spare cells against their plan
def read_plan(path):
    tables, header, problems = [], None, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [], [f"cannot read {path}: {error}"]
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            header = None
            continue
        fields = line.strip().split(",")
        if header is None:
            header = fields
            tables.append([])
            continue
        if len(fields) != len(header):
            problems.append(f"line {number} unparsed")
            continue
        tables[-1].append(dict(zip(header, fields)))
    if len(tables) != 2:
        return [], [], problems + [f"{len(tables)} tables, not 2"]
    regions, types = tables
    for row in regions:
        if not row.get("points", "").isdigit():
            problems.append(f"region {row.get('region')} points '{row.get('points')}'")
    for row in types:
        if database.findMaster(row.get("cell", "")) is None:
            problems.append(f"type {row.get('type')} has no cell {row.get('cell')}")
        for region in regions:
            if not row.get(region.get("region"), "").isdigit():
                problems.append(f"type {row.get('type')} has no count for {region.get('region')}")
    return regions, types, problems


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Follow a net back through buffers, and through clock gates when asked
def root_net(net, through_gates=False):
    for _ in range(40):
        if net is None or net.getBTerms():
            return net
        driver = driver_of(net)
        if driver is None:
            return net
        master = driver.getMaster().getName()
        if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            net = driver.findITerm("A").getNet()
        elif through_gates and driver.findITerm("GCLK") is not None:
            net = driver.findITerm("CLK").getNet()
        else:
            return net
    return net


def pin_um(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return x / dbu, y / dbu


def clock_of(inst):
    net = root_net(inst.findITerm("CLK").getNet(), through_gates=True)
    return net.getName() if net is not None and net.getBTerms() else None


def leakage_table(path, cells):
    try:
        text = open(path).read()
    except OSError:
        return None
    table = {}
    for cell in cells:
        found = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{(.*?)cell_leakage_power\s*:\s*([0-9.eE+-]+)',
                          text, re.S)
        if found is None:
            return None
        table[cell] = float(found.group(2))
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    return table, unit.group(1) if unit else "unknown unit"


regions, types, plan_problems = read_plan(arguments.spares)
report("spare plan", bool(regions) and bool(types) and not plan_problems,
       f"{len(regions)} regions and {len(types)} cell types in {arguments.spares}"
       + (f"; {plan_problems[:5]}" if plan_problems else ""))
type_cells = {row["type"]: row["cell"] for row in types}
region_names = [row["region"] for row in regions]
spares = {}
ties = []
strays = []
for inst in insts:
    name = inst.getName()
    tie_match = SPARE_TIE_NAME.match(name)
    spare_match = SPARE_NAME.match(name)
    if tie_match:
        ties.append(inst)
    elif spare_match and spare_match.group(1) in region_names and spare_match.group(2) in type_cells:
        spares[inst] = (spare_match.group(1), spare_match.group(2), int(spare_match.group(3)))
    elif name.startswith("spare_"):
        strays.append(name)

# Compare the counts by region and type
planned_counts = {}
for row in regions:
    points = int(row["points"]) if row["points"].isdigit() else 0
    for row_type in types:
        count = points * int(row_type[row["region"]]) if row_type.get(row["region"], "").isdigit() else 0
        if count:
            planned_counts[(row["region"], row_type["type"])] = count
found_counts = {}
wrong_cell = []
for inst, (region, spare_type, _) in spares.items():
    found_counts[(region, spare_type)] = found_counts.get((region, spare_type), 0) + 1
    if inst.getMaster().getName() != type_cells[spare_type]:
        wrong_cell.append(f"{inst.getName()} is {inst.getMaster().getName()}")
count_misses = [f"{region} {spare_type} {found_counts.get((region, spare_type), 0)} of {count}"
                for (region, spare_type), count in sorted(planned_counts.items())
                if found_counts.get((region, spare_type), 0) != count]
count_misses += [f"{region} {spare_type} {count} not planned" for (region, spare_type), count in found_counts.items()
                 if (region, spare_type) not in planned_counts]
by_region = {}
for (region, _), count in found_counts.items():
    by_region[region] = by_region.get(region, 0) + count
missing_regions = [name for name in region_names if not by_region.get(name)]
report("spare count", bool(planned_counts) and not count_misses and not wrong_cell and not strays and not missing_regions,
       f"{len(spares)} of {sum(planned_counts.values())} planned spares, "
       + ", ".join(f"{name} {by_region.get(name, 0)}" for name in region_names)
       + (f"; {count_misses[:6]}" if count_misses else "") + (f"; wrong cell {wrong_cell[:3]}" if wrong_cell else "")
       + (f"; unparsed names {strays[:3]}" if strays else "")
       + (f"; no spares in {missing_regions}" if missing_regions else ""))
for region in region_names:
    print("  " + region + ": " + ", ".join(f"{spare_type} {count}" for (name, spare_type), count
                                             in sorted(found_counts.items()) if name == region), flush=True)

# Check the tied inputs and the open outputs
flop_types = {spare_type for spare_type in type_cells if spare_type.startswith("ff_")}
untied = []
tied_inputs = []
open_problems = []
for inst, (region, spare_type, _) in spares.items():
    if spare_type in flop_types:
        inputs = [inst.findITerm("D")]
    elif inst.getMaster().getName() in TIE_CELLS:
        continue
    else:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
                open_problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for iterm in inputs:
        net = iterm.getNet()
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
        if net is None or net.getBTerms() or len(drivers) != 1 \
                or not drivers[0].getMaster().getName() in TIE_CELLS:
            untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        else:
            tied_inputs.append(iterm)
report("spare ties", bool(tied_inputs) and not untied,
       f"{len(tied_inputs)} spare inputs on tie nets, {len(untied)} not" + (f": {untied[:5]}" if untied else ""))
spare_ties = [inst for inst in spares if inst.getMaster().getName() in TIE_CELLS]
report("spare outputs", not open_problems,
       f"outputs of {sum(1 for t in spares.values() if t[1] not in flop_types) - len(spare_ties)} spare logic cells open"
       + (f"; connected: {open_problems[:5]}" if open_problems else ""))

# Check each tie's fanout and reach
# The spare ties of the plan drive a load too, since sign-off counts a cell
# none of whose signal pins is connected as absent.
tie_problems = []
worst_reach = 0.0
for tie in ties + spare_ties:
    output = next((iterm for iterm in tie.getITerms() if iterm.isOutputSignal()), None)
    net = output.getNet() if output is not None else None
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
    if not loads or len(loads) > TIE_FANOUT:
        tie_problems.append(f"{tie.getName()} drives {len(loads)}")
    tie_x, tie_y = pin_um(output) if output is not None else (0, 0)
    for load in loads:
        load_x, load_y = pin_um(load)
        reach = abs(load_x - tie_x) + abs(load_y - tie_y)
        worst_reach = max(worst_reach, reach)
        if reach > TIE_REACH_UM:
            tie_problems.append(f"{tie.getName()} {reach:.1f} um from {load.getInst().getName()}")
report("spare tie reach", bool(ties) and not tie_problems,
       f"{len(ties)} ties and {len(spare_ties)} spare ties, each driving 1 to {TIE_FANOUT} inputs, the farthest {worst_reach:.1f} um away "
       f"(at most {TIE_REACH_UM:.0f}, pin to pin)" + (f"; {tie_problems[:5]}" if tie_problems else ""))

# Check that repair left the spare logic and its ties alone
loose = [inst.getName() for inst, spare in spares.items() if spare[1] not in flop_types and not inst.isDoNotTouch()]
loose += [tie.getName() for tie in ties if not tie.isDoNotTouch()]
loose += [iterm.getNet().getName() for iterm in tied_inputs if not iterm.getNet().isDoNotTouch()]
report("spare dont_touch", not loose, "spare logic, ties and tie nets marked dont_touch"
       + (f"; not {sorted(set(loose))[:5]}" if loose else ""))

# Check the spares' supply pins
# A dont_touch cell is out of reach of later global connections.
unsupplied = []
for inst in list(spares) + ties:
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        wanted = {"POWER": "VDD", "GROUND": "VSS"}.get(kind)
        if wanted and (iterm.getNet() is None or iterm.getNet().getName() != wanted):
            unsupplied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
report("spare supplies", not unsupplied, f"supply pins of {len(spares) + len(ties)} spares and ties on VDD and VSS"
       + (f"; {len(unsupplied)} not, such as {unsupplied[:3]}" if unsupplied else ""))

# Find the function's flops by clock and region
function_flops = [inst for inst in cells if inst.findITerm("RESET_B") is not None and inst not in spares
                  and inst.findITerm("CLK") is not None and inst.findITerm("CLK").getNet() is not None]
flop_clock = {inst: clock_of(inst) for inst in function_flops}
array_bottom = min(inst.getBBox().yMin() for inst in macros) if macros else 0
anchors = {}
region_flops = {}
for row in regions:
    if not row["anchor"]:
        continue
    pattern = re.compile(row["anchor"])
    members = [inst for inst in cells if inst not in spares and pattern.search(inst.getName().replace("\\", ""))
               and not (row["below_array"] == "yes" and inst.getLocation()[1] >= array_bottom)]
    if members:
        anchors[row["region"]] = (sum(inst.getLocation()[0] for inst in members) / len(members) / dbu,
                                  sum(inst.getLocation()[1] for inst in members) / len(members) / dbu)
    region_flops[row["region"]] = [inst for inst in members if inst in flop_clock]

# Check the spare flops' clock, reset and scan enable
pin_problems = []
flop_count = 0
scan_enable = root_net(block.findBTerm("scan_en").getNet()) if block.findBTerm("scan_en") else None
for inst, (region, spare_type, _) in spares.items():
    if spare_type not in flop_types:
        continue
    flop_count += 1
    clock = spare_type[len("ff_"):]
    peers = [flop for flop in region_flops.get(region, []) if flop_clock[flop] == clock] \
        or [flop for flop in function_flops if flop_clock[flop] == clock]
    clock_root = root_net(inst.findITerm("CLK").getNet())
    if clock_root is None or [bterm.getName() for bterm in clock_root.getBTerms()] != [clock]:
        pin_problems.append(f"{inst.getName()} CLK not on {clock} through buffers alone")
    reset_roots = {root_net(flop.findITerm("RESET_B").getNet()).getName() for flop in peers}
    reset = root_net(inst.findITerm("RESET_B").getNet())
    if reset is None or reset.getName() not in reset_roots:
        pin_problems.append(f"{inst.getName()} RESET_B on {reset.getName() if reset else 'nothing'}")
    enable = root_net(inst.findITerm("SCE").getNet())
    if enable is None or scan_enable is None or enable.getName() != scan_enable.getName():
        pin_problems.append(f"{inst.getName()} SCE on {enable.getName() if enable else 'nothing'}")
report("spare flop pins", flop_count > 0 and not pin_problems,
       f"{flop_count} spare flops on their clock's port through buffers, their region's reset and scan_en"
       + (f"; {pin_problems[:5]}" if pin_problems else ""))

# Check the islands and the sparse points
# The spares of one type are numbered point by point, so a spare's number over
# its type's count at each point gives its point.
island_problems = []
farthest = {}
sparse_points = {}
for inst, (region, spare_type, number) in spares.items():
    x, y = (value / dbu for value in inst.getLocation())
    if region in anchors:
        distance = math.hypot(x - anchors[region][0], y - anchors[region][1])
        farthest[region] = max(farthest.get(region, 0.0), distance)
    elif any(row["region"] == region and row["anchor"] for row in regions):
        island_problems.append(f"no anchor found for {region}")
    else:
        per_point = int(next((row[region] for row in types if row["type"] == spare_type), "1") or 1)
        sparse_points.setdefault(number // max(per_point, 1), []).append((x, y))
island_problems += [f"{region} {distance:.0f} um" for region, distance in farthest.items() if distance > ISLAND_REACH_UM]
centres = {number: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
           for number, points in sparse_points.items()}
for number, points in sparse_points.items():
    spread = max(math.hypot(p[0] - centres[number][0], p[1] - centres[number][1]) for p in points)
    if spread > SPARSE_REACH_UM:
        island_problems.append(f"sparse point {number} spreads {spread:.0f} um")
closest = min((math.hypot(a[0] - b[0], a[1] - b[1]) for i, a in centres.items() for j, b in centres.items() if i < j),
              default=float("inf"))
if closest < SPARSE_SPACING_UM:
    island_problems.append(f"two sparse points {closest:.0f} um apart")
report("spare islands", bool(farthest) and not island_problems,
       f"islands within {ISLAND_REACH_UM:.0f} um of their anchors (farthest {max(farthest.values(), default=0):.0f} um), "
       f"{len(centres)} sparse points at least {closest:.0f} um apart" + (f"; {island_problems[:5]}" if island_problems else ""))

# Check that each island's spare flops of one clock form one run of a chain
if stitched:
    runs = {}
    for index, flops, _ in stitched:
        for position, flop in enumerate(flops):
            if flop in spares and spares[flop][0] in anchors:
                runs.setdefault((spares[flop][0], spares[flop][1]), []).append((index, position))
    broken = [f"{region} {spare_type}" for (region, spare_type), places in runs.items()
              if len({index for index, _ in places}) != 1
              or max(p for _, p in places) - min(p for _, p in places) != len(places) - 1]
    report("spare chains", bool(runs) and not broken,
           f"{len(runs)} island runs, each consecutive in one chain" + (f"; broken: {broken}" if broken else ""))
else:
    print("NOTE spare chains: not stitched; not judged", flush=True)

# Check the spares' share of the placed instances
placed_insts = [inst for inst in cells if not inst.getMaster().getName().startswith(physical)]
spare_insts = list(spares) + ties
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spare_insts) / dbu / dbu
leakage = leakage_table(arguments.liberty, sorted({inst.getMaster().getName() for inst in spare_insts}))
if leakage is None:
    leakage_text = f"leakage not read, no Liberty with these cells at {arguments.liberty}"
else:
    table, unit = leakage
    leakage_text = f"leakage {sum(table[inst.getMaster().getName()] for inst in spare_insts) / 1e6:.3f} u{unit[1:] if unit.startswith('p') else unit} " \
        if False else f"leakage {sum(table[inst.getMaster().getName()] for inst in spare_insts):.0f} {unit} at typical"
share = len(spare_insts) / len(placed_insts) if placed_insts else 1.0
report("spare share", bool(spare_insts) and share <= SPARE_SHARE,
       f"{len(spares)} spares and {len(ties)} ties, {len(spare_insts)} of {len(placed_insts)} placed instances "
       f"({100 * share:.2f}%, at most {100 * SPARE_SHARE:.0f}%), {spare_area:.0f} um2, {leakage_text}")
for region in region_names:
    members = [inst for inst, spare in spares.items() if spare[0] == region] + \
        [tie for tie in ties if SPARE_TIE_NAME.match(tie.getName()).group(1) == region]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members) / dbu / dbu
    region_leakage = f", {sum(leakage[0][inst.getMaster().getName()] for inst in members):.0f} {leakage[1]}" if leakage else ""
    print(f"  {region}: {len(members)} cells with ties, {area:.0f} um2{region_leakage}", flush=True)

# Check the routing layers in the database
high_wires = set()
signal_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    signal_wires += 1
    for box in wire.getGeometry():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
            high_wires.add(layer.getName())
pin_layers = {box.getTechLayer().getName() for bterm in ports for bpin in bterm.getBPins() for box in bpin.getBoxes()}
report("signal layers", not high_wires and pin_layers <= set(SIGNAL_LAYERS),
       f"ports on {sorted(pin_layers)}, {signal_wires} routed signal nets"
       + (f", wires on {sorted(high_wires)}" if high_wires else ""))
empty_layer = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layers_used = [box.getTechLayer()] if not box.isVia() else []
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers_used = [via.getTopLayer(), via.getBottomLayer()]
            if any(layer is not None and layer.getName() == EMPTY_LAYER for layer in layers_used):
                empty_layer.append(net.getName())
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for box in bpin.getBoxes()}
report("empty top layer", not empty_layer and EMPTY_LAYER not in pin_layers | supply_pins,
       f"nothing drawn on {EMPTY_LAYER}" + (f"; supply wires on it in {sorted(set(empty_layer))}" if empty_layer else ""))
report("supply pins", supply_pins == {SUPPLY_PIN_LAYER},
       f"supply pins on {sorted(supply_pins) or 'no layer'} (planned {SUPPLY_PIN_LAYER})")

# Check the flow's own settings
settings = []
for script in ("floorplan.tcl", "place.tcl", "groute.tcl", "pdn.tcl"):
    with open(f"{arguments.flow}/{script}") as source:
        text = source.read()
    for top in re.findall(r"set_routing_layers[^\n]*-signal\s+\S+-(\S+)", text):
        if top not in SIGNAL_LAYERS:
            settings.append(f"{script} routes signals up to {top}")
    if script == "pdn.tcl" and EMPTY_LAYER in text:
        settings.append(f"pdn.tcl names {EMPTY_LAYER}")
    if script == "floorplan.tcl":
        for name, value in (("utilization", UTILIZATION / 100), ("notch_width_share", NOTCH_WIDTH_SHARE),
                            ("notch_height_share", NOTCH_HEIGHT_SHARE)):
            found = re.search(rf"set {name} (\S+)", text)
            if found is None or abs(float(found.group(1)) - value) > 1e-9:
                settings.append(f"floorplan.tcl sets {name} to {found.group(1) if found else 'nothing'}")
report("flow settings", not settings,
       f"signals up to Metal5, no {EMPTY_LAYER} in the grid, floorplan targets as planned" + (f"; {settings}" if settings else ""))

failed = len(results) - sum(results)
print(f"{sum(results)} passed, {failed} failed")
sys.exit(1 if failed else 0)
