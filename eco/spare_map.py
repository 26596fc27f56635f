# Logic mapped onto spare cells

import collections
import json
import re
import subprocess
from pathlib import Path

LOGIC_TYPES = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_a21oi_1",
               "sg13g2_o21ai_1", "sg13g2_a22oi_1", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_xnor2_1")
FLOP_TYPE = "sg13g2_sdfrbpq_1"
MAPPING_BUFFER = "sg13g2_buf_2"
TIE_PINS = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", 1)}
DIODE_TYPE = "CORE_ANTENNACELL"


def short(master_name):
    return master_name.removeprefix("sg13g2_")


def region_of(name):
    """Region of a spare from its name (spare_<region>_<type>_<n>, spare_tie_<region>_<n>), or freed."""
    parts = name.split("_")
    if parts[0] != "spare" or len(parts) < 3:
        return "freed"
    return parts[2] if parts[1] == "tie" else parts[1]


# Reduced Liberty
# ABC maps onto every cell of the Liberty that it reads, so the mapping reads
# a copy that holds only the header and the spare types. ABC stops without a
# buffer in the library, so buf_2 is kept, and remap() takes the buffers that
# it maps out again.
def reduced_liberty(source, types, path):
    types = set(types) | {MAPPING_BUFFER}
    text = Path(source).read_text()
    kept = []
    position = 0
    for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if found.start() < position:
            continue
        depth = 0
        end = found.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:found.start()])
        if found.group(1) in types:
            kept.append(text[found.start():end + 1])
        position = end + 1
    kept.append(text[position:])
    missing = set(types) - set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", "".join(kept), re.M))
    if missing:
        raise ValueError(f"{source} lacks {', '.join(sorted(missing))}")
    Path(path).write_text("".join(kept))


class Cones:
    """A small combinational netlist of library cells, its boundary nets as ports."""

    def __init__(self, cells):
        self.cells = cells
        self.inputs = set()
        self.outputs = []
        self.nodes = {}
        self.inverters = {}

    def add_gate(self, signal, master_name, output, pins):
        self.nodes[signal] = (master_name, output, dict(pins))

    def add_inverter(self, signal, source):
        self.inverters[signal] = source

    # The part that drives some outputs
    # The part keeps the whole's order, so that the mapping does not depend on
    # the order of a set.
    def subset(self, outputs):
        part = Cones(self.cells)
        part.outputs = sorted(outputs)
        reached = set()
        stack = sorted(outputs)
        while stack:
            signal = stack.pop()
            if signal in reached:
                continue
            reached.add(signal)
            if signal in self.nodes:
                stack += sorted(self.nodes[signal][2].values())
            elif signal in self.inverters:
                stack.append(self.inverters[signal])
        part.nodes = {signal: node for signal, node in self.nodes.items() if signal in reached}
        part.inverters = {signal: source for signal, source in self.inverters.items() if signal in reached}
        part.inputs = self.inputs & reached
        return part

    def blif(self, model="cones"):
        lines = [f".model {model}", f".inputs {' '.join(sorted(self.inputs))}",
                 f".outputs {' '.join(f'o_{signal}' for signal in self.outputs)}"]
        for signal, (master_name, output, pins) in self.nodes.items():
            inputs, rows = self.cells[master_name].table(output)
            lines.append(f".names {' '.join(pins[pin] for pin in inputs)} {signal}")
            lines += [f"{index:0{len(inputs)}b} 1" if inputs else "1" for index, value in enumerate(rows) if value]
        for signal, source in self.inverters.items():
            lines += [f".names {source} {signal}", "0 1"]
        for constant in ("const0", "const1"):
            lines += [f".names {constant}"] + (["1"] if constant == "const1" else [])
        for signal in self.outputs:
            lines += [f".names {signal} o_{signal}", "1 1"]
        return "\n".join(lines + [".end", ""])


class Mapped:
    """The mapped cones: cells with their pins' signals, and each output's source."""

    def __init__(self, cells, outputs):
        self.cells = cells
        self.outputs = outputs

    def counts(self):
        return collections.Counter(master for master, _, _ in self.cells.values())


