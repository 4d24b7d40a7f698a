import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
blockage_label = os.environ.get("PICTURE_BLOCKAGE_LABEL", "")

# READ
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_blockages = True
config.produce_pins = True
config.produce_pin_names = True
config.pin_property_name = 1
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.produce_regions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
if top is None:
    sys.exit(f"layout_picture: no top cell in {def_path}")

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layer_names = ["die", "cells", "macros", "placement_blockage", "routing_blockage", "pins", "labels"]
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(layer_names)}

# DIE
die = db.Box()
outline = source.find_layer(db.LayerInfo("OUTLINE"))
if outline is not None:
    for shape in top.shapes(outline).each():
        die += shape.bbox()
if die.empty():
    sys.exit(f"layout_picture: no die area in {def_path}")
canvas.shapes(layers["die"]).insert(die)

# INSTANCES
# The instance boxes come from the LEF outlines, so a master without a LEF is left out and listed.
macro_count = 0
cell_count = 0
missing = set()
for instance in top.each_inst():
    child = source.cell(instance.cell_index)
    if child.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    if box.empty():
        missing.add(child.name)
        continue
    if child.name.startswith("sg13g2_"):
        canvas.shapes(layers["cells"]).insert(box)
        cell_count += 1
    else:
        canvas.shapes(layers["macros"]).insert(box)
        name = str(instance.property(1) or child.name).replace("\\", "")
        match = re.search(r"g_bank\[(\d+)\].*g_strip\[(\d+)\]", name)
        if match:
            name = f"bank {match.group(1)} strip {match.group(2)}"
        label = db.Text(name, db.Trans(box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(layers["labels"]).insert(label)
        macro_count += 1

# BLOCKAGES AND PINS
text_size = die.width() // 110
# Pin shapes are a few hundred nanometres wide, so each pin is drawn as a marker about five pixels across.
# The power pins are the Metal5 straps across the die and are left out.
marker = max(1, int(2.5 * die.width() / width))
pin_count = 0
for info in source.layer_infos():
    index = source.layer(info)
    name = info.name or ""
    if name == "PLACEMENT_BLK":
        canvas.shapes(layers["placement_blockage"]).insert(top.shapes(index))
        for shape in top.shapes(index).each():
            if blockage_label:
                box = shape.bbox()
                label = db.Text(blockage_label, db.Trans(db.Point(box.center().x, box.bottom - text_size)))
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignTop
                canvas.shapes(layers["labels"]).insert(label)
    elif name.endswith(".BLK"):
        canvas.shapes(layers["routing_blockage"]).insert(top.shapes(index))
    elif name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            pin = shape.property(1)
            if pin in ("VDD", "VSS") or shape.bbox().width() > die.width() / 4:
                continue
            center = shape.bbox().center()
            canvas.shapes(layers["pins"]).insert(db.Box(center, center).enlarged(marker))
            pin_count += 1

# TITLE
summary = f"{top.name}: {cell_count} cells, {macro_count} macros, {pin_count} signal pins"
title = db.Text(summary, db.Trans(db.Point(die.left, die.top + text_size)))
title.valign = db.VAlign.VAlignBottom
canvas.shapes(layers["labels"]).insert(title)

print(f"layout_picture: {top.name} die {die.width() * source.dbu:.2f} x {die.height() * source.dbu:.2f} um, "
      f"{cell_count} cells, {macro_count} macros, {pin_count} pins")
if missing:
    print(f"layout_picture: no outline for {' '.join(sorted(missing))}")

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(text_size * source.dbu))
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.clear_layers()

styles = [
    ("cells", "#9ab7d3", "#6f94b8", 0, 0),
    ("macros", "#f2c46d", "#8a5a00", 0, 2),
    ("placement_blockage", "#e04040", "#b00000", 5, 2),
    ("routing_blockage", "#e04040", "#b00000", 1, 0),
    ("die", "#ffffff", "#000000", 1, 1),
    ("pins", "#20a020", "#106010", 0, 1),
    ("labels", "#000000", "#000000", 1, 1),
]
for name, fill, frame, pattern, line_width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = line_width
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.max_hier()
margin = die.width() // 50
target = db.Box(die.left - margin, die.bottom - margin, die.right + margin,
                die.top + margin + 2 * text_size).to_dtype(picture.dbu)
height = int(width * target.height() / target.width())
view.save_image_with_options(png_path, width, height, 0, 1, 0, target, False)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
