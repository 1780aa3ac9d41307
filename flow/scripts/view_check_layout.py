# ============================================================================
# view_check_layout.py : abstract, GDS and netlists read back
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db

DESIGN = "vigor_mfe"
DBU = 1000
# GDS layer numbers of the kit's stream map: drawing, pin and label types
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
LABEL_TYPE = 25
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item:<28} {detail}")
    if not passed:
        failures += 1


def microns(value):
    return int(round(float(value) * DBU))


def read_macro(text, name):
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    return found.group(1) if found else None


def read_pins(body):
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, text = match.groups()
        use = re.search(r"USE (\w+) ;", text)
        direction = re.search(r"DIRECTION (\w+) ;", text)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "rects": read_rects(text)}
    return pins


def read_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            rects.append((layer, db.Box(*[microns(value) for value in found.groups()])))
    return rects


view_dir, tech_lef = sys.argv[1:3]
macro_lefs = [path for path in sys.argv[3:] if os.path.basename(path).startswith("RM_")]
lef_file = f"{view_dir}/{DESIGN}.lef"
gds_file = f"{view_dir}/{DESIGN}.gds"
for path in [lef_file, gds_file, f"{view_dir}/{DESIGN}.v", f"{view_dir}/{DESIGN}_pg.v"]:
    if not os.path.isfile(path):
        print(f"FAIL input {path} is missing")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lef_text = open(lef_file).read()
body = read_macro(lef_text, DESIGN)
if body is None:
    print(f"FAIL lef has no macro {DESIGN}")
    sys.exit(1)
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
die = db.Box(0, 0, microns(size.group(1)), microns(size.group(2)))
pins = read_pins(body)
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
obstructed = sorted({layer for layer, box in read_rects(obstruction.group(1))}) if obstruction else []
verdict("lef/obstruction_layers", obstructed == sorted(OBSTRUCTED), ", ".join(obstructed) or "none")
for layer in OBSTRUCTED:
    blocked = db.Region([box for rect_layer, box in read_rects(obstruction.group(1)) if rect_layer == layer])
    free = db.Region(die) - blocked
    pin_area = db.Region([box for pin in pins.values() for rect_layer, box in pin["rects"] if rect_layer == layer])
    stray = free - pin_area.sized(600)
    verdict(f"lef/obstruction/{layer}", stray.is_empty(),
            f"{free.area() / DBU ** 2:.2f} um2 open, all beside pins" if stray.is_empty()
            else f"{stray.area() / DBU ** 2:.2f} um2 open away from pins")
verdict("lef/no_TopMetal2", "TopMetal2" not in lef_text, "no shape on TopMetal2" if "TopMetal2" not in lef_text
        else "TopMetal2 is named")
for name, use in SUPPLIES.items():
    layers = sorted({layer for layer, box in pins.get(name, {"rects": []})["rects"]})
    good = name in pins and pins[name]["use"] == use and layers == ["TopMetal1"]
    verdict(f"lef/supply/{name}", good, f"{len(pins.get(name, {'rects': []})['rects'])} straps on {', '.join(layers)}")

# ----------------------------------------------------------------------------
# Pins against the GDS
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
verdict("gds/top", top.name == DESIGN, top.name)
die_layer = layout.find_layer(189, 4)
outline = db.Region(top.begin_shapes_rec(die_layer)).bbox() if die_layer is not None else db.Box()
verdict("gds/die", outline == die, f"GDS {outline} against LEF {die}")


def top_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return [], []
    boxes = []
    labels = []
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.append((shape.text.string, shape.text.trans.disp))
        elif shape.is_box() or shape.is_polygon():
            boxes.append(shape.bbox())
    return boxes, labels


