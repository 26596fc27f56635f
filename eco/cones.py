# Structural keys and simulated values of the nets of a netlist

import hashlib
import random
import re
import sys

# Cells that hold state or sit outside the logic
# Registers, clock gates and memories cut the cones, so their outputs are keyed
# by instance and pin name, which the database and the netlist share.
IGNORED_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

sys.setrecursionlimit(200000)


class Keys:
    """Interned keys, shared by several netlists so that equal ids mean equal logic.

    Buffers take their input's key and inverter pairs cancel, so the buffers,
    delay cells and inverter pairs that repair adds leave a key unchanged, and
    resized cells and swapped symmetric pins key the same as the originals.
    """

    def __init__(self, cells):
        self.cells = cells
        self.ids = {}
        self.keys = []
        self.inverse = {}
        self.forms = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]

    def invert(self, key_id):
        if key_id not in self.inverse:
            inverted = self.intern(("not", key_id))
            self.inverse[key_id] = inverted
            self.inverse[inverted] = key_id
        return self.inverse[key_id]

    # Kind and symmetric input classes of a cell's output
    def form(self, master_name, output):
        if (master_name, output) not in self.forms:
            cell = self.cells.get(master_name)
            if cell is None or output not in cell.functions:
                raise KeyError(f"no function for {master_name}/{output} in the Liberty")
            inputs, rows = cell.table(output)
            if rows == (0,) or rows == (1,):
                form = ("const", rows[0], [])
            elif len(inputs) == 1 and rows == (0, 1):
                form = ("buffer", None, [[inputs[0]]])
            elif len(inputs) == 1 and rows == (1, 0):
                form = ("inverter", None, [[inputs[0]]])
            else:
                form = ("gate", self.intern(("function", inputs, rows)), cell.symmetric_classes(output))
            self.forms[(master_name, output)] = form
        return self.forms[(master_name, output)]

    def describe(self, key_id, depth=2):
        key = self.keys[key_id]
        if depth == 0 or key[0] in ("port", "state", "macro", "const", "open", "undriven"):
            return str(key)
        if key[0] == "not":
            return f"not({self.describe(key[1], depth - 1)})"
        return f"gate{key[1]}({', '.join(self.describe(k, depth - 1) for group in key[2] for k in group)})"


def clean(name):
    return name.replace("\\", "")


def is_state(master, cells):
    if master.isBlock():
        return True
    cell = cells.get(master.getName())
    return cell is not None and cell.sequential


def is_ignored(master):
    return master.getType() in IGNORED_TYPES


def driver(net):
    """The output pin or input port that drives a net, or None."""
    found = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            if found is not None:
                raise ValueError(f"net {net.getName()} has several drivers")
            found = iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            if found is not None:
                raise ValueError(f"net {net.getName()} has several drivers")
            found = bterm
    return found


def signal_iterms(inst, direction):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if mterm.getIoType() == direction:
            yield iterm


class Netlist:
    """Keys of every net of one block, and the endpoints of its cones.

    aliases names registers by others whose outputs they copy, such as clones.
    """

    def __init__(self, block, keys, aliases=None):
        self.block = block
        self.keys = keys
        self.cells = keys.cells
        self.aliases = aliases or {}
        self.net_keys = {}
        self.visiting = set()

    def key(self, net):
        if net is None:
            return self.keys.intern(("open",))
        net_id = net.getId()
        if net_id in self.net_keys:
            return self.net_keys[net_id]
        if net_id in self.visiting:
            raise ValueError(f"combinational loop through net {net.getName()}")
        self.visiting.add(net_id)
        key_id = self._compute(net)
        self.visiting.discard(net_id)
        self.net_keys[net_id] = key_id
        return key_id

    def _compute(self, net):
        source = driver(net)
        if source is None:
            return self.keys.intern(("undriven",))
        if not hasattr(source, "getInst"):
            return self.keys.intern(("port", clean(source.getName())))
        inst = source.getInst()
        master = inst.getMaster()
        pin = source.getMTerm().getName()
        if master.isBlock():
            return self.keys.intern(("macro", clean(inst.getName()), pin))
        if is_state(master, self.cells):
            name = self.aliases.get(clean(inst.getName()), clean(inst.getName()))
            if pin == "Q_N":
                return self.keys.invert(self.keys.intern(("state", name, "Q")))
            return self.keys.intern(("state", name, pin))
        kind, function, classes = self.keys.form(master.getName(), pin)
        if kind == "const":
            return self.keys.intern(("const", function))
        inputs = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        if kind == "buffer":
            return self.key(inputs[classes[0][0]])
        if kind == "inverter":
            return self.keys.invert(self.key(inputs[classes[0][0]]))
        groups = tuple(tuple(sorted(self.key(inputs[name]) for name in group)) for group in classes)
        return self.keys.intern(("gate", function, groups))

    # Input pins of registers, clock gates and memories, and output ports
    def endpoints(self):
        found = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if is_ignored(master) or not is_state(master, self.cells):
                continue
            for iterm in signal_iterms(inst, "INPUT"):
                found[("pin", clean(inst.getName()), iterm.getMTerm().getName())] = iterm
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found[("port", clean(bterm.getName()))] = bterm
        return found

    def state_insts(self):
        return {clean(inst.getName()): inst for inst in self.block.getInsts()
                if not is_ignored(inst.getMaster()) and is_state(inst.getMaster(), self.cells)}


# Random leaf values
# Each leaf's word is seeded by its name, so a register, port or memory pin gets
# the same word in every netlist. Part of the word is biased towards 0 or 1, so
# that wide conditions such as an address match also come true.
WORD_BITS = 4096
MASK = (1 << WORD_BITS) - 1
BIASES = (0.5, 0.5, 0.1, 0.9, 0.02, 0.98)


def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    word = 0
    segment = WORD_BITS // len(BIASES)
    for index, bias in enumerate(generator.sample(BIASES, len(BIASES))):
        if bias == 0.5:
            bits = generator.getrandbits(segment)
        else:
            bits = sum(1 << position for position in range(segment) if generator.random() < bias)
        word |= bits << (index * segment)
    return word


class Simulation:
    """Bit-parallel values of every net of a netlist over random leaf words."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.codes = {}

    def code(self, master_name, output):
        if (master_name, output) not in self.codes:
            cell = self.netlist.cells[master_name]
            expression = cell.functions[output].translate(str.maketrans({"!": "~", "*": "&", "+": "|"}))
            names = sorted(cell.inputs)
            expression = re.sub(r"\b(\w+)\b", lambda m: f"v[{names.index(m.group(1))}]"
                                if m.group(1) in names else m.group(1), expression)
            self.codes[(master_name, output)] = (names, compile(f"({expression}) & {MASK}", master_name, "eval"))
        return self.codes[(master_name, output)]

    def value(self, net):
        if net is None:
            return leaf_word(("open",))
        net_id = net.getId()
        if net_id not in self.values:
            self.values[net_id] = self._compute(net)
        return self.values[net_id]

    def _compute(self, net):
        key = self.netlist.keys.keys[self.netlist.key(net)]
        if key[0] == "const":
            return MASK if key[1] else 0
        if key[0] == "not" and self.netlist.keys.keys[key[1]][0] in ("state", "macro", "port"):
            return ~leaf_word(self.netlist.keys.keys[key[1]]) & MASK
        if key[0] in ("state", "macro", "port", "open", "undriven"):
            return leaf_word(key)
        source = driver(net)
        inst = source.getInst()
        names, code = self.code(inst.getMaster().getName(), source.getMTerm().getName())
        inputs = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        return eval(code, {}, {"v": [self.value(inputs[name]) for name in names]})
