#!/usr/bin/env python3
"""Tile feed points from the top's grid."""

import argparse
import glob
import os
import re
import sys

GENERATOR = "scripts/tile_feeds.py"
NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
VALUED_KEYWORDS = ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE")


def fail(message):
    print(f"tile feeds: {message}", file=sys.stderr)
    sys.exit(1)


def statements(path, section):
    """Yield the token lists of the statements in one DEF section."""
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path}: {section} section has no end")


def def_header(path):
    """Give the DEF's database units and die box."""
    units = None
    die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                break
    if units is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA")
    return units, die


def via_layers(path):
    """Map each via of the DEF's VIAS section to its metal layers."""
    layers = {}
    for tokens in statements(path, "VIAS"):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            layers[name] = {tokens[index + 1], tokens[index + 3]}
        else:
            found = {tokens[index + 1] for index, word in enumerate(tokens) if word == "RECT"}
            layers[name] = {layer for layer in found if layer.startswith("M")}
    return layers


def instances(path, master):
    """Give {name: (x, y, orientation)} of the placed instances of a master."""
    found = {}
    for tokens in statements(path, "COMPONENTS"):
        if tokens[0] != "-" or tokens[2] != master:
            continue
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED"):
                found[tokens[1]] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                break
        else:
            fail(f"instance {tokens[1]} of {master} is not placed")
    return found


def special_shapes(path, nets):
    """Give the vias {net: [(name, x, y)]} and wires {net: [(layer, box)]} of special nets."""
    vias = {net: [] for net in nets}
    wires = {net: [] for net in nets}
    for tokens in statements(path, "SPECIALNETS"):
        if tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        routed = [index for index, word in enumerate(tokens) if word in ("ROUTED", "FIXED", "COVER", "SHIELD")]
        index = routed[0] if routed else len(tokens)
        layer = None
        width = 0
        points = []
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
                if word == "SHIELD":
                    index += 1
                layer = tokens[index + 1]
                width = int(tokens[index + 2])
                points = []
                index += 3
            elif word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                if len(points) >= 2:
                    (x0, y0), (x1, y1) = points[-2], points[-1]
                    half = width // 2
                    box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                           max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                    wires[net].append((layer, box))
                index = close + 1
            elif word in ("RECT", "POLYGON", "VIA"):
                fail(f"{path}: net {net} uses {word}, which this reader does not take")
            elif word in VALUED_KEYWORDS:
                index += 2
            elif points and re.fullmatch(r"[A-Za-z_][\w.\[\]]*", word):
                x, y = points[-1]
                if tokens[index + 1:index + 2] == ["DO"]:
                    count_x, count_y = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    for column in range(count_x):
                        for row in range(count_y):
                            vias[net].append((word, x + column * step_x, y + row * step_y))
                    index += 8
                else:
                    vias[net].append((word, x, y))
                    index += 1
            else:
                index += 1
    return vias, wires


def tile_lef(path, master):
    """Give the macro's size in microns and its supply pin boxes {net: [(layer, box)]}."""
    size = None
    pins = {net: [] for net in NETS}
    inside = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:2] == ["END", master]:
                break
            elif not inside or not words:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in pins else None
            elif words[0] == "OBS" or words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None:
        fail(f"{path} has no macro {master}")
    return size, pins


def to_tile(x, y, origin, orientation, height):
    """Map a top point into the tile's frame (database units)."""
    local_x = x - origin[0]
    local_y = y - origin[1]
    if orientation == "N":
        return local_x, local_y
    if orientation == "FS":
        return local_x, height - local_y
    fail(f"tile orientation {orientation} is not handled")


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def pattern_name(members):
    numbers = [re.sub(r"\D", "", name) or name for name in members]
    return "tiles_" + "_".join(numbers)


