# GDS comparison by layer

import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"

# Layers that a metal-only change may touch
# Fill and labels sit on the same masks as the wires, so they count with them.
ALLOWED_LAYERS = [f"Metal{level}" for level in range(1, 6)] + [f"Via{level}" for level in range(1, 5)]
ALLOWED_PURPOSES = ("drawing", "pin", "filler", "text")

VERDICT_FAIL = 3

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the base revision")
parser.add_argument("revision", help="GDS of the revision compared with it")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=1800, help="seconds before the comparison fails")
arguments = parser.parse_args()


def stop(message):
    print(f"gds_layers: FAIL, {message}", flush=True)
    sys.exit(VERDICT_FAIL)


def kit_layers():
    names = {}
    try:
        tree = ElementTree.parse(KLAYOUT_TECH / "sg13g2.lyp")
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the kit's layer table: {error}")
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        if name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names.setdefault((int(layer), int(datatype)), name)
    return names


def die_layer():
    try:
        lines = (KLAYOUT_TECH / "sg13g2.map").read_text().splitlines()
    except OSError as error:
        stop(f"cannot read the kit's layer map: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "DIEAREA":
            return int(fields[2]), int(fields[3])
    stop("no DIEAREA layer in the kit's layer map")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), not one")
    if tops[0].is_empty() or tops[0].bbox().empty():
        stop(f"{path}: top cell {tops[0].name} is empty")
    return layout, tops[0]


