# ============================================================================
# view_abstract.py : block abstract with obstructions cut at the pins
# ============================================================================

import re
import sys

import klayout.db as db

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = ["Metal2", "Metal3"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
DBU = 1000


def fail(message):
    print(f"view_abstract: {message}")
    sys.exit(1)


def microns(value):
    return int(round(float(value) * DBU))


def spacing(tech_lef, layer):
    text = open(tech_lef).read()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M)
    if not block:
        fail(f"{layer} is not in {tech_lef}")
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([0-9.]+)", block.group(1), re.S)
    single = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", block.group(1), re.M)
    if table:
        return microns(table.group(1))
    if single:
        return microns(single.group(1))
    fail(f"{layer} has no spacing in {tech_lef}")


def read_pins(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                rects.append((layer, db.Box(*[microns(value) for value in found.groups()])))
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    return pins


# ----------------------------------------------------------------------------
# Tool abstract
# ----------------------------------------------------------------------------
tool_lef, tech_lef, out_lef = sys.argv[1:4]
text = open(tool_lef).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
head = re.search(r"^(.*?)^  OBS\s*$", text, re.S | re.M)
if not size or not head:
    fail(f"{tool_lef} has no SIZE or no OBS")
die = db.Box(0, 0, microns(size.group(1)), microns(size.group(2)))
pins = read_pins(text)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
for name, use in [("VDD", "POWER"), ("VSS", "GROUND")]:
    if name not in pins or pins[name][0] != use:
        fail(f"no {use} pin {name}")
    layers = {layer for layer, box in pins[name][1]}
    if layers != {SUPPLY_LAYER}:
        fail(f"{name} lies on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
for name, (use, rects) in pins.items():
    if use != "SIGNAL":
        continue
    for layer, box in rects:
        edges = [box.left == die.left, box.right == die.right, box.bottom == die.bottom, box.top == die.top]
        if layer not in SIGNAL_LAYERS or not any(edges):
            fail(f"pin {name} is on {layer} away from the die edge")
if CHIP_LAYER in text:
    fail(f"the tool abstract names {CHIP_LAYER}")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each routing layer is blocked over the whole die except a notch of one
# minimum spacing around every pin, so that the chip router can reach the
# pins from outside. TopMetal1 holds only the supply straps, which are pins.
lines = ["  OBS"]
for layer in OBSTRUCTED:
    notches = db.Region()
    for use, rects in pins.values():
        for pin_layer, box in rects:
            if pin_layer == layer:
                notches.insert(box.enlarged(spacing(tech_lef, layer), spacing(tech_lef, layer)))
    blocked = db.Region(die) - notches
    lines.append(f"    LAYER {layer} ;")
    for polygon in blocked.each_merged():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            lines.append(f"      RECT {box.left / DBU:.3f} {box.bottom / DBU:.3f} {box.right / DBU:.3f} {box.top / DBU:.3f} ;")
lines.append("  END")
design = re.search(r"^MACRO (\S+)", text, re.M).group(1)
lines.append(f"END {design}")
lines.append("")
lines.append("END LIBRARY")
with open(out_lef, "w") as handle:
    handle.write(head.group(1) + "\n".join(lines) + "\n")
print(f"view_abstract: {len(pins)} pins, obstructions on {', '.join(OBSTRUCTED)}")
