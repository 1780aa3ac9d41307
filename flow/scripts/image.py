# ============================================================================
# image.py : small picture of a placed or routed layout
# ============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

# Variables from klayout -rd: layout (DEF), lefs (space separated), image, width

# Cell sizes from the LEF files, in microns
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width_um), float(height_um))

# Die, components and pins from the DEF
text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)
pins = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
pin_places = []
for entry in pins.split(";\n"):
    if re.search(r"USE (POWER|GROUND)", entry):
        continue
    pin_places += re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)

# A flat drawing: die, cells, macros and port pins, one layer each
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placed")
layers = {name: picture.layer(number, 0) for number, name in enumerate(("die", "cell", "macro", "pin"), 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))
for master, x, y, orient in placed:
    # Fill cells would cover the routed core
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = db.Box(int(x), int(y), int(x) + round(width_um * units), int(y) + round(height_um * units))
    canvas.shapes(layers["macro" if master.startswith("RM_IHPSG13") else "cell"]).insert(box)
mark = 6 * units
for x, y in pin_places:
    canvas.shapes(layers["pin"]).insert(db.Box(int(x) - mark, int(y) - mark, int(x) + mark, int(y) + mark))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

styles = {1: (0x404040, 0xffffff, 1), 2: (0x6f9f6f, 0x6f9f6f, 0),
          3: (0x3a5f8f, 0x9db5d5, 0), 4: (0xc02020, 0xc02020, 0)}
for number, (frame, fill, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = 0
    node.source_cellview = index
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
size = int(width)
view.save_image(image, size, int(size * 2 / 3))
print(f"image: {image}, {os.path.getsize(image)} bytes, {len(placed)} components")
