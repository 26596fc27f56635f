# Clock tree report and fanout check

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MEMORIES = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
FANOUT_LIMIT = 8
LEAF_SINKS = 7
# pclk skew over flops at the slow corner, held near the 0.36 ns that run r17 reached
# (the specification's aim is 0.5 ns; release 1.0 had 1.18 ns)
PCLK_SKEW_LIMIT = 0.45
KINDS = ("flop", "gate", "memory")
CELL_KINDS = ("buffers", "delay cells", "clock gates", "inverters", "others")
REGIONS = ("north", "under the notch", "west channel", "south strip")
# Spare flops that an ECO may make port registers, and their window about the
# port registers' mean arrival, inside sign-off's 300 ps
PORT_SPARES = re.compile(r"spare_(input|registers)_.*")
PORT_SPARE_WINDOW = 0.25
CASE_PORTS = re.compile(r"scan_(en|mode|in\[\d+\])$")
DATA_PINS = ("D",)

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="a database with a clock tree")
parser.add_argument("--sdc", default="constraints/blonde_cfm_func.sdc")
parser.add_argument("--build", default="build/checks/clock")
parser.add_argument("--spef-dir", help="read CORNER.spef from here instead of extracting")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--corner", choices=sorted(CORNERS), help="measure one corner in this session")
parser.add_argument("--skew-limit", type=float, default=PCLK_SKEW_LIMIT, help="pclk skew over flops at slow, ns")
parser.add_argument("--latency-limit", type=float, help="pclk insertion delay (latest flop) at slow, ns")
parser.add_argument("--spare-window", type=float, default=PORT_SPARE_WINDOW,
                    help="largest distance of a port spare's arrival from the port registers' mean, ns")
arguments = parser.parse_args()
build = Path(arguments.build)


def is_diode(master):
    return "antenna" in master.getName()


def is_gate(master):
    return "lgcp" in master.getName()


def cell_kind(design, master):
    name = master.getName()
    if name.startswith("sg13g2_buf_"):
        return "buffers"
    if name.startswith("sg13g2_dlygate"):
        return "delay cells"
    if "lgcp" in name:
        return "clock gates"
    if design.isInverter(master):
        return "inverters"
    return "others"


def driven_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet(), f"{inst.getName()}/{iterm.getMTerm().getName()}"
    return None, None


# Find the registers on port paths
# Paths run from the data inputs through logic to a flop's D, and from a flop's
# Q through logic to an output. Scan ports are held by case analysis.
def port_registers(block, clock_ports):
    def is_flop(inst):
        return inst.findITerm("CLK") is not None and not is_gate(inst.getMaster())

    # Trace through logic, forward from nets to flops' data pins or back to flops' outputs
    def trace(nets, forward):
        found, seen = set(), set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if (iterm.isInputSignal() if forward else iterm.isOutputSignal()) is False or inst.getMaster().isBlock():
                    continue
                if is_flop(inst):
                    if not forward or iterm.getMTerm().getName() in DATA_PINS:
                        found.add(inst.getName())
                    continue
                if forward and is_gate(inst.getMaster()):
                    continue
                nets.extend(other.getNet() for other in inst.getITerms() if other.getNet() is not None
                            and (other.isOutputSignal() if forward else other.isInputSignal()))
        return found

    ports = [bterm for bterm in block.getBTerms() if bterm.getNet() is not None
             and not CASE_PORTS.match(bterm.getName()) and not bterm.getName().startswith("scan_out")]
    inputs = [bterm.getNet() for bterm in ports if bterm.getIoType() == "INPUT" and bterm.getName() not in clock_ports]
    outputs = [bterm.getNet() for bterm in ports if bterm.getIoType() == "OUTPUT"]
    return trace(inputs, True) | trace(outputs, False)


