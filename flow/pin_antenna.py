# Antenna areas of the abstract's pins
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from odb_block import read_block

parser = argparse.ArgumentParser()
parser.add_argument("database", help="final database of the block")
parser.add_argument("abstract", help="abstract LEF, rewritten in place")
arguments = parser.parse_args()

db, block = read_block(arguments.database)


def total(entries):
    return sum(area for area, _ in entries)


# Sum the cell pins' areas on each block pin's net
# Every input pin on the net adds its gate area and every output pin or
# antenna diode its diffusion area, as the kit's LEF gives them.
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_gate = 0.0
        if mterm.hasDefaultAntennaModel():
            pin_gate = total(mterm.getDefaultAntennaModel().getGateArea())
        pin_diffusion = total(mterm.getDiffArea())
        if pin_gate == 0.0 and pin_diffusion == 0.0:
            sys.exit(f"pin_antenna: {bterm.getName()} reaches {iterm.getInst().getName()}/{mterm.getName()}, "
                     f"whose cell {mterm.getMaster().getName()} has no antenna area in its LEF")
        gate += pin_gate
        diffusion += pin_diffusion
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    areas[bterm.getName()] = (gate, diffusion, layer)

# Write the areas into each pin ahead of its first port
with open(arguments.abstract) as lef:
    lines = lef.read().split("\n")
written = {}
pin = None
output = []
for line in lines:
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    if pin in areas and pin not in written and re.match(r"\s*PORT$", line):
        gate, diffusion, layer = areas[pin]
        if gate > 0.0:
            output.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        if diffusion > 0.0:
            output.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        written[pin] = areas[pin]
    output.append(line)
missing = sorted(set(areas) - set(written))
if missing:
    sys.exit(f"pin_antenna: {len(missing)} pins not found in {arguments.abstract}, such as {missing[0]}")
with open(arguments.abstract, "w") as lef:
    lef.write("\n".join(output))

gates = sum(1 for gate, _, _ in written.values() if gate > 0.0)
diffusions = sum(1 for _, diffusion, _ in written.values() if diffusion > 0.0)
print(f"pin_antenna: {len(written)} pins, {gates} with gate area and {diffusions} with diffusion area")
