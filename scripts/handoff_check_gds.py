# Hand-off abstract against the layout

import re
import sys
import pya

lef_file = globals()["lef_file"]
gds_file = globals()["gds_file"]
lyt_file = globals()["lyt_file"]


def fail(text):
    print(f"handoff gds: FAIL {text}")
    sys.exit(1)


# Read the pins and the outline of the abstract
macro = None
size = None
pins = {}
uses = {}
pin = None
layer = None
with open(lef_file) as lef:
    for line in lef:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
if macro is None or size is None:
    fail(f"{lef_file} has no macro with a size")
print(f"handoff gds: {lef_file}: {macro}, {size[0]} x {size[1]} um, {len(pins)} pins")

# Take the pin and label layers from the platform's layer map
with open(lyt_file) as lyt:
    mapping = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", lyt.read()))

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(macro)
if top is None:
    fail(f"{gds_file} has no cell {macro}")
dbu = layout.dbu


def layer_index(name):
    number, datatype = mapping[name].split("/")
    return layout.layer(int(number), int(datatype))


def microns(box):
    return tuple(round(value * dbu, 4) for value in (box.left, box.bottom, box.right, box.top))


# Compare the outline with the die area
die = [microns(shape.box) for shape in top.shapes(layer_index("DIEAREA")).each() if shape.is_box()]
if die != [(0.0, 0.0, size[0], size[1])]:
    fail(f"outline {size[0]} x {size[1]} um, but the die area in the GDS is {die}")
print(f"handoff gds: {gds_file}: die area matches the outline")

# Collect the pin shapes and labels of every layer that the abstract names
shapes = {}
labels = {}
for name in sorted({layer for rects in pins.values() for layer, rect in rects}):
    shapes[name] = {microns(shape.box) for shape in top.shapes(layer_index(f"{name}.PIN")).each() if shape.is_box()}
    for shape in top.shapes(layer_index(f"{name}.LABEL")).each():
        if shape.is_text():
            text = shape.text
            labels.setdefault((name, text.string), []).append((text.x * dbu, text.y * dbu))

# Every signal pin must be drawn at the same place on the same layer and
# carry its name; a supply pin must carry its name on one of its layers
problems = []
for name, rects in pins.items():
    if not rects:
        problems.append(f"{name} has no shape")
        continue
    if uses.get(name) in ("POWER", "GROUND"):
        if not any((layer, name) in labels for layer, rect in rects):
            problems.append(f"supply pin {name} has no label on {sorted({layer for layer, rect in rects})}")
        continue
    for layer, rect in rects:
        if rect not in shapes[layer]:
            problems.append(f"{name} {layer} {rect} is not a pin shape in the GDS")
        elif not any(
            rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in labels.get((layer, name), [])
        ):
            problems.append(f"{name} {layer} {rect} has no label in the GDS")

# Every labelled pin of the GDS must stand in the abstract
for layer, name in labels:
    if name not in pins:
        problems.append(f"{name} is labelled on {layer} in the GDS but is not a pin of the abstract")

for problem in problems[:20]:
    print(f"handoff gds: {problem}")
if problems:
    fail(f"{len(problems)} differences between {lef_file} and {gds_file}")
print(f"handoff gds: pass, {len(pins)} pins of {macro} agree with the GDS")
