# Combinational equivalence of cones with ABC

import re
import subprocess
from pathlib import Path

from cones import driver

LEAF_KINDS = ("state", "macro", "port", "open", "undriven")


class BlifWriter:
    """Cones of one netlist as a BLIF model, leaves and endpoints named in common."""

    def __init__(self, netlist, names):
        self.netlist = netlist
        self.keys = netlist.keys
        self.names = names
        self.lines = []
        self.written = {}
        self.leaves = set()

    def leaf(self, key):
        name = self.names.setdefault(("leaf", key), f"i{len(self.names)}")
        self.leaves.add(name)
        return name

    def signal(self, net):
        if net is None:
            return self.leaf(("open",))
        if net.getId() in self.written:
            return self.written[net.getId()]
        key = self.keys.keys[self.netlist.key(net)]
        if key[0] in LEAF_KINDS:
            name = self.leaf(key)
        elif key[0] == "not" and self.keys.keys[key[1]][0] in LEAF_KINDS:
            name = f"n{net.getId()}"
            self.lines += [f".names {self.leaf(self.keys.keys[key[1]])} {name}", "0 1"]
        elif key[0] == "const":
            name = f"n{net.getId()}"
            self.lines += [f".names {name}"] + (["1"] if key[1] else [])
        else:
            name = f"n{net.getId()}"
            self.written[net.getId()] = name
            source = driver(net)
            inst = source.getInst()
            cell = self.netlist.cells[inst.getMaster().getName()]
            inputs, rows = cell.table(source.getMTerm().getName())
            nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
            signals = [self.signal(nets[pin]) for pin in inputs]
            self.lines.append(f".names {' '.join(signals)} {name}")
            for index, value in enumerate(rows):
                if value:
                    self.lines.append(f"{index:0{len(inputs)}b} 1" if inputs else "1")
        self.written[net.getId()] = name
        return name

    def write(self, path, model, outputs, inputs, inverted=()):
        body = []
        for output, net in outputs.items():
            body += [f".names {self.signal(net)} {output}", "0 1" if output in inverted else "1 1"]
        text = [f".model {model}", f".inputs {' '.join(sorted(inputs))}", f".outputs {' '.join(outputs)}"]
        Path(path).write_text("\n".join(text + self.lines + body + [".end", ""]))


def prove(first, second, groups, folder, abc="yosys-abc", seconds=120):
    """Prove each group of endpoints equal in two netlists.

    groups maps a group name to {endpoint: (net in first, net in second)}, or
    to (net in first, net in second, True) where the first net is to be the
    inverse of the second. Returns the endpoints that differ or stay
    undecided, with the reason.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    failed = {}
    pending = dict(groups)
    rounds = 0
    while pending:
        rounds += 1
        names = {}
        script = []
        order = []
        current = pending
        for index, (group, endpoints) in enumerate(sorted(current.items(), key=lambda item: str(item[0]))):
            outputs = {}
            for endpoint in endpoints:
                outputs[names.setdefault(("out", endpoint), f"o{len(names)}")] = endpoint
            writers = (BlifWriter(first, names), BlifWriter(second, names))
            paths = []
            for side, writer in enumerate(writers):
                for output, endpoint in outputs.items():
                    writer.signal(endpoints[endpoint][side])
            inputs = writers[0].leaves | writers[1].leaves
            for side, writer in enumerate(writers):
                path = folder / f"group{index}_{side}.blif"
                writer.write(path, f"side{side}", {output: endpoints[endpoint][side]
                                                   for output, endpoint in outputs.items()}, inputs,
                             inverted={output for output, endpoint in outputs.items()
                                       if side == 0 and endpoints[endpoint][2:] == (True,)})
                paths.append(path)
            script.append(f"cec -T {seconds} {paths[0]} {paths[1]}")
            order.append((group, outputs))
        (folder / "cec.abc").write_text("\n".join(script) + "\n")
        run = subprocess.run([abc, "-f", str(folder / "cec.abc")], capture_output=True, text=True)
        (folder / f"cec_{rounds}.log").write_text(run.stdout + run.stderr)
        blocks = re.split(r"(?=Networks are )", run.stdout)[1:]
        if run.returncode != 0 or len(blocks) != len(order):
            raise RuntimeError(f"ABC gave {len(blocks)} verdicts for {len(order)} groups, see {folder}")
        pending = {}
        for (group, outputs), block in zip(order, blocks):
            pending_group = current[group]
            if block.startswith("Networks are equivalent"):
                continue
            found = re.search(r"Verification failed for at least \d+ outputs:\s+(.+)", block)
            if block.startswith("Networks are NOT EQUIVALENT") and found:
                wrong = [outputs[name] for name in found.group(1).split() if name in outputs]
            else:
                wrong = []
            if not wrong:
                for endpoint in outputs.values():
                    failed[endpoint] = "undecided"
                continue
            for endpoint in wrong:
                failed[endpoint] = "differs"
            rest = {endpoint: pending_group[endpoint] for endpoint in outputs.values() if endpoint not in wrong}
            if rest:
                pending[group] = rest
    return failed