def remap(cones, liberty, folder, tag="m", yosys="yosys"):
    """Map the cones onto the cells of the Liberty with Yosys and ABC; tag starts the new names."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cones.blif").write_text(cones.blif())
    script = (f"read_blif {folder / 'cones.blif'}; techmap; opt; abc -liberty {liberty}; opt_clean; "
              f"stat -liberty {liberty}; write_json {folder / 'mapped.json'}")
    run = subprocess.run([yosys, "-q", "-l", str(folder / "remap.log"), "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"yosys failed on the cones, see {folder / 'remap.log'}: {run.stderr.strip()[-300:]}")
    module = json.loads((folder / "mapped.json").read_text())["modules"]["cones"]
    names = {}
    for port, value in module["ports"].items():
        if value["direction"] == "input":
            names[value["bits"][0]] = port
    constants = {"0": "const0", "1": "const1"}

    def signal(bit):
        if bit in constants:
            return constants[bit]
        return names.setdefault(bit, f"{tag}w{bit}")

    outputs = {}
    for port, value in module["ports"].items():
        if value["direction"] == "output":
            outputs[port.removeprefix("o_")] = signal(value["bits"][0])
    cells = {}
    through = {}
    library = cones.cells
    for number, (name, cell) in enumerate(sorted(module["cells"].items())):
        pins = {pin: signal(bits[0]) for pin, bits in cell["connections"].items()}
        master = library.get(cell["type"])
        if master is None or len(master.functions) != 1:
            raise RuntimeError(f"yosys mapped onto {cell['type']}, which is no spare type")
        output = next(iter(master.functions))
        if master.table(output)[1] == (0, 1):
            through[pins[output]] = next(signal for pin, signal in pins.items() if pin != output)
            continue
        cells[f"{tag}{number}"] = (cell["type"], output, pins)

    # Remove the buffers
    def source(signal):
        while signal in through:
            signal = through[signal]
        return signal

    for master_name, output, pins in cells.values():
        pins.update({pin: source(signal) for pin, signal in pins.items() if pin != output})
    return Mapped(cells, {name: source(signal) for name, signal in outputs.items()})


# Free spares
# A cell is free when every signal input sits on a tie net and its output
# drives nothing but antenna diodes, and a spare diode when its pin is tied.
# A flop is free when its data input is tied and its output feeds only scan
# inputs and scan-out ports, through the buffers and delay cells that scan
# shift's hold repair puts on a chain, so the spare flops of the base and the
# cells that an ECO freed are found alike.
def tie_value(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            pin = TIE_PINS.get(iterm.getInst().getMaster().getName())
            return pin[1] if pin is not None else None
    return None


def loads(net):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms()
            if not iterm.isOutputSignal() and iterm.getInst().getMaster().getType() != DIODE_TYPE]


def feeds_scan_only(net, cells):
    if net is None:
        return True
    if any(not bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
        return False
    for iterm in loads(net):
        if iterm.getMTerm().getName() == "SCD":
            continue
        cell = cells.get(iterm.getInst().getMaster().getName())
        outputs = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
        if cell is None or cell.sequential or len(outputs) != 1 or len(cell.inputs) != 1 \
                or cell.table(outputs[0].getMTerm().getName())[1] != (0, 1):
            return False
        if not feeds_scan_only(outputs[0].getNet(), cells):
            return False
    return True


def is_free(inst, cells):
    master_name = inst.getMaster().getName()
    if inst.getMaster().getType() == DIODE_TYPE:
        if not inst.getName().startswith("spare_"):
            return False
        pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
        return bool(pins) and all(tie_value(iterm.getNet()) is not None for iterm in pins)
    cell = cells.get(master_name)
    if cell is None or inst.getMaster().isBlock():
        return False
    if master_name in TIE_PINS:
        return False
    signals = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
    if cell.sequential:
        data = inst.findITerm("D")
        output = inst.findITerm("Q")
        if data is None or output is None or tie_value(data.getNet()) is None:
            return False
        return feeds_scan_only(output.getNet(), cells)
    inputs = [iterm for iterm in signals if iterm.isInputSignal()]
    outputs = [iterm for iterm in signals if iterm.isOutputSignal()]
    if not inputs or not outputs or any(tie_value(iterm.getNet()) is None for iterm in inputs):
        return False
    return all(not loads(iterm.getNet()) and (iterm.getNet() is None or not list(iterm.getNet().getBTerms()))
               for iterm in outputs)


def free_spares(block, cells):
    return {inst.getName(): inst for inst in block.getInsts() if is_free(inst, cells)}


def tally(rows):
    """Counts by type and region from (name, master) rows."""
    table = collections.defaultdict(collections.Counter)
    for name, master_name in rows:
        table[short(master_name)][region_of(name)] += 1
    return {cell: dict(sorted(regions.items())) for cell, regions in sorted(table.items())}


def print_tally(title, table):
    regions = sorted({region for counts in table.values() for region in counts})
    print(f"eco: {title}", flush=True)
    print("eco:   " + f"{'type':<16}" + "".join(f"{region:>10}" for region in regions) + f"{'total':>8}", flush=True)
    for cell, counts in table.items():
        print("eco:   " + f"{cell:<16}" + "".join(f"{counts.get(region, 0):>10}" for region in regions)
              + f"{sum(counts.values()):>8}", flush=True)


# Register names in the constraints
# The patched constraints name registers that now carry their spares' names.
# An exact name is replaced, and a pattern keeps its match among the base's
# registers and gains the spares of the registers that it matches.
QUERY = re.compile(r"\[get_(cells|pins)\s+(\{[^}]*\}|[^\s\]]+)\]")


def glob_pattern(pattern):
    parts = re.findall(r"\\.|\*|\?|.", pattern)
    return re.compile("".join(".*" if part == "*" else "." if part == "?" else re.escape(part[-1])
                              for part in parts) + "$")


def map_constraints(text, renamed):
    """Rewrite the register queries of SDC text for registers renamed to spares ({spare: register})."""
    def rewrite(found):
        kind, body = found.group(1), found.group(2)
        patterns = body.strip("{}").split()
        result = []
        for pattern in patterns:
            inst, pin = (pattern.rsplit("/", 1) + [""])[:2] if kind == "pins" else (pattern, "")
            matcher = glob_pattern(inst)
            spares = sorted(spare for spare, register in renamed.items() if matcher.match(register))
            if spares and not re.search(r"(?<!\\)[*?]", inst):
                result += [spare + (f"/{pin}" if pin else "") for spare in spares]
            else:
                result += [pattern] + [spare + (f"/{pin}" if pin else "") for spare in spares]
        if result == patterns:
            return found.group(0)
        return f"[get_{kind} {{{' '.join(result)}}}]"

    return QUERY.sub(rewrite, text)