def cell_tree(layout, top):
    tree = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        placements = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            placements.append((layout.cell(array.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                               array.na, array.nb))
        tree[cell.name] = sorted(placements)
    return tree


def own_shapes(layout, cell_name, index):
    return db.Region(layout.cell(cell_name).shapes(index)) if index is not None else db.Region()


def own_labels(layout, cell_name, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in layout.cell(cell_name).shapes(index).each() if shape.is_text())


def all_labels(layout, top, index):
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def label_changes(base_labels, revision_labels):
    return sum(((base_labels - revision_labels) + (revision_labels - base_labels)).values())


def compare():

    # Read the kit's layer names
    names = kit_layers()
    by_name = {name: pair for pair, name in names.items()}
    allowed = {by_name[f"{layer}.{purpose}"] for layer in ALLOWED_LAYERS for purpose in ALLOWED_PURPOSES
               if f"{layer}.{purpose}" in by_name}
    missing = [layer for layer in ALLOWED_LAYERS if f"{layer}.drawing" not in by_name]
    if missing:
        stop(f"no drawing layer for {', '.join(missing)} in the kit's layer table")
    die = die_layer()
    print(f"gds_layers: may differ: {', '.join(sorted(f'{names[pair]} ({pair[0]}/{pair[1]})' for pair in allowed))}",
          flush=True)

    # Read both layouts
    start = time.monotonic()
    base, base_top = read_layout(arguments.base)
    revision, revision_top = read_layout(arguments.revision)
    print(f"gds_layers: read {arguments.base} and {arguments.revision} in {time.monotonic() - start:.1f} s", flush=True)
    if base_top.name != revision_top.name:
        stop(f"top cells differ: {base_top.name} and {revision_top.name}")
    if abs(base.dbu - revision.dbu) > 1e-12:
        stop(f"database units differ: {base.dbu} and {revision.dbu} um")
    dbu = base.dbu

    # Compare the die outlines
    # Only the top cell's own shapes count, because every standard cell draws
    # its boundary on the same layer.
    outlines = []
    for path, layout, top in ((arguments.base, base, base_top), (arguments.revision, revision, revision_top)):
        outline = own_shapes(layout, top.name, layout.find_layer(*die))
        if outline.is_empty():
            stop(f"{path} has no die outline on {die[0]}/{die[1]} in {top.name}")
        outlines.append(outline)
    if not (outlines[0] ^ outlines[1]).is_empty():
        stop(f"die outlines differ: {outlines[0].bbox().to_dtype(dbu)} and {outlines[1].bbox().to_dtype(dbu)}")
    print(f"gds_layers: top cell {base_top.name}, die outline {outlines[0].bbox().to_dtype(dbu)} in both", flush=True)

    # Compare the cell trees
    # With the same cells placed alike, a layer on which every cell holds the
    # same shapes in both layouts is equal when flattened, so its XOR is skipped.
    base_tree = cell_tree(base, base_top)
    revision_tree = cell_tree(revision, revision_top)
    same_tree = base_tree == revision_tree
    changed_cells = sorted(name for name in set(base_tree) | set(revision_tree)
                           if base_tree.get(name) != revision_tree.get(name))
    trees = "identical" if same_tree else f"differ in {len(changed_cells)} cells, such as {', '.join(changed_cells[:3])}"
    print(f"gds_layers: {len(base_tree[base_top.name])} and {len(revision_tree[revision_top.name])} instances in the top cell; "
          f"cell trees {trees}", flush=True)

    # Compare every layer
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    pairs = sorted({(info.layer, info.datatype) for layout in (base, revision)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    differing = []
    for pair in pairs:
        layer_start = time.monotonic()
        name = names.get(pair, "no name in the kit")
        base_index = base.find_layer(*pair)
        revision_index = revision.find_layer(*pair)
        try:
            cells_equal = same_tree and all(
                (own_shapes(base, cell, base_index) ^ own_shapes(revision, cell, revision_index)).is_empty()
                and own_labels(base, cell, base_index) == own_labels(revision, cell, revision_index)
                for cell in base_tree)
            if cells_equal:
                area = 0.0
                labels = 0
                method = "same shapes in every cell"
            else:
                base_region = db.Region(base_top.begin_shapes_rec(base_index), store) if base_index is not None else db.Region()
                revision_region = (db.Region(revision_top.begin_shapes_rec(revision_index), store)
                                   if revision_index is not None else db.Region())
                area = (base_region ^ revision_region).area() * dbu * dbu
                labels = label_changes(all_labels(base, base_top, base_index),
                                       all_labels(revision, revision_top, revision_index))
                method = "XOR"
        except RuntimeError as error:
            stop(f"layer {pair[0]}/{pair[1]} ({name}) cannot be compared: {error}")
        changed = area > 0 or labels > 0
        verdict = "same" if not changed else ("differs, allowed" if pair in allowed else "differs, NOT ALLOWED")
        print(f"gds_layers: {pair[0]}/{pair[1]} {name}: {verdict}; difference {area:.3f} um2, {labels} labels "
              f"({method}, {time.monotonic() - layer_start:.1f} s)", flush=True)
        if changed:
            differing.append(pair)

    # Judge the layers that differ
    listed = ", ".join(f"{names.get(pair, 'unnamed')} ({pair[0]}/{pair[1]})" for pair in differing) or "none"
    print(f"gds_layers: {len(pairs)} layers compared in {time.monotonic() - start:.1f} s; differing: {listed}", flush=True)
    refused = [pair for pair in differing if pair not in allowed]
    if refused:
        stop("layers outside Metal1 to Metal5 and Via1 to Via4 differ: "
             + ", ".join(f"{names.get(pair, 'unnamed')} ({pair[0]}/{pair[1]})" for pair in refused))
    print("gds_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ", flush=True)


# Run the comparison under a time limit
# It runs in a process of its own, because a long KLayout call holds the
# interpreter and no timer in the same process fires until it returns.
if __name__ == "__main__":
    print(f"gds_layers: {arguments.base} against {arguments.revision}", flush=True)
    worker = multiprocessing.Process(target=compare)
    worker.start()
    worker.join(arguments.timeout)
    if worker.is_alive():
        worker.kill()
        worker.join()
        print(f"gds_layers: FAIL, no verdict within {arguments.timeout:g} s", flush=True)
        sys.exit(1)
    if worker.exitcode != 0:
        if worker.exitcode != VERDICT_FAIL:
            print(f"gds_layers: FAIL, the comparison ended with status {worker.exitcode}", flush=True)
        sys.exit(1)
