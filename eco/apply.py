# Functional ECO on the spare cells of a routed database

import argparse
import collections
import csv
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb
import openroad
from openroad import Design, Tech

import spare_map
from cells import LIBERTY, read_cells
from cones import MASK, Keys, Netlist, Simulation, clean, driver, is_ignored, is_state
from proof import prove

INSERTED_PORTS = re.compile(r"scan_(in|out)\[\d+\]$")
FANOUT_LIMIT = 8
DELAY_CELL = re.compile(r"sg13g2_dlygate")
TIE_REACH_UM = 30.0
INVERTER_REACH_UM = 100.0
LOOP_ENDPOINT = re.compile(r"g_lane\[\d+\]\.u_diffuse\.")

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the routed database")
parser.add_argument("--netlist", required=True, help="the patched netlist as a database (eco/netlist_db.tcl)")
parser.add_argument("--chains", help="the base's chain record; traced from the database when left out")
parser.add_argument("--out", required=True, help="the ECO's flow folder")
parser.add_argument("--prefix", required=True, help="name prefix of the new nets")
arguments = parser.parse_args()

out = Path(arguments.out)
reports = out / "reports" / "6_1_eco"
reports.mkdir(parents=True, exist_ok=True)
prefix = arguments.prefix
started = time.monotonic()


def say(text):
    print(f"eco: {text} ({time.monotonic() - started:.0f} s)", flush=True)