# Walk one clock's network from its port
# A sink is gated when a clock gate lies between it and the port.
def walk(design, port, lengths):
    tree = {"cells": {}, "padding": 0, "wire_um": 0.0, "routed_nets": 0}
    bterm = design.getBlock().findBTerm(port)
    if bterm is None:
        tree.update(cells={kind: 0 for kind in CELL_KINDS}, nets=0)
        return [], [], [f"no port {port}"], tree
    sinks = []
    nets = []
    others = []
    dbu = design.getBlock().getDbUnitsPerMicron()
    pending = [(bterm.getNet(), port, False)]
    seen = set()
    while pending:
        net, driver, gated = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getName() in lengths:
            tree["wire_um"] += lengths[net.getName()] / dbu
            tree["routed_nets"] += 1
        name = net.getName().replace("\\", "")
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm.getInst().getMaster())]
        flops = []
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock() and pin == "A_CLK":
                sinks.append(("memory", iterm, gated))
            elif is_gate(master) and pin == "CLK":
                sinks.append(("gate", iterm, gated))
                tree["cells"][inst.getName()] = cell_kind(design, master)
                pending.append((*driven_net(inst), True))
            elif design.isSequential(master) and pin == "CLK":
                sinks.append(("flop", iterm, gated))
                flops.append(inst.getName().replace("\\", ""))
            elif design.isBuffer(master) or design.isInverter(master):
                tree["cells"][inst.getName()] = cell_kind(design, master)
                pending.append((*driven_net(inst), gated))
            else:
                others.append(f"{inst.getName()}/{pin}".replace("\\", ""))
        nets.append({"net": name, "driver": driver.replace("\\", ""), "sinks": len(loads), "flops": len(flops),
                     "flop_names": flops})
    kinds = list(tree["cells"].values())
    tree["padding"] = sum(1 for name in tree["cells"] if name.startswith("clkpad_"))
    tree["cells"] = {kind: kinds.count(kind) for kind in CELL_KINDS}
    tree["nets"] = len(nets)
    return sinks, nets, others, tree


# Find the memory array, its channels and the notch
# The array is the box of all macros, and a channel is a gap between the
# macros' columns. The notch is the north-east part of the core that no row
# reaches: its west edge is where the top row ends, and its south edge is the
# top of the highest row that runs east of that.
def floorplan(block):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [row.getBBox() for row in block.getRows()]
    if not macros or not rows:
        return None
    array = [min(box.xMin() for box in macros), min(box.yMin() for box in macros),
             max(box.xMax() for box in macros), max(box.yMax() for box in macros)]
    columns = []
    for box in sorted(macros, key=lambda box: box.xMin()):
        if columns and box.xMin() <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], box.xMax())
        else:
            columns.append([box.xMin(), box.xMax()])
    channels = [[left[1], right[0]] for left, right in zip(columns, columns[1:])]
    top = max(box.yMin() for box in rows)
    notch_x = max(box.xMax() for box in rows if box.yMin() == top)
    below = [box.yMax() for box in rows if box.xMax() > notch_x]
    if notch_x >= max(box.xMax() for box in rows) or not below:
        return None
    return {"array": [value / dbu for value in array], "channels": [[value / dbu for value in gap] for gap in channels],
            "notch": [notch_x / dbu, max(below) / dbu]}


def region(plan, x, y):
    left, bottom, right, top = plan["array"]
    notch_x, notch_y = plan["notch"]
    if y >= top:
        return "under the notch" if x >= notch_x and y < notch_y else "north"
    if y < bottom:
        return "south strip"
    if x < left:
        return "west channel"
    if x >= right:
        return "east end"
    for start, end in plan["channels"]:
        if start <= x < end:
            return f"channel x {start:.0f}-{end:.0f}"
    return "among the macros"


