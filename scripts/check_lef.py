import collections
import re
import sys
from pathlib import Path

import klayout.db as db

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]
GDS_LAYER = {f"M{index}": (19 if index == 1 else index * 10) for index in range(1, 10)}
PIN_PURPOSE = 251
LABEL_PURPOSE = 2
BOUNDARY = (235, 0)
SUPPLIES = ("VDD", "VSS")

lef_path, gds_path = sys.argv[1], sys.argv[2]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"check_lef: {len(failures)} failures")
        sys.exit(1)
    print("check_lef: pass")
    sys.exit(0)


for path in (lef_path, gds_path):
    if not Path(path).is_file():
        fail(f"no file at {path}")
if failures:
    finish()

# abstract
# Only the statements that a placer reads are taken: SIZE, FOREIGN, the
# pins with their ports, and OBS. Any other line inside the macro fails.
size = None
foreign = None
pins = {}
obstructions = collections.defaultdict(list)
section = None
pin = None
layer = None
in_macro = False
for number, raw in enumerate(Path(lef_path).read_text().splitlines(), 1):
    line = raw.strip()
    words = line.rstrip(";").split()
    if not words:
        continue
    if words[0] == "MACRO":
        in_macro = True
        continue
    if not in_macro:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "FOREIGN":
        foreign = (words[1], float(words[2]), float(words[3]))
    elif words[0] in ("CLASS", "SYMMETRY", "ORIGIN", "SITE"):
        pass
    elif words[0] == "PIN":
        pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
        pins[words[1]] = pin
        section = "pin"
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] in ("DIRECTION", "USE") and section == "pin":
        pin[words[0].lower()] = words[1]
    elif words[0] in ("PORT", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
        pass
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(float(value) for value in words[1:5])
        if section == "pin":
            pin["shapes"].append((layer, box))
        elif section == "obs":
            obstructions[layer].append(box)
        else:
            fail(f"{lef_path}:{number}: RECT outside a pin or OBS")
    elif words[0] == "END":
        if len(words) == 1:
            layer = None if section == "pin" else layer
            if section == "obs":
                section = None
        elif pin and words[1] == pin["name"]:
            section = None
            pin = None
        elif words[1] == "tpf":
            in_macro = False
    else:
        fail(f"{lef_path}:{number}: unread statement {words[0]}")
if size is None:
    fail(f"{lef_path} has no MACRO tpf with a SIZE")
    finish()
if foreign is None or foreign[1:] != (0.0, 0.0):
    fail(f"{lef_path}: FOREIGN is {foreign}, not tpf at 0 0")

# layout
layout = db.Layout()
layout.read(gds_path)
top = layout.cell("tpf")
if top is None:
    fail(f"{gds_path} holds no cell tpf")
    finish()
unit = layout.dbu


def index(number, purpose):
    return layout.find_layer(number, purpose)


def to_dbu(box):
    return db.Box(*(round(value / unit) for value in box))


def microns(box):
    return tuple(round(value * unit, 4) for value in (box.left, box.bottom, box.right, box.top))


# outline
boundary_layer = index(*BOUNDARY)
if boundary_layer is None or top.shapes(boundary_layer).is_empty():
    fail(f"{gds_path} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = top.bbox()
else:
    outline = db.Region(top.shapes(boundary_layer)).bbox()
lef_outline = to_dbu((0.0, 0.0, size[0], size[1]))
if outline != lef_outline:
    fail(f"outline: LEF {size[0]} x {size[1]} um at the origin, GDS {microns(outline)}")
if not top.bbox().inside(outline):
    fail(f"GDS shapes reach {microns(top.bbox())}, outside the outline {microns(outline)}")
print(f"outline {size[0]} x {size[1]} um, GDS {microns(outline)}")

# pins in the layout: label text inside a pin shape of the same layer
gds_pins = collections.defaultdict(list)
for name, number in GDS_LAYER.items():
    labels = index(number, LABEL_PURPOSE)
    shapes = index(number, PIN_PURPOSE)
    if labels is None or shapes is None:
        continue
    pin_boxes = [shape.box for shape in top.shapes(shapes).each() if shape.is_box()]
    region = db.Region(top.shapes(shapes))
    for shape in top.shapes(labels).each(db.Shapes.STexts):
        point = shape.text.trans.disp
        inside = [box for box in pin_boxes if box.contains(db.Point(point.x, point.y))]
        if len(inside) != 1:
            fail(f"GDS label {shape.text.string} on {name} lies in {len(inside)} pin shapes")
            continue
        gds_pins[shape.text.string].append((name, inside[0]))
    labelled = {box for entries in gds_pins.values() for layer_name, box in entries if layer_name == name}
    for box in pin_boxes:
        if box not in labelled and name not in GRID_LAYERS:
            fail(f"GDS pin shape {microns(box)} on {name} has no label")


def edge(box):
    sides = []
    if box.left == outline.left:
        sides.append("west")
    if box.right == outline.right:
        sides.append("east")
    if box.bottom == outline.bottom:
        sides.append("south")
    if box.top == outline.top:
        sides.append("north")
    return sides


# signal pins against the layout
by_edge = collections.Counter()
signal_boxes = collections.defaultdict(list)
for name, pin in sorted(pins.items()):
    if name in SUPPLIES or pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["shapes"]) != 1:
        fail(f"pin {name} has {len(pin['shapes'])} shapes in the LEF")
        continue
    layer_name, box = pin["shapes"][0]
    if layer_name not in SIGNAL_LAYERS:
        fail(f"pin {name} is on {layer_name}, not a signal layer")
    lef_box = to_dbu(box)
    signal_boxes[layer_name].append(lef_box)
    sides = edge(lef_box)
    if len(sides) != 1:
        fail(f"pin {name} {box} on {layer_name} touches {len(sides)} edges")
    else:
        by_edge[(sides[0], layer_name)] += 1
    found = gds_pins.get(name, [])
    if [(layer_name, lef_box)] != found:
        fail(f"pin {name}: LEF {layer_name} {box}, GDS {[(entry[0], microns(entry[1])) for entry in found]}")
for name in sorted(set(gds_pins) - set(pins)):
    fail(f"GDS pin {name} is not in the LEF")
for (side, layer_name), count in sorted(by_edge.items()):
    print(f"pins {side} {layer_name}: {count}")

# supply pins on the grid layers, on straps of the layout
for name in SUPPLIES:
    pin = pins.get(name)
    if pin is None:
        fail(f"the LEF has no supply pin {name}")
        continue
    if pin["use"] not in ("POWER", "GROUND"):
        fail(f"supply pin {name} has USE {pin['use']}")
    layers = sorted({layer_name for layer_name, box in pin["shapes"]})
    if not pin["shapes"] or any(layer_name not in GRID_LAYERS for layer_name in layers):
        fail(f"supply pin {name} is on {layers}, not only on the grid layers {GRID_LAYERS}")
    for layer_name in layers:
        pin_layer = index(GDS_LAYER[layer_name], PIN_PURPOSE)
        metal = index(GDS_LAYER[layer_name], 0)
        gds_boxes = {shape.box for shape in top.shapes(pin_layer).each() if shape.is_box()} if pin_layer is not None else set()
        straps = db.Region(top.shapes(metal)) if metal is not None else db.Region()
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer_name:
                continue
            lef_box = to_dbu(box)
            if lef_box not in gds_boxes:
                fail(f"supply pin {name} {box} on {layer_name} is no pin shape of the GDS")
            if not (db.Region(lef_box) - straps).is_empty():
                fail(f"supply pin {name} {box} on {layer_name} is not covered by metal in the GDS")
    labels = gds_pins.get(name, [])
    if not labels or not any(to_dbu(box) == label_box for layer_name, label_box in labels for shape_layer, box in pin["shapes"]):
        fail(f"supply {name} is not labelled on any of its LEF shapes in the GDS")
    print(f"supply {name}: {len(pin['shapes'])} straps on {', '.join(layers)}")

# obstructions: every shape on a signal layer, other than the pins of that
# layer, lies under the layer's OBS
for layer_name in SIGNAL_LAYERS:
    metal = index(GDS_LAYER[layer_name], 0)
    if metal is None:
        continue
    shapes = db.Region(top.begin_shapes_rec(metal))
    covered = db.Region()
    for box in obstructions.get(layer_name, []):
        covered.insert(to_dbu(box))
    for box in signal_boxes.get(layer_name, []):
        covered.insert(box)
    outside = shapes - covered
    if not outside.is_empty():
        fail(f"{layer_name}: {outside.count()} pieces of metal lie outside the OBS and the pins, the first at {microns(outside.bbox())}")
    else:
        print(f"obstruction {layer_name}: covers {shapes.count()} shapes")
    for box in obstructions.get(layer_name, []):
        if not to_dbu(box).inside(outline):
            fail(f"{layer_name}: OBS {box} reaches outside the outline")

finish()