# Open the routed database in a tool session
tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") != "0":
        sys.exit(f"eco: {command} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


tcl(f"set eco_in {{{arguments.base}}}")
tcl("source eco/session.tcl")
tcl("eco_constraints")
block = openroad.get_db_block()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
say(f"read {arguments.base}")

# Note every cell's master and place
# The fill stays too, because a metal-only revision keeps every cell of the base.
def cell_state(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())


base_cells = {inst.getName(): cell_state(inst) for inst in block.getInsts()}

# Read the patched netlist
netlist_database = odb.dbDatabase.create()
odb.read_db(netlist_database, arguments.netlist)
netlist_block = netlist_database.getChip().getBlock()
keys = Keys(read_cells())
patched = Netlist(netlist_block, keys)
say(f"read {arguments.netlist}")

# Read the registers that an earlier ECO mapped onto spares
# Such a register keeps its spare's name, and is keyed by its own here.
renamed = {}
earlier = Path(arguments.base).parent / "spare_registers.csv"
if earlier.exists():
    with open(earlier) as record:
        renamed = {row["spare"]: row["register"] for row in csv.DictReader(record)}
    say(f"{len(renamed)} registers on spares read from {earlier}")
else:
    say(f"no register on a spare before this ECO ({earlier} absent)")

# Find the free spares
free = spare_map.free_spares(block, keys.cells)
say(f"{len(free)} free spare cells in the base")
layout = Netlist(block, keys, aliases=renamed)


# Positions in um
def point_of(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def renamed_endpoints(netlist):
    return {(endpoint[0], renamed.get(endpoint[1], endpoint[1])) + endpoint[2:]: pin
            for endpoint, pin in netlist.endpoints().items()}


# Compare the registers and endpoints
# Equal keys are equal logic. Keys that differ are simulated, and those that
# simulate alike are proved alike with ABC, because synthesis of the patched
# RTL restructures logic far from the change.
layout_registers = {renamed.get(name, name): inst for name, inst in layout.state_insts().items()
                    if inst.getName() not in free}
patched_registers = patched.state_insts()
new_registers = sorted(set(patched_registers) - set(layout_registers))


# Tell clones from removed registers
# A register that the patched netlist lacks, but whose data, clock and reset
# are those of a register that it has, is a clone that the flow made, or a
# register that synthesis merged this time. A clock gate whose clock, enable
# and test enable are another's is the copy that the clock tree stage made for
# the far side of the array. Either stays, and its output is keyed as the
# other's.
def register_inputs(inst):
    pins = ("GATE", "CLK", "SCE") if inst.findITerm("GATE") is not None else ("D", "CLK", "RESET_B")
    return (pins,) + tuple(layout.key(inst.findITerm(pin).getNet()) if inst.findITerm(pin) is not None else None
                           for pin in pins)


# The lanes' gates and the error memory's gate share their inputs, so a copy
# is taken for the original whose name starts its own.
originals = collections.defaultdict(list)
for name in layout_registers:
    if name in patched_registers:
        originals[register_inputs(layout_registers[name])].append(name)
clones = {}
for name in sorted(set(layout_registers) - set(patched_registers)):
    inst = layout_registers[name]
    candidates = originals.get(register_inputs(inst), [])
    named = [original for original in candidates if name.startswith(original + "_")]
    original = max(named, key=len) if named else (candidates[0] if candidates else None)
    if original is not None and (inst.findITerm("D") is not None or inst.findITerm("GATE") is not None):
        clones[name] = original
removed_registers = sorted(set(layout_registers) - set(patched_registers) - set(clones))
if clones:
    layout = Netlist(block, keys, aliases=renamed | clones)
    say(f"registers that copy others: {', '.join(sorted(clones))}")
for name in new_registers:
    used = [iterm.getMTerm().getName() for iterm in patched_registers[name].getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    if (keys.cells[patched_registers[name].getMaster().getName()].functions.keys() - {"Q"}) & set(used) \
            or patched_registers[name].findITerm("RESET_B") is None:
        sys.exit(f"eco: new register {name} ({patched_registers[name].getMaster().getName()}) "
                 f"fits no {spare_map.FLOP_TYPE}")
say(f"{len(new_registers)} new and {len(removed_registers)} removed registers")

layout_endpoints = renamed_endpoints(layout)
patched_endpoints = patched.endpoints()
for endpoint in patched_endpoints:
    if endpoint[0] == "port" and endpoint not in layout_endpoints:
        sys.exit(f"eco: the patched netlist has a new port {endpoint[1]}, which an ECO cannot add")
restructured = {}
changed = []
layout_simulation = Simulation(layout)
patched_simulation = Simulation(patched)
for endpoint, pin in sorted(patched_endpoints.items()):
    if endpoint not in layout_endpoints or (endpoint[0] == "port" and INSERTED_PORTS.match(endpoint[1])):
        continue
    layout_net = layout_endpoints[endpoint].getNet()
    patched_net = pin.getNet()
    if layout.key(layout_net) == patched.key(patched_net):
        continue
    if layout_simulation.value(layout_net) != patched_simulation.value(patched_net):
        changed.append(endpoint)
        continue
    group = re.sub(r"\[\d+\]", "", endpoint[1])
    restructured.setdefault(group, {})[endpoint] = (layout_net, patched_net)
say(f"{len(changed)} endpoints simulate differently, "
    f"{sum(len(group) for group in restructured.values())} restructured ones to prove")
for endpoint, reason in sorted(prove(layout, patched, restructured, reports / "prove").items()):
    print(f"eco: {endpoint} {reason} in ABC", flush=True)
    changed.append(endpoint)
for endpoint in changed:
    if endpoint[0] == "pin" and endpoint[2] == "CLK":
        sys.exit(f"eco: the clock of {endpoint[1]} changes, and the clock tree stays as it is")
say(f"{len(changed)} changed endpoints")

# Index the database's nets by key
index = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    index[layout.key(net)].append(net)


# Find the nets that new logic would need
def cone_nets(roots):
    found = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net is None:
            continue
        key_id = patched.key(net)
        if key_id in index or key_id in found:
            continue
        source = driver(net)
        if source is None or not hasattr(source, "getInst") or is_state(source.getInst().getMaster(), keys.cells):
            continue
        found[key_id] = net
        stack += [iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
    return found


# Take restructured logic from the database
# Synthesis maps the patched RTL differently in places, so a net to build may
# simulate like a database net, or like its inverse. Such a pair is proved with
# ABC, and then the database net serves, with an inverter where needed.
roots = [patched_endpoints[endpoint].getNet() for endpoint in changed]
roots += [iterm.getNet() for name in new_registers for iterm in patched_registers[name].getITerms()
          if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK"]
to_copy = cone_nets(roots)
signatures = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() == "SIGNAL":
        signatures[layout_simulation.value(net)].append(net)
candidates = {}
for key_id, net in to_copy.items():
    value = patched_simulation.value(net)
    options = [(twin, False) for twin in signatures.get(value, [])[:3]]
    options += [(twin, True) for twin in signatures.get(~value & MASK, [])[:3]]
    if options:
        candidates[key_id] = options
groups = {f"net{key_id}": {(key_id, choice): (twin, to_copy[key_id], inverted)
                           for choice, (twin, inverted) in enumerate(options)}
          for key_id, options in candidates.items()}
refuted = prove(layout, patched, groups, reports / "reuse")
inverted_twins = {}
reused = 0
for key_id, options in candidates.items():
    for choice, (twin, inverted) in enumerate(options):
        if (key_id, choice) in refuted:
            continue
        if inverted:
            inverted_twins[key_id] = layout.key(twin)
        else:
            index[key_id] = index[layout.key(twin)]
        reused += 1
        break
say(f"{len(to_copy)} nets to build, {reused} of them proved equal to database nets "
    f"({len(inverted_twins)} inverted), {len(refuted)} candidates refuted")

# Gather the new logic as cones
# Every net is a signal named by its key. Nets that the database holds and the
# new registers' outputs are the cones' inputs, and constants stay constants
# so that ABC folds them.
cones = spare_map.Cones(keys.cells)
register_outputs = {}
for name in new_registers:
    for iterm in patched_registers[name].getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            register_outputs[patched.key(iterm.getNet())] = (name, iterm.getMTerm().getName())
signal_keys = {}


def signal_of(key_id):
    key = keys.keys[key_id]
    if key[0] == "const":
        return f"const{key[1]}"
    signal_keys[f"k{key_id}"] = key_id
    return f"k{key_id}"


def realize(net):
    key_id = patched.key(net)
    signal = signal_of(key_id)
    if signal.startswith("const") or signal in cones.nodes or signal in cones.inverters or signal in cones.inputs:
        return signal
    if key_id in index or key_id in register_outputs:
        cones.inputs.add(signal)
        return signal
    source = driver(net)
    if source is None or not hasattr(source, "getInst"):
        sys.exit(f"eco: patched net {net.getName()} has no driver that the database holds")
    inst = source.getInst()
    inverse = inverted_twins.get(key_id)
    if inverse is None and keys.keys[key_id][0] == "not" and keys.keys[key_id][1] in index:
        inverse = keys.keys[key_id][1]
    if inverse is not None:
        cones.inputs.add(signal_of(inverse))
        cones.add_inverter(signal, signal_of(inverse))
        return signal
    if is_state(inst.getMaster(), keys.cells):
        sys.exit(f"eco: the database has no net for {keys.describe(key_id)}")
    kind = keys.form(inst.getMaster().getName(), source.getMTerm().getName())[0]
    if kind == "buffer":
        return realize(next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()))
    pins = {iterm.getMTerm().getName(): realize(iterm.getNet()) for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL"}
    cones.add_gate(signal, inst.getMaster().getName(), source.getMTerm().getName(), pins)
    return signal


# The pins to drive: changed endpoints, then the new registers' inputs
targets = []
for endpoint in changed:
    targets.append((endpoint, realize(patched_endpoints[endpoint].getNet())))
register_pins = {}
for name in new_registers:
    for iterm in patched_registers[name].getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL" and pin != "CLK":
            register_pins[(name, pin)] = realize(iterm.getNet())
clock_keys = {name: patched.key(patched_registers[name].findITerm("CLK").getNet()) for name in new_registers}
built = set(cones.nodes) | set(cones.inverters)
say(f"{len(cones.nodes)} gates and {len(cones.inverters)} inverters to build for {len(changed)} changed endpoints "
    f"and {len(new_registers)} new registers, {len(cones.inputs)} nets from the database")

# Map the cones onto the free spare types
# The new registers' inputs and the changed endpoints are mapped apart, so that
# ABC shares no gate between a register's input and the logic that reads it,
# which would tie the bound's shadow to the lanes.
pool = collections.defaultdict(dict)
for name, inst in free.items():
    pool[inst.getMaster().getName()][name] = point_of(inst)
types = [master for master in spare_map.LOGIC_TYPES if pool.get(master)]


# Write the Liberty of some types
# Each set of types gets a file of its own, because Yosys caches a Liberty by
# its path and took a rewritten file for the one before it.
def liberty_of(types):
    path = out / f"spare_types_{len(types)}.lib"
    spare_map.reduced_liberty(LIBERTY, types, path)
    return path


liberty = liberty_of(types)
parts = {"endpoint": {signal for _, signal in targets if signal in built},
         "register": {signal for signal in register_pins.values() if signal in built}}
mapped_parts = {part: spare_map.remap(cones.subset(signals), liberty, reports / f"remap_{part}", tag=part[0])
                if signals else spare_map.Mapped({}, {}) for part, signals in parts.items()}
targets = [(endpoint, mapped_parts["endpoint"].outputs.get(signal, signal)) for endpoint, signal in targets]
register_pins = {pin: mapped_parts["register"].outputs.get(signal, signal) for pin, signal in register_pins.items()}
mapped = spare_map.Mapped({cell: value for part in mapped_parts.values() for cell, value in part.cells.items()}, {})


def cone_cells(signals):
    drivers = {pins[output]: cell for cell, (master_name, output, pins) in mapped.cells.items()}
    found = set()
    stack = list(signals)
    while stack:
        cell = drivers.get(stack.pop())
        if cell is None or cell in found:
            continue
        found.add(cell)
        master_name, output, pins = mapped.cells[cell]
        stack += [signal for pin, signal in pins.items() if pin != output]
    return found


def loop_cells_now():
    return cone_cells(signal for endpoint, signal in targets
                      if endpoint[0] == "pin" and LOOP_ENDPOINT.match(endpoint[1]))


# Rebuild the cells of a type that runs short
# The cells of the diffusion loops keep the type first, and the others of it
# are mapped again without it, in one round for each shortage.
for number in range(len(spare_map.LOGIC_TYPES)):
    counts = mapped.counts()
    say("mapped onto " + ", ".join(f"{count} {spare_map.short(master)}" for master, count in sorted(counts.items())))
    short = {master: count - len(pool.get(master, {})) for master, count in counts.items()
             if count > len(pool.get(master, {}))}
    if not short:
        break
    if "sg13g2_inv_1" in short or "sg13g2_nand2_1" in short:
        sys.exit(f"eco: too few free {', '.join(sorted(short))} for the new logic")
    loop_cells = loop_cells_now()
    part = spare_map.Cones(keys.cells)
    for master, excess in sorted(short.items()):
        print(f"eco: {excess} {spare_map.short(master)} too many, built again from other types", flush=True)
        for _, cell in sorted((cell in loop_cells, cell) for cell, value in mapped.cells.items()
                              if value[0] == master)[:excess]:
            master_name, output, pins = mapped.cells.pop(cell)
            part.add_gate(pins[output], master_name, output, {pin: signal for pin, signal in pins.items()
                                                              if pin != output})
    part.inputs = {signal for node in part.nodes.values() for signal in node[2].values()
                   if signal not in part.nodes and not signal.startswith("const")}
    part.outputs = sorted(part.nodes)
    types = [master for master in types if master not in short]
    again = spare_map.remap(part, liberty_of(types), reports / f"remap_short{number}", tag=f"s{number}")

    # Drive the old signals from the new cells
    rename = {}
    for signal, source in sorted(again.outputs.items()):
        if source not in part.inputs and not source.startswith("const") and source not in rename:
            rename[source] = signal
    substitute = {signal: rename.get(source, source) for signal, source in again.outputs.items()
                  if rename.get(source) != signal}
    for cell, (master_name, output, pins) in again.cells.items():
        mapped.cells[cell] = (master_name, output, {pin: rename.get(signal, signal) for pin, signal in pins.items()})
    for cell, (master_name, output, pins) in mapped.cells.items():
        pins.update({pin: substitute.get(signal, signal) for pin, signal in pins.items() if pin != output})
    targets = [(endpoint, substitute.get(signal, signal)) for endpoint, signal in targets]
    register_pins = {pin: substitute.get(signal, signal) for pin, signal in register_pins.items()}

# Find the loop cells
# The cells in the cones of the lanes' diffusion endpoints are assigned first.
loop_cells = loop_cells_now()
say(f"{len(mapped.cells)} cells to place on spares, {len(loop_cells)} of them in the diffusion loops")


# Ideal places
# Every new cell and register goes to the mean place of the pins that it
# connects to, found by repeated averaging. A net of the database counts only
# where its key names one net of at most the fanout limit, because broadcast
# settings such as the new bound would pull gates away from the logic that
# they time with. Gates that only share an input of the database do not pull
# at each other. A gate follows the new registers only when nothing else
# holds it. A register follows what drives its inputs, and its readers only
# when nothing does, so that the bound's shadow stays beside its transfer
# copy and load enable and its output, which changes only between frames,
# makes the long run to the lanes.
def database_points(signal):
    key_id = signal_keys.get(signal)
    if key_id is None or key_id in register_outputs or len(index.get(key_id, [])) != 1:
        return []
    net = index[key_id][0]
    terms = list(net.getITerms())
    if len(terms) > FANOUT_LIMIT + 1:
        return []
    points = [point_of(iterm.getInst()) for iterm in terms
              if not is_ignored(iterm.getInst().getMaster())]
    points += [(bterm.getBBox().xCenter() / dbu, bterm.getBBox().yCenter() / dbu) for bterm in net.getBTerms()]
    return points


# Loads of every signal among the cells, endpoints and registers
readers = collections.defaultdict(list)
for cell, (master_name, output, pins) in mapped.cells.items():
    for pin, signal in pins.items():
        if pin != output:
            readers[signal].append(("cell", cell))
for endpoint, signal in targets:
    readers[signal].append(("endpoint", endpoint))
for (name, pin), signal in register_pins.items():
    readers[signal].append(("register", name))
drivers = {pins[output]: cell for cell, (master_name, output, pins) in mapped.cells.items()}
register_of_signal = {f"k{key_id}": name for key_id, (name, _) in register_outputs.items()}

places = {}
fixed = {}


def endpoint_point(endpoint):
    if endpoint[0] == "pin":
        return point_of(layout_registers[endpoint[1]])
    bterm = block.findBTerm(layout_endpoints[endpoint].getName())
    return (bterm.getBBox().xCenter() / dbu, bterm.getBBox().yCenter() / dbu)


def neighbours(node, outputs=False):
    kind, name = node
    found = []
    if kind == "cell":
        master_name, output, pins = mapped.cells[name]
        signals = list(pins.items())
    elif not outputs:
        signals = [(pin, signal) for (register, pin), signal in register_pins.items()
                   if register == name]
    else:
        signals = [("Q", f"k{key_id}") for key_id, (register, _) in register_outputs.items() if register == name]
    held = []
    for pin, signal in signals:
        found += [("point", point) for point in database_points(signal)]
        if signal in drivers and drivers[signal] != name:
            found.append(("cell", drivers[signal]))
        if signal in register_of_signal:
            if register_of_signal[signal] != name:
                held.append(("register", register_of_signal[signal]))
            continue
        if signal not in drivers:
            continue
        for reader_kind, reader in readers.get(signal, []):
            if reader_kind == "endpoint":
                found.append(("point", endpoint_point(reader)))
            elif reader != name:
                (held if reader_kind == "register" and kind == "cell" else found).append((reader_kind, reader))
    if kind == "cell":
        return found or held
    return found + held or (neighbours(node, outputs=True) if not outputs else [])


nodes = [("cell", cell) for cell in mapped.cells] + [("register", name) for name in new_registers]
links = {node: neighbours(node) for node in nodes}
core = block.getCoreArea()
centre = ((core.xMin() + core.xMax()) / 2 / dbu, (core.yMin() + core.yMax()) / 2 / dbu)


def spread():
    for node in nodes:
        if node not in fixed:
            points = [link[1] for link in links[node] if link[0] == "point"]
            places[node] = tuple(sum(p[i] for p in points) / len(points) for i in (0, 1)) if points else centre
    for _ in range(100):
        for node in nodes:
            if node in fixed:
                continue
            points = [link[1] if link[0] == "point" else fixed.get(link, places[link]) for link in links[node]]
            if points:
                places[node] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


spread()


# Trace the scan chains through their buffers
# Each scan input's key names the flop or port before it, so the chains follow
# from the keys alone. Registers on spares keep their spares' names here.
def trace_chains():
    plain = Netlist(block, keys)
    following = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            following[plain.key(inst.findITerm("SCD").getNet())] = inst
    chains = {}
    for bterm in block.getBTerms():
        found = re.match(r"scan_in\[(\d+)\]$", clean(bterm.getName()))
        if not found:
            continue
        order = []
        key_id = keys.intern(("port", clean(bterm.getName())))
        while key_id in following:
            inst = following[key_id]
            order.append(inst)
            key_id = keys.intern(("state", clean(inst.getName()), "Q"))
        chains[int(found.group(1))] = order
    return chains


chains = {chain: [clean(inst.getName()) for inst in order] for chain, order in trace_chains().items()}
if arguments.chains and Path(arguments.chains).exists():
    recorded = collections.defaultdict(list)
    with open(arguments.chains) as record:
        for row in csv.DictReader(record):
            recorded[int(row["chain"])].append((int(row["position"]), row["instance"]))
    recorded = {chain: [name for _, name in sorted(rows)] for chain, rows in recorded.items()}
    if recorded != chains:
        sys.exit(f"eco: the chains traced in {arguments.base} differ from {arguments.chains}")
    say(f"chains traced as recorded in {arguments.chains}")
else:
    say("chains traced from the database")
successor = {order[position].getName(): order[position + 1].getName()
             for order in trace_chains().values() for position in range(len(order) - 1)}

# Order new registers in runs
# A new register whose output feeds only the data input of another new one of
# its clock is followed by it, so that synchronizer stages stay together.
follower = {}
for name in new_registers:
    output = patched_registers[name].findITerm("Q").getNet()
    loads = [iterm for iterm in output.getITerms() if not iterm.isOutputSignal()] if output is not None else []
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and not list(output.getBTerms()):
        next_name = clean(loads[0].getInst().getName())
        if next_name in new_registers and clock_keys[next_name] == clock_keys[name]:
            follower[name] = next_name
runs = []
for name in new_registers:
    if name in follower.values():
        continue
    run = [name]
    while run[-1] in follower:
        run.append(follower[run[-1]])
    runs.append(run)

# Map the new registers onto free spare flops of their clocks
# A spare flop hangs on a leaf of its clock and sits in a chain, and both stay.
# A synchronizer takes spares that follow each other in one chain, so that its
# first stage's output reaches only the second stage. The run nearest to its
# spares goes first, and the others are placed again around it, so that the
# bound's shadow follows its transfer copy into the register island rather
# than taking a flop beside the array, from where its output found no way
# north past the memories' Metal5 straps (115 shorts in the first routed try).
free_flops = collections.defaultdict(dict)
for name, inst in free.items():
    if inst.getMaster().getName() == spare_map.FLOP_TYPE:
        free_flops[layout.key(inst.findITerm("CLK").getNet())][name] = inst
spare_of = {}
waiting = list(runs)
while waiting:
    best = None
    for run in waiting:
        spares = free_flops[clock_keys[run[0]]]
        options = []
        for first in spares:
            sequence = [first]
            while len(sequence) < len(run) and successor.get(sequence[-1]) in spares:
                sequence.append(successor[sequence[-1]])
            if len(sequence) == len(run):
                options.append((sum(distance(point_of(spares[spare]), places[("register", name)])
                                    for spare, name in zip(sequence, run)) / len(run), sequence))
        if not options:
            sys.exit(f"eco: no free spare flop{'s in a row' if len(run) > 1 else ''} of clock "
                     f"{keys.describe(clock_keys[run[0]])} for {', '.join(run)}")
        cost, sequence = min(options)
        if best is None or (cost, run) < best[:2]:
            best = (cost, run, sequence)
    cost, run, sequence = best
    for spare, name in zip(sequence, run):
        spare_of[name] = spare
        del free_flops[clock_keys[run[0]]][spare]
        fixed[("register", name)] = point_of(free[spare])
        print(f"eco: {name} on {spare}, {distance(point_of(free[spare]), places[('register', name)]):.0f} um "
              f"from its place", flush=True)
    if len(run) > 1:
        print(f"eco: {', '.join(sequence)} follow each other in one chain", flush=True)
    waiting.remove(run)
    spread()

# Assign the cells to free spares, loop cells first
# The open cell that lies nearest to a free spare of its type takes it, and
# the open cells are placed again around the taken spares every few turns,
# so that a chain of gates settles in one island and does not alternate
# between two.
spread()
logic_pool = {master: dict(spares) for master, spares in pool.items() if master in spare_map.LOGIC_TYPES}
cell_spare = {}
for group in (sorted(loop_cells), sorted(set(mapped.cells) - loop_cells)):
    waiting = list(group)
    turns = max(1, len(waiting) // 20)
    while waiting:
        best = None
        for cell in waiting:
            spares = logic_pool.get(mapped.cells[cell][0])
            if not spares:
                sys.exit(f"eco: no free {mapped.cells[cell][0]} left for the new logic")
            place = places[("cell", cell)]
            length, spare = min((distance(point, place), spare) for spare, point in spares.items())
            if best is None or (length, cell) < best[:2]:
                best = (length, cell, spare)
        length, cell, spare = best
        cell_spare[cell] = spare
        fixed[("cell", cell)] = logic_pool[mapped.cells[cell][0]].pop(spare)
        waiting.remove(cell)
        if len(waiting) % turns == 0:
            spread()
far = sorted((distance(fixed[("cell", cell)], places[("cell", cell)]), cell) for cell in cell_spare)
if far:
    say(f"{len(cell_spare)} cells on spares, mean {sum(d for d, _ in far) / len(far):.0f} um and at most "
        f"{far[-1][0]:.0f} um from their places")

# Open the spares and the nets that they touch
# The base holds its spares and their ties dont_touch, and OpenDB refuses to
# connect a pin of such a cell or net. The marks are put back after the edit.
opened = set()


def open_up(item):
    if item is not None and item.isDoNotTouch():
        item.setDoNotTouch(False)
        opened.add((isinstance(item, odb.dbNet), item.getName()))


for spare in list(cell_spare.values()) + list(spare_of.values()):
    open_up(block.findInst(spare))

# Name new nets apart from every other name
# A Verilog module holds cells and nets in one name space.
def new_net(name):
    number = 0
    while block.findNet(name) is not None or block.findInst(name) is not None:
        name = f"{prefix}_net{number}"
        number += 1
    return odb.dbNet_create(block, name)


released = set()


def release(pin):
    net = pin.getNet()
    if net is not None:
        open_up(net)
        pin.disconnect()
        released.add(net.getName())
    return net


# Output nets of the used spares
# A spare cell's output is open in the base. A spare flop's output is its
# chain link, which becomes the register's output as well.
signal_nets = {}
for cell, spare in cell_spare.items():
    master_name, output, pins = mapped.cells[cell]
    inst = block.findInst(spare)
    release(inst.findITerm(output))
    net = new_net(f"{prefix}_{spare}_{output.lower()}")
    inst.findITerm(output).connect(net)
    signal_nets[pins[output]] = net
for name, spare in spare_of.items():
    inst = block.findInst(spare)
    net = inst.findITerm("Q").getNet()
    if net is None:
        net = new_net(f"{prefix}_{spare}_q")
        inst.findITerm("Q").connect(net)
    open_up(net)
    for key_id, (register, pin) in register_outputs.items():
        if register == name:
            index[key_id] = [net]

# Connect the pins
# A pin on a signal of the mapped cones takes that net. A pin on a database
# key takes the nearest net of that key with room, and a constant the
# nearest tie net of its value within reach with room.
def load_count(net):
    return sum(1 for iterm in net.getITerms() if not iterm.isOutputSignal())


def reach(net, point):
    pins = [point_of(iterm.getInst()) for iterm in net.getITerms()]
    pins += [(bterm.getBBox().xCenter() / dbu, bterm.getBBox().yCenter() / dbu) for bterm in net.getBTerms()]
    return min(distance(point, pin) for pin in pins) if pins else float("inf")


def choose(key_id, point):
    candidates = []
    for net in index[key_id]:
        source = driver(net)
        if source is not None and hasattr(source, "getInst") and DELAY_CELL.match(source.getInst().getMaster().getName()):
            continue
        candidates.append((load_count(net) >= FANOUT_LIMIT, reach(net, point), load_count(net), net.getName(), net))
    # A port's own net feeds only its input buffer, which sign-off requires
    # between a port and logic, so a new load takes the buffered net (in ECO
    # 2's first layout the STATUS write decode took cfg_addr[2] and cfg_addr[3]).
    buffered = [candidate for candidate in candidates if not candidate[4].getBTerms()]
    if buffered and len(buffered) < len(candidates):
        candidates = buffered
    return min(candidates) if candidates else None


# Constant sources
# A constant goes to a tie of its value within reach with room. Where none is
# near, a free spare inverter whose input sits on a tie of the other value
# drives it (in ECO 1 the transfer copy's registers need their reset input
# high in the register island, whose spare ties are all low). Its output is
# an ordinary driven net, so the tie's reach does not bind it.
constants = [(inst, spare_map.TIE_PINS[inst.getMaster().getName()]) for inst in block.getInsts()
             if inst.getMaster().getName() in spare_map.TIE_PINS]
constant_spares = []


def near_ties(value, point):
    options = []
    for inst, (pin, level) in constants:
        net = inst.findITerm(pin).getNet()
        room = FANOUT_LIMIT - (load_count(net) if net is not None else 0)
        length = distance(point_of(inst), point)
        if level == value and room > 0 and length <= (TIE_REACH_UM if pin != "Y" else INVERTER_REACH_UM):
            options.append((length, inst.getName(), inst, pin, net, room))
    return sorted(options)


def tie_net(value, point, what):
    options = near_ties(value, point)
    driving = [(distance(point_of(inst), point), inst.getName(), inst, pin, inst.findITerm(pin).getNet(),
                FANOUT_LIMIT - load_count(inst.findITerm(pin).getNet()))
               for inst, (pin, level) in constants if pin == "Y" and level == value]
    driving = sorted(option for option in driving if option[5] > 0)
    inverters = logic_pool.get("sg13g2_inv_1", {})
    near = sorted((distance(place, point), name) for name, place in inverters.items()
                  if spare_map.tie_value(block.findInst(name).findITerm("A").getNet()) == 1 - value)
    # Take the nearest spare tie of the value next, before any inverter
    # The register island's spare ties can stand farther than a tie's reach
    # from its flops, and an inverter far away gave a constant a 283 um wire.
    if not options:
        options = sorted((distance(point_of(inst), point), inst.getName(), inst, pin, inst.findITerm(pin).getNet(),
                          FANOUT_LIMIT - load_count(inst.findITerm(pin).getNet())
                          if inst.findITerm(pin).getNet() is not None else FANOUT_LIMIT)
                         for inst, (pin, level) in constants
                         if level == value and pin != "Y" and inst.getName().startswith("spare_")
                         and distance(point_of(inst), point) <= INVERTER_REACH_UM)
        options = [option for option in options if option[5] > 0]
        if options:
            print(f"eco: spare tie {options[0][1]} drives a constant {value}, {options[0][0]:.0f} um from {what}",
                  flush=True)
    if not options and driving and (not near or driving[0][0] <= near[0][0]):
        options = driving
    if not options:
        if not near:
            sys.exit(f"eco: no tie of value {value} with room within {TIE_REACH_UM:g} um of {what}, "
                     f"and no free inverter to drive one")
        inst = block.findInst(near[0][1])
        del inverters[near[0][1]]
        constants.append((inst, ("Y", value)))
        constant_spares.append(inst.getName())
        print(f"eco: {inst.getName()} drives a constant {value}, {near[0][0]:.0f} um from {what}", flush=True)
        options.append((near[0][0], inst.getName(), inst, "Y", None, FANOUT_LIMIT))
    length, name, inst, pin, net, room = options[0]
    if net is None:
        open_up(inst)
        net = new_net(f"{prefix}_{name}_{pin.lower()}")
        inst.findITerm(pin).connect(net)
        if name.startswith("spare_") and name not in constant_spares:
            constant_spares.append(name)
    return net


def attach(pin, signal, point, what):
    if signal in signal_nets:
        net = signal_nets[signal]
    elif signal.startswith("const"):
        net = tie_net(int(signal[-1]), point, what)
    elif signal in signal_keys:
        best = choose(signal_keys[signal], point)
        if best is None:
            sys.exit(f"eco: no net of {keys.describe(signal_keys[signal])} for {what}")
        net = best[4]
    else:
        sys.exit(f"eco: signal {signal} of {what} has no source")
    open_up(net)
    pin.connect(net)


for cell, spare in sorted(cell_spare.items()):
    master_name, output, pins = mapped.cells[cell]
    inst = block.findInst(spare)
    for pin, signal in sorted(pins.items()):
        if pin != output:
            release(inst.findITerm(pin))
            attach(inst.findITerm(pin), signal, point_of(inst), f"{spare}/{pin}")

# Connect the registers' data and reset
# The spare's reset stays where the patched register needs the same reset.
for (name, pin), signal in sorted(register_pins.items()):
    inst = block.findInst(spare_of[name])
    iterm = inst.findITerm(pin)
    wanted = signal_keys.get(signal)
    if pin == "RESET_B" and wanted is not None and iterm.getNet() is not None and layout.key(iterm.getNet()) == wanted:
        continue
    release(iterm)
    attach(iterm, signal, point_of(inst), f"{spare_of[name]}/{pin}")

# Rewire the changed endpoints
# The nets that they leave are kept to sweep the logic that becomes dead.
left_nets = []
for endpoint, signal in targets:
    if endpoint[0] == "pin":
        register = layout_registers[endpoint[1]]
        target = register.findITerm(endpoint[2])
        point = point_of(register)
        open_up(register)
    else:
        target = block.findBTerm(layout_endpoints[endpoint].getName())
        point = endpoint_point(endpoint)
    left_nets.append(target.getNet().getName())
    release(target)
    attach(target, signal, point, str(endpoint))
say(f"wired {len(cell_spare)} spare cells and {len(spare_of)} spare flops for {len(changed)} changed endpoints")

# Free the removed registers
# Each keeps its clock, reset and chain links, and its data input is tied.
freed = []
untied = []
for name in removed_registers:
    inst = layout_registers[name]
    data = inst.findITerm("D")
    if not near_ties(0, point_of(inst)):
        untied.append(inst.getName())
        print(f"eco: removed register {name} cut loose with its data input kept, no tie with room within "
              f"{TIE_REACH_UM:g} um", flush=True)
        continue
    open_up(inst)
    left_nets.append(release(data).getName())
    attach(data, "const0", point_of(inst), f"{name}/D")
    freed.append(inst.getName())
    print(f"eco: removed register {name} kept as a spare", flush=True)


# Free the logic that drives nothing any more
# The cell stays, its output is opened and its inputs are tied low, so that it
# counts as a free spare of its type. Antenna diodes leave the dead net.
def sweep(name):
    net = block.findNet(name)
    if net is None or list(net.getBTerms()) or spare_map.loads(net):
        return
    source = driver(net)
    if source is None or not hasattr(source, "getInst"):
        return
    inst = source.getInst()
    if is_state(inst.getMaster(), keys.cells) or inst.getName() in free \
            or inst.getMaster().getName() in spare_map.TIE_PINS:
        return
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(spare_map.loads(iterm.getNet()) or list(iterm.getNet().getBTerms()) for iterm in outputs):
        return
    open_up(inst)
    for iterm in outputs:
        dead = release(iterm)
        for diode in list(dead.getITerms()):
            open_up(diode.getInst())
            diode.disconnect()
        odb.dbNet_destroy(dead)
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL"
            and iterm.getNet() is not None and spare_map.tie_value(iterm.getNet()) != 0]
    if sum(option[5] for option in near_ties(0, point_of(inst))) < len(pins):
        untied.append(inst.getName())
        print(f"eco: {inst.getName()} cut loose with its inputs kept, no tie with room within {TIE_REACH_UM:g} um",
              flush=True)
        return
    inputs = []
    for iterm in pins:
        inputs.append(release(iterm).getName())
        attach(iterm, "const0", point_of(inst), f"{inst.getName()}/{iterm.getMTerm().getName()}")
    freed.append(inst.getName())
    for input_name in inputs:
        sweep(input_name)


for name in left_nets:
    sweep(name)
say(f"freed {len(freed)} cells, kept in place as spares, and cut {len(untied)} loose beyond the ties' reach")

# Remove the nets left without a load
# A tie whose every spare was taken keeps no net, because the detailed router
# stops on a net whose only pin no guide reaches. A tie net keeps its spare
# diodes, which the route stage may still take.
emptied = 0
for name in sorted(released):
    net = block.findNet(name)
    if net is None or spare_map.loads(net) or list(net.getBTerms()):
        continue
    if spare_map.tie_value(net) is not None and any(not iterm.isOutputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        open_up(iterm.getInst())
        iterm.disconnect()
    odb.dbNet_destroy(net)
    emptied += 1
say(f"{emptied} nets left without a load removed")
for is_net, name in opened:
    item = block.findNet(name) if is_net else block.findInst(name)
    if item is not None:
        item.setDoNotTouch(True)

# Check that no cell was added, removed, resized or moved
now = {inst.getName(): cell_state(inst) for inst in block.getInsts()}
differ = sorted(set(now) ^ set(base_cells)) + sorted(name for name in set(now) & set(base_cells)
                                                     if now[name] != base_cells[name])
if differ:
    sys.exit(f"eco: {len(differ)} cells differ from the base, first {differ[:3]}")
say(f"{len(now)} cells as in the base, none added, removed, resized or moved")

# Check the chains against the base's
traced = {chain: [clean(inst.getName()) for inst in order] for chain, order in trace_chains().items()}
if traced != chains:
    sys.exit("eco: the chains traced after the edit differ from the base's")

# Check the edited database against the patched netlist
# Every endpoint must now have the patched key, or be proved equal to it.
renamed.update({spare: name for name, spare in spare_of.items()})
layout = Netlist(block, keys, aliases=renamed | clones)
layout_simulation = Simulation(layout)
layout_endpoints = renamed_endpoints(layout)
by_name = {renamed.get(clean(inst.getName()), clean(inst.getName())): inst for inst in block.getInsts()}
for name, original in clones.items():
    if register_inputs(by_name[name]) != register_inputs(by_name[original]):
        sys.exit(f"eco: {name} no longer copies {original}")
unproved = {}
for endpoint, pin in sorted(patched_endpoints.items()):
    if endpoint[0] == "port" and INSERTED_PORTS.match(endpoint[1]):
        continue
    if endpoint not in layout_endpoints:
        sys.exit(f"eco: endpoint {endpoint} is missing from the edited database")
    layout_net = layout_endpoints[endpoint].getNet()
    if layout.key(layout_net) == patched.key(pin.getNet()):
        continue
    if layout_simulation.value(layout_net) != patched_simulation.value(pin.getNet()):
        sys.exit(f"eco: endpoint {endpoint} still simulates differently from the patched netlist")
    unproved.setdefault(re.sub(r"\[\d+\]", "", endpoint[1]), {})[endpoint] = (layout_net, pin.getNet())
failures = prove(layout, patched, unproved, reports / "check")
if failures:
    sys.exit(f"eco: {len(failures)} endpoints differ from the patched netlist, first {min(failures)}")
say(f"edited database matches the patched netlist at {len(patched_endpoints)} endpoints")

# Write the constraints with the registers' spare names
constraints = out / "constraints"
constraints.mkdir(exist_ok=True)
for path in sorted(Path(tcl("set constraints")).glob("*.sdc")):
    (constraints / path.name).write_text(spare_map.map_constraints(path.read_text(), renamed))
tcl(f"set constraints {{{constraints}}}")
say(f"constraints with the spares' names written to {constraints}")

# Report setup and hold of the touched endpoints on placement estimates
# Nothing is repaired here, and a later stage repairs with spare buffers and
# delay cells on extracted wires.
tcl("read_sdc $constraints/blonde_cfm_$eco_mode.sdc")
tcl("estimate_parasitics -placement")
endpoint_pins = sorted({f"{register.getName()}/{endpoint[2]}" for endpoint, _ in targets if endpoint[0] == "pin"
                        for register in [layout_registers[endpoint[1]]]}
                       | {f"{block.findInst(spare_of[name]).getName()}/{pin}" for name, pin in register_pins})
slacks = {}
for pin in endpoint_pins:
    setup = tcl(f"get_property [get_pins {{{pin}}}] slack_max")
    hold = tcl(f"get_property [get_pins {{{pin}}}] slack_min")
    slacks[pin] = (float(setup), float(hold))
(reports / "slack.txt").write_text("".join(f"{pin} setup {setup:.3f} hold {hold:.3f}\n"
                                           for pin, (setup, hold) in sorted(slacks.items())))
if slacks:
    worst_setup = min(slacks.items(), key=lambda item: item[1][0])
    worst_hold = min(slacks.items(), key=lambda item: item[1][1])
    say(f"worst setup {worst_setup[1][0]:.3f} ns at {worst_setup[0]}, worst hold {worst_hold[1][1]:.3f} ns at "
        f"{worst_hold[0]}, on placement estimates over {len(slacks)} touched endpoints")

# Report the spares used and left
used = [(spare, block.findInst(spare).getMaster().getName()) for spare in
        list(cell_spare.values()) + list(spare_of.values()) + constant_spares]
left = [(name, inst.getMaster().getName()) for name, inst in spare_map.free_spares(block, keys.cells).items()]
spare_map.print_tally("spares used, by type and region", spare_map.tally(used))
spare_map.print_tally("spares left free, by type and region", spare_map.tally(left))

# Give each register's output net its name in the patched netlist
# Sign-off's crossings know a register by its instance or its output net, and
# the spare keeps its own instance name, so the configuration names the net.
def netlist_register(name):
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        inst = netlist_block.findInst(candidate)
        if inst is not None:
            return inst
    sys.exit(f"eco: register {name} is missing from the patched netlist")


for name, spare in sorted(spare_of.items()):
    net = block.findInst(spare).findITerm("Q").getNet()
    wanted = netlist_register(name).findITerm("Q").getNet().getName()
    if net.getName() == wanted:
        continue
    if block.findNet(wanted) is not None:
        sys.exit(f"eco: net {wanted} for the output of {name} on {spare} is taken")
    print(f"eco: {spare} drives {wanted}, the output of {name}", flush=True)
    net.rename(wanted)

# Write the database, the chain record and the register map
# The rewired nets keep their old wires here, and the route stage routes
# every net whose pins differ from the base's.
tcl(f"write_db {{{out / '6_1_eco.odb'}}}")
domains = {}
insts_by_name = {clean(inst.getName()): inst for inst in block.getInsts()}
for order in chains.values():
    for name in order:
        key = keys.keys[layout.key(insts_by_name[name].findITerm("CLK").getNet())]
        while key[0] == "state":
            key = keys.keys[layout.key(by_name[key[1]].findITerm("CLK").getNet())]
        domains[name] = key[1] if key[0] == "port" else str(key)
with open(out / "scan_chains.csv", "w", newline="") as record:
    writer = csv.writer(record, lineterminator="\n")
    writer.writerow(["chain", "position", "instance", "clock"])
    for chain in sorted(chains):
        for position, name in enumerate(chains[chain]):
            writer.writerow([chain, position, name, domains[name]])
with open(out / "spare_registers.csv", "w", newline="") as record:
    writer = csv.writer(record, lineterminator="\n")
    writer.writerow(["register", "spare", "clock"])
    for spare, name in sorted(renamed.items(), key=lambda item: item[1]):
        writer.writerow([name, spare, domains.get(spare, "")])
(out / "eco_patch.json").write_text(json.dumps({
    "new_registers": new_registers,
    "removed_registers": removed_registers,
    "changed_endpoints": [list(endpoint) for endpoint in changed],
    "copied_cells": sorted(cell_spare.values()),
    "swept_cells": freed,
    "cut_cells": untied,
    "spare_registers": {name: spare for spare, name in sorted(renamed.items())},
    "spares_used": spare_map.tally(used),
    "spares_free": spare_map.tally(left),
    "constant_cells": constant_spares,
    "loop_cells": sorted(cell_spare[cell] for cell in loop_cells),
    "slack_estimates": {pin: list(values) for pin, values in sorted(slacks.items())},
}, indent=1))
say(f"wrote {out / '6_1_eco.odb'}")
