# Cell functions from the kit's Liberty

import itertools
import os
import re
from pathlib import Path

LIBERTY = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
           / "sg13g2_stdcell_slow_1p08V_125C.lib")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")
OPERATORS = str.maketrans({"!": "~", "*": "&", "+": "|"})


class Cell:
    """What the comparison needs of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.sequential = False

    # Truth table of one output over the inputs in name order
    def table(self, output):
        inputs = sorted(self.inputs)
        expression = self.functions[output].translate(OPERATORS)
        if re.search(r"[^\w\s()~&|^]", expression):
            raise ValueError(f"{self.name}/{output}: cannot read function {self.functions[output]!r}")
        code = compile(expression, f"{self.name}/{output}", "eval")
        rows = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            rows.append(eval(code, {}, dict(zip(inputs, values))) & 1)
        return tuple(inputs), tuple(rows)

    # Inputs that can be exchanged without changing an output, in classes
    def symmetric_classes(self, output):
        inputs, rows = self.table(output)
        classes = []
        for pin in inputs:
            for group in classes:
                if self._swappable(inputs, rows, group[0], pin):
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        return classes

    @staticmethod
    def _swappable(inputs, rows, first, second):
        a = inputs.index(first)
        b = inputs.index(second)
        width = len(inputs)
        for index, value in enumerate(rows):
            bits = [(index >> (width - 1 - position)) & 1 for position in range(width)]
            bits[a], bits[b] = bits[b], bits[a]
            swapped = sum(bit << (width - 1 - position) for position, bit in enumerate(bits))
            if rows[swapped] != value:
                return False
        return True


def read_cells(path=LIBERTY):
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as liberty:
        for line in liberty:
            found = CELL.match(line)
            if found:
                cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                direction = None
                continue
            if STATE.match(line):
                cell.sequential = True
                continue
            found = DIRECTION.match(line)
            if found and pin is not None:
                direction = found.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            found = FUNCTION.match(line)
            if found and pin is not None and direction == "output":
                cell.functions[pin] = found.group(1)
    return cells