# Measure one corner in a fresh session
def measure(corner):
    from openroad import Design, Tech, Timing

    cells, memories = CORNERS[corner]
    tech = Tech()
    tech.readLiberty(str(KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib"))
    for memory in MEMORIES:
        tech.readLiberty(str(KIT / "sg13g2_sram" / "lib" / f"{memory}_{memories}.lib"))
    design = Design(tech)
    design.readDb(str(Path(arguments.odb).resolve()))
    block = design.getBlock()

    # Read the constraints as the flow does after the tree
    # Derates are removed, so that the figures are the tree's own.
    design.evalTclString(f"set ::clock_tree_built 1; read_sdc {ROOT / arguments.sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]; unset_timing_derate")

    # Measure the routed wires before extraction, which drops the router's patches
    lengths = {net.getName(): net.getWire().getLength() for net in block.getNets() if net.getWire() is not None}

    # Annotate the wires
    start = time.monotonic()
    routed = bool(lengths)
    spef = Path(arguments.spef_dir) / f"{corner}.spef" if arguments.spef_dir else None
    if spef is not None:
        design.evalTclString(f"read_spef {spef}")
        source = f"read {spef}"
    elif routed:
        # Pass the extracted wires through a SPEF file, since the timer does not see them otherwise
        spef = build.resolve() / f"{corner}.spef"
        design.evalTclString(f"define_process_corner -ext_model_index 0 X; "
                             f"extract_parasitics -ext_model_file {PLATFORM / 'rcx_patterns.rules'}; "
                             f"write_spef {spef}; read_spef {spef}")
        source = f"extracted from the routing into {spef}"
    else:
        design.evalTclString(f"source {PLATFORM / 'setRC.tcl'}; estimate_parasitics -placement")
        source = "estimated from placement"
    print(f"clock_tree: {corner}, parasitics {source} in {time.monotonic() - start:.0f} s", flush=True)

    # List the drivers that the wires left without parasitics
    text = design.evalTclString("sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                                "sta::redirect_string_end")
    unannotated = {line.strip().replace("\\", "") for line in text.splitlines()[1:] if line.strip()}

    # Find each clock's port
    words = design.evalTclString("join [lmap clock [all_clocks] "
                                 "{list [get_name $clock] [get_full_name [get_property $clock sources]]}]").split()
    clocks = dict(zip(words[0::2], words[1::2]))

    # Read the arrival at every sink and place each flop in its region
    timing = Timing(design)
    plan = floorplan(block)
    registers = port_registers(block, set(clocks.values()))
    dbu = block.getDbUnitsPerMicron()
    result = {"corner": corner, "parasitics": source, "clocks": {}, "floorplan": plan}
    for clock, port in clocks.items():
        sinks, nets, others, tree = walk(design, port, lengths)
        arrivals = {kind: [] for kind in KINDS}
        unmeasured = []
        flops = []
        ports = []
        spares = []
        for kind, iterm, gated in sinks:
            arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
            if math.isfinite(arrival) and abs(arrival) < 1e-3:
                arrivals[kind].append(arrival * 1e9)
            else:
                unmeasured.append(design.getITermName(iterm))
                continue
            if kind == "flop" and plan is not None:
                box = iterm.getInst().getBBox()
                place = region(plan, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
                flops.append([place, gated, arrival * 1e9, design.getITermName(iterm).replace("\\", "")])
            if kind == "flop":
                name = iterm.getInst().getName()
                if name in registers:
                    ports.append(arrival * 1e9)
                if PORT_SPARES.fullmatch(name):
                    spares.append([name, arrival * 1e9])
        bare = [net["net"] for net in nets if net["sinks"] and net["driver"] in unannotated]
        result["clocks"][clock] = {"port": port, "arrivals": arrivals, "unmeasured": unmeasured,
                                   "nets": nets, "others": others, "unannotated": bare, "tree": tree,
                                   "flops": flops, "port_registers": ports, "port_spares": spares}
        print(f"clock_tree: {corner}, {clock} from port {port}, {len(sinks)} sinks on {len(nets)} nets", flush=True)
    return result


if arguments.corner:
    build.mkdir(parents=True, exist_ok=True)
    output = build / f"{arguments.corner}.json"
    output.write_text(json.dumps(measure(arguments.corner)))
    sys.exit(0)

# Run each corner in a session of its own
results = []
checks = []


def report(name, passed, detail):
    checks.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


print(f"clock_tree: {arguments.odb}", flush=True)
build.mkdir(parents=True, exist_ok=True)
measured = {}
for corner in CORNERS:
    start = time.monotonic()
    output = build / f"{corner}.json"
    output.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads), __file__,
               arguments.odb, "--corner", corner, "--sdc", arguments.sdc, "--build", str(build)]
    if arguments.spef_dir:
        command += ["--spef-dir", arguments.spef_dir]
    with open(build / f"{corner}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    for line in (build / f"{corner}.log").read_text().splitlines():
        if line.startswith("clock_tree:") or "ERROR" in line:
            print(line, flush=True)
    errors = [line for line in (build / f"{corner}.log").read_text().splitlines() if line.startswith("[ERROR")]
    if status != 0 or errors or not output.exists():
        report(f"{corner} session", False, f"exit {status}, {len(errors)} errors, see {build / (corner + '.log')}")
        continue
    measured[corner] = json.loads(output.read_text())
    print(f"clock_tree: {corner} took {time.monotonic() - start:.0f} s", flush=True)

# Tabulate insertion delay and skew
print()
print(f"{'corner':6} {'clock':8} {'sinks':6} {'count':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
for corner, result in measured.items():
    for clock, data in result["clocks"].items():
        groups = [(kind, data["arrivals"][kind]) for kind in KINDS]
        groups.append(("all", [arrival for kind in KINDS for arrival in data["arrivals"][kind]]))
        for kind, values in groups:
            if not values:
                print(f"{corner:6} {clock:8} {kind:6} {0:6}")
                continue
            print(f"{corner:6} {clock:8} {kind:6} {len(values):6} {min(values):8.3f} {sum(values) / len(values):8.3f} "
                  f"{max(values):8.3f} {max(values) - min(values):8.3f}")
print()

# Tabulate the flops by region, gated and ungated
lines = []
plan = next((result["floorplan"] for result in measured.values() if result["floorplan"]), None)
if plan is not None:
    left, bottom, right, top = plan["array"]
    lines.append(f"array ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, notch from "
                 f"({plan['notch'][0]:.1f}, {plan['notch'][1]:.1f}) um, channels through the array at x "
                 + (", ".join(f"{start:.1f}-{end:.1f}" for start, end in plan["channels"]) or "none"))
lines.append(f"{'corner':6} {'clock':8} {'region':20} {'gating':8} {'flops':>6} {'min ns':>8} {'mean ns':>8} "
             f"{'max ns':>8} {'skew ns':>8}")
for corner, result in measured.items():
    for clock, data in result["clocks"].items():
        found = {place for place, _, _, _ in data["flops"]}
        places = list(REGIONS[:-1]) + sorted(found - set(REGIONS)) + [REGIONS[-1]]
        for place in places:
            for gated in (True, False):
                values = [arrival for where, flag, arrival, _ in data["flops"] if where == place and flag == gated]
                label = "gated" if gated else "ungated"
                if not values:
                    lines.append(f"{corner:6} {clock:8} {place:20} {label:8} {0:6}")
                    continue
                lines.append(f"{corner:6} {clock:8} {place:20} {label:8} {len(values):6} {min(values):8.3f} "
                             f"{sum(values) / len(values):8.3f} {max(values):8.3f} {max(values) - min(values):8.3f}")

# Find pclk's insertion delay at the slow corner
latest = None
if "slow" in measured and measured["slow"]["clocks"].get("pclk", {}).get("flops"):
    latest = max(measured["slow"]["clocks"]["pclk"]["flops"], key=lambda flop: flop[2])
    lines.append(f"slow pclk insertion delay {latest[2]:.3f} ns (latest flop {latest[3]}, {latest[0]})")
for line in lines:
    print(line)
(build / "regions.txt").write_text("\n".join(lines) + "\n")
print(f"clock_tree: regions written to {build / 'regions.txt'}")
print()

# Count the tree's cells and wire
# The netlist is the same at both corners, so the first session's count is given.
if measured:
    result = next(iter(measured.values()))
    print(f"{'clock':8} {'buffers':>8} {'delay':>6} {'gates':>6} {'inverters':>9} {'others':>6} {'padding':>8} "
          f"{'nets':>6}  clock wire")
    for clock, data in result["clocks"].items():
        tree = data["tree"]
        cells = tree["cells"]
        if tree["routed_nets"] == 0:
            wire = "not routed"
        else:
            wire = f"{tree['wire_um']:.0f} um on {tree['routed_nets']} routed nets"
        print(f"{clock:8} {cells['buffers']:8} {cells['delay cells']:6} {cells['clock gates']:6} "
              f"{cells['inverters']:9} {cells['others']:6} {tree['padding']:8} {tree['nets']:6}  {wire}")
    print("(delay: sg13g2_dlygate*; padding: cells of the balance stage's chains, named clkpad_*)")
    print()

# Judge each corner's measurement
for corner, result in measured.items():
    if not result["clocks"]:
        report(f"{corner} clocks", False, f"no clock defined by {arguments.sdc}")
    for clock, data in result["clocks"].items():
        count = sum(len(values) for values in data["arrivals"].values())
        problems = []
        if not data["arrivals"]["flop"]:
            problems.append("no flop found")
        if data["unmeasured"]:
            problems.append(f"{len(data['unmeasured'])} sinks without an arrival, such as {data['unmeasured'][0]}")
        if data["unannotated"]:
            problems.append(f"{len(data['unannotated'])} clock nets without parasitics, such as {data['unannotated'][0]}")
        if data["others"]:
            problems.append(f"{len(data['others'])} loads of unknown kind, such as {data['others'][0]}")
        flops = data["arrivals"]["flop"]
        everything = [arrival for values in data["arrivals"].values() for arrival in values]
        detail = "; ".join(problems) if problems else (
            f"{count} sinks, skew {max(everything) - min(everything):.3f} ns over all and "
            f"{max(flops) - min(flops):.3f} ns over flops")
        report(f"{corner} {clock} measured", not problems, detail)

# Hold pclk's skew over flops at the slow corner
if "slow" in measured and "pclk" in measured["slow"]["clocks"]:
    flops = measured["slow"]["clocks"]["pclk"]["arrivals"]["flop"]
    if flops:
        skew = max(flops) - min(flops)
        report("slow pclk skew", skew <= arguments.skew_limit,
               f"{skew:.3f} ns over {len(flops)} flops (at most {arguments.skew_limit:.3f} ns)")
else:
    report("slow pclk skew", False, "no slow-corner measurement of pclk")

# Hold pclk's insertion delay at the slow corner
if arguments.latency_limit is not None:
    if latest is None:
        report("slow pclk insertion", False, "no slow-corner measurement of pclk's flops")
    else:
        report("slow pclk insertion", latest[2] <= arguments.latency_limit,
               f"latest flop at {latest[2]:.3f} ns, {latest[3]} (at most {arguments.latency_limit:.3f} ns)")

# Hold the spares that may become port registers near the port registers' mean
for corner, result in measured.items():
    for clock, data in result["clocks"].items():
        ports, spares = data.get("port_registers", []), data.get("port_spares", [])
        if not spares:
            continue
        if not ports:
            report(f"{corner} {clock} port spares", False, f"{len(spares)} port spares but no port register found")
            continue
        mean = sum(ports) / len(ports)
        farthest = max(spares, key=lambda spare: abs(spare[1] - mean))
        distance = abs(farthest[1] - mean)
        report(f"{corner} {clock} port spares", distance <= arguments.spare_window,
               f"{len(spares)} spares within {distance:.3f} ns of the mean {mean:.3f} ns of {len(ports)} port registers, "
               f"the farthest {farthest[0]} (at most {arguments.spare_window:.3f} ns)")

# Place every flop in a region
for corner, result in measured.items():
    if result["floorplan"] is None:
        report(f"{corner} regions", False, "no macro array or no notch found in the rows")

# Check the fanout of every clock net and the leaves' sinks
# The nets are the same at both corners, so the first session's are judged.
if measured:
    result = next(iter(measured.values()))
    for clock, data in result["clocks"].items():
        nets = data["nets"]
        widest = max(nets, key=lambda net: net["sinks"])
        over = [net for net in nets if net["sinks"] > FANOUT_LIMIT]
        report(f"{clock} fanout", not over,
               f"{len(nets)} clock nets, the largest {widest['sinks']} sinks on {widest['net']}"
               + (f", {len(over)} over {FANOUT_LIMIT}, such as {over[0]['net']} with {over[0]['sinks']}" if over else ""))
        # Each leaf holds at most LEAF_SINKS flops, spare flops included
        leaves = [net for net in nets if net["flops"]]
        fullest = max(leaves, key=lambda net: net["flops"]) if leaves else None
        crowded = [net for net in leaves if net["flops"] > LEAF_SINKS]
        spares = sum(1 for net in leaves for flop in net["flop_names"] if flop.startswith("spare_"))
        report(f"{clock} leaf sinks", bool(leaves) and not crowded,
               f"{len(leaves)} leaves, the fullest with {fullest['flops'] if fullest else 0} flops "
               f"({fullest['driver'] if fullest else 'none'}), {len(crowded)} over {LEAF_SINKS}"
               + (f", such as {crowded[0]['driver']}" if crowded else "") + f"; {spares} spare flops on leaves")

failed = len(checks) - sum(checks)
print(f"{sum(checks)} passed, {failed} failed", flush=True)
sys.exit(1 if failed or not checks else 0)