mismatched = []
checked = collections.Counter()
gds_pins = collections.Counter()
for name, pin in sorted(pins.items()):
    for layer, box in pin["rects"]:
        boxes, _ = top_shapes(GDS_LAYERS[layer], PIN_TYPE)
        _, labels = top_shapes(GDS_LAYERS[layer], LABEL_TYPE)
        labelled = any(text == name and box.contains(db.Point(point.x, point.y)) for text, point in labels)
        if box not in boxes:
            mismatched.append(f"{name} {layer} {box}: no pin shape")
        elif not labelled and name not in SUPPLIES:
            mismatched.append(f"{name} {layer} {box}: no label")
        checked[layer] += 1
for layer in sorted(checked):
    boxes, _ = top_shapes(GDS_LAYERS[layer], PIN_TYPE)
    gds_pins[layer] = len(boxes)
verdict("gds/pins", not mismatched and checked == gds_pins,
        f"{sum(checked.values())} LEF pin shapes, GDS pin shapes {dict(gds_pins)}"
        + (f"; first miss {mismatched[0]}" if mismatched else ""))
for name in SUPPLIES:
    _, labels = top_shapes(GDS_LAYERS["TopMetal1"], LABEL_TYPE)
    verdict(f"gds/label/{name}", any(text == name for text, point in labels), "on TopMetal1")
chip_shapes = 0
for datatype in (0, PIN_TYPE, LABEL_TYPE):
    index = layout.find_layer(GDS_LAYERS["TopMetal2"], datatype)
    if index is not None:
        chip_shapes += db.Region(top.begin_shapes_rec(index)).count()
verdict("gds/no_TopMetal2", chip_shapes == 0, f"{chip_shapes} shapes")

# ----------------------------------------------------------------------------
# Macro layouts merged
# ----------------------------------------------------------------------------
netlist = open(f"{view_dir}/{DESIGN}.v").read()
for path in macro_lefs:
    name = os.path.basename(path)[:-4]
    cell = layout.cell(name)
    placed = len(re.findall(rf"^\s*{name}\s", netlist, re.M))
    macro = read_macro(open(path).read(), name)
    width = microns(re.search(r"SIZE\s+(\S+)\s+BY", macro).group(1))
    if cell is None:
        verdict(f"gds/macro/{name}", False, "not in the GDS")
        continue
    instances = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    good = not cell.is_ghost_cell() and not cell.is_empty() and cell.bbox().width() == width and instances == placed
    verdict(f"gds/macro/{name}", good,
            f"{instances} instances (netlist {placed}), {cell.bbox().width() / DBU:.2f} um wide, "
            f"{'with' if not cell.is_empty() else 'without'} shapes")

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
power = open(f"{view_dir}/{DESIGN}_pg.v").read()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", re.M)
plain_cells = collections.Counter(instance.findall(netlist))
power_cells = collections.Counter(instance.findall(power))
fill = sum(count for cell, count in plain_cells.items() if cell.startswith("sg13g2_fill"))
verdict("netlist/cells", plain_cells == power_cells and fill == 0,
        f"{sum(plain_cells.values())} instances in both, {fill} fill cells")
ports_plain = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+);", netlist, re.M))
ports_power = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+);", power, re.M))
verdict("netlist/supply_ports", ports_power - ports_plain == set(SUPPLIES),
        f"power-aware netlist adds {', '.join(sorted(ports_power - ports_plain))}")
supplied = len(re.findall(r"\.VDD\(VDD\)", power)) + len(re.findall(r"\.\\VDD! \(VDD\)", power))
verdict("netlist/supply_pins", supplied == sum(plain_cells.values()),
        f"{supplied} of {sum(plain_cells.values())} instances on VDD")
lef_ports = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
bits = set()
for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", netlist, re.M):
    direction, high, low, name = match.groups()
    if high is None:
        bits.add(name)
    else:
        bits.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
verdict("netlist/ports", bits == lef_ports, f"{len(bits)} ports in the netlist, {len(lef_ports)} in the LEF")

if failures:
    print(f"view_check_layout: {failures} failed")
    sys.exit(1)
print("view_check_layout: all passed")
