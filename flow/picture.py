# Layout picture
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
source, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# Read the DEF with the kit's abstracts
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.instance_property_name = "name"
print(f"picture: reading {source}")
design = kdb.Layout()
design.read(source, options)
top = design.top_cell()

# Draw each group in a flat layout of its own
layout = kdb.Layout()
layout.dbu = design.dbu
picture_top = layout.create_cell("picture")
styles = [
    ("die", 0xf4f4f4, 0x000000, 0),
    ("cells", 0x5080c0, 0x5080c0, 0),
    ("macros", 0xb0b0b0, 0x404040, 0),
    ("notch", 0xffffff, 0x808080, 0),
    ("TopMetal1", 0x30a050, 0x60c080, 1),
    ("pins", 0xe02020, 0xe02020, 0),
    ("spares", 0xf0a000, 0xc07000, 0),
    ("used spares", 0xd00000, 0x800000, 0),
]
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _, _) in enumerate(styles)}
picture_top.shapes(layers["die"]).insert(top.bbox())

# Read the spares that an ECO uses
# PICTURE_USED names a file with one instance name a line.
used = set()
if os.environ.get("PICTURE_USED"):
    with open(os.environ["PICTURE_USED"]) as names:
        used = {line.strip() for line in names if line.strip()}
    print(f"picture: {len(used)} used spares named in {os.environ['PICTURE_USED']}")

# Draw cells and macros as their outlines
# Spares are drawn larger than they are, so that single cells show.
cells = 0
spares = {"spares": 0, "used spares": 0}
for instance in top.each_inst():
    name = instance.property("name") or ""
    if name in used or name.startswith("spare_"):
        group = "used spares" if name in used else "spares"
        picture_top.shapes(layers[group]).insert(instance.bbox().enlarged(3000, 3000))
        spares[group] += 1
        continue
    if instance.cell.name.startswith("RM_IHPSG13"):
        group = "macros"
    elif instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    elif instance.cell.name.startswith("sg13g2_"):
        group = "cells"
    else:
        continue
    picture_top.shapes(layers[group]).insert(instance.bbox())
    cells += group == "cells"
print(f"picture: {cells} cells, {spares['spares']} free and {spares['used spares']} used spares")

# Copy the notch, the straps and the pins
for index in design.layer_indexes():
    name = design.get_info(index).name
    target = {"PLACEMENT_BLK": "notch", "TopMetal1": "TopMetal1",
              "Metal2.PIN": "pins", "Metal3.PIN": "pins"}.get(name)
    if target is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            box = shape.bbox()
            if target == "notch" and box.right < top.bbox().right:
                continue
            if target == "pins":
                box = box.enlarged(2000, 2000)
            picture_top.shapes(layers[target]).insert(box)

# Render at the requested width
view = klay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for name, fill, frame, pattern in styles:
    node = klay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = 0xff000000 | fill
    node.frame_color = 0xff000000 | frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
box = picture_top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
print(f"picture: wrote {picture} ({width} x {height}, {os.path.getsize(picture)} bytes)")