def write_pattern(path, members, points, units, top_def):
    with open(path, "w") as out:
        out.write(f"# Tile feed points of {', '.join(members)}, generated by {GENERATOR} "
                  f"from {top_def}; do not edit\n")
        out.write("[power.sources]\n")
        for net in NETS:
            rows = [f'  ["{PIN_LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in points[net]]
            out.write(f"{net} = [\n" + ",\n".join(rows) + "\n]\n")


def main():
    parser = argparse.ArgumentParser(description="Write the tile's feed points for each pattern of the top's grid")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--master", default="trace_tile")
    parser.add_argument("--out", required=True, help="folder for one TOML file a pattern")
    args = parser.parse_args()

    # Read the tile's size and supply pins
    size, lef_pins = tile_lef(args.tile_lef, args.master)
    tile_units, tile_die = def_header(args.tile_def)
    tile_size = ((tile_die[2] - tile_die[0]) / tile_units, (tile_die[3] - tile_die[1]) / tile_units)
    if abs(tile_size[0] - size[0]) > 1e-3 or abs(tile_size[1] - size[1]) > 1e-3:
        fail(f"the tile DEF's die {tile_size} is not the LEF's size {size}")
    _, tile_wires = special_shapes(args.tile_def, NETS)
    print(f"tile feeds: {args.master} {size[0]} x {size[1]} um, "
          + ", ".join(f"{net} {len([p for p in lef_pins[net] if p[0] == PIN_LAYER])} {PIN_LAYER} pins"
                      for net in NETS))

    # Read the top's placement and grid vias
    units, _ = def_header(args.top_def)
    if units != tile_units:
        fail(f"the top DEF has {units} units a micron and the tile DEF {tile_units}")
    height = round(size[1] * units)
    width = round(size[0] * units)
    layers = via_layers(args.top_def)
    placed = instances(args.top_def, args.master)
    if not placed:
        fail(f"the top DEF places no {args.master}")
    vias, _ = special_shapes(args.top_def, NETS)
    unknown = {name for net in NETS for name, _, _ in vias[net] if name not in layers}
    if unknown:
        fail(f"the top DEF places vias with no definition in its VIAS section: {sorted(unknown)[:5]}")
    crossing = {PIN_LAYER, STRAP_LAYER}
    pin_boxes = {net: [tuple(round(value * units) for value in box) for layer, box in lef_pins[net]
                       if layer == PIN_LAYER] for net in NETS}
    wire_boxes = {net: [box for layer, box in tile_wires[net] if layer == PIN_LAYER] for net in NETS}

    # Map each instance's M6-M7 vias into the tile's frame
    patterns = {}
    for name in sorted(placed, key=lambda text: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", text)]):
        x0, y0, orientation = placed[name]
        points = {}
        for net in NETS:
            found = set()
            for via, x, y in vias[net]:
                if layers[via] != crossing or not (x0 <= x <= x0 + width and y0 <= y <= y0 + height):
                    continue
                point = to_tile(x, y, (x0, y0), orientation, height)
                if not any(inside(point, box) for box in pin_boxes[net]):
                    fail(f"{name}: {net} via {via} at ({x / units:.3f}, {y / units:.3f}) lands on no "
                         f"{net} pin of the tile")
                if not any(inside(point, box) for box in wire_boxes[net]):
                    fail(f"{name}: {net} via at tile ({point[0] / units:.3f}, {point[1] / units:.3f}) lies on no "
                         f"{PIN_LAYER} wire of the tile DEF")
                found.add(point)
            if not found:
                fail(f"{name}: no {STRAP_LAYER} strap of {net} lands on the tile")
            points[net] = sorted(found, key=lambda point: (point[1], point[0]))
        key = tuple(tuple(points[net]) for net in NETS)
        patterns.setdefault(key, []).append(name)
        print(f"tile feeds: {name} at ({x0 / units:.3f}, {y0 / units:.3f}) {orientation}: "
              + ", ".join(f"{net} {len(points[net])}" for net in NETS))

    # Write one file a pattern and drop stale ones
    os.makedirs(args.out, exist_ok=True)
    written = []
    for key, members in patterns.items():
        path = os.path.join(args.out, f"{args.master}-{pattern_name(members)}.toml")
        write_pattern(path, members, dict(zip(NETS, key)), units, args.top_def)
        written.append(path)
        print(f"tile feeds: pattern {pattern_name(members)} ({len(key[0])} VDD and {len(key[1])} VSS points): "
              f"{' '.join(members)}")
    for path in glob.glob(os.path.join(args.out, "*.toml")):
        if path in written:
            continue
        with open(path) as stream:
            if GENERATOR in stream.readline():
                os.remove(path)
                print(f"tile feeds: removed stale {path}")
    print(f"tile feeds: {len(placed)} instances, {len(patterns)} patterns written to {args.out}")


if __name__ == "__main__":
    main()
