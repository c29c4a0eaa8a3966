#!/usr/bin/env python3
"""Static drop map of one level."""

import argparse
import csv
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

NETS = ("VDD", "VSS")
COLUMNS = ("X location", "Y location", "Voltage")
WIDTH = 900
MARGIN = 16
FONT_SCALE = 2
FILL_UM = 1.0
LONE_UM = 2.0
BACKGROUND = (224, 224, 224)
NO_DATA = (200, 200, 200)
INK = (0, 0, 0)
PAPER = (255, 255, 255)

# Colour scale stops, from no drop to the top of the scale
STOPS = [
    (0.0, (20, 40, 140)),
    (0.2, (30, 120, 230)),
    (0.4, (40, 200, 200)),
    (0.6, (120, 220, 80)),
    (0.8, (250, 200, 40)),
    (1.0, (220, 30, 30)),
]

# 5 x 7 glyphs, one row a number, left pixel in bit 4
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
    "-": (0, 0, 0, 0x1F, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 0x1F), "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0),
    "=": (0, 0, 0x1F, 0, 0x1F, 0, 0), " ": (0, 0, 0, 0, 0, 0, 0),
}


def fail(message):
    print(f"ir map: {message}", file=sys.stderr)
    sys.exit(1)


def read_die(path):
    """Give the die box of a DEF in microns."""
    try:
        with open(path) as stream:
            units = 1000
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    return tuple(value / units for value in numbers[:4])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no DIEAREA")


def read_drop(path, net, supply):
    """Give x, y and drop in percent of the supply for every node of a voltage file."""
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or any(column not in header for column in COLUMNS):
                fail(f"{path}: no columns {', '.join(COLUMNS)} in its header {header}")
            indexes = [header.index(column) for column in COLUMNS]
            name_index = header.index("Instance") if "Instance" in header else None
            rows = []
            names = []
            for number, row in enumerate(reader, start=2):
                try:
                    rows.append([float(row[index]) for index in indexes])
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: cannot read {row}")
                names.append(row[name_index] if name_index is not None else "")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no nodes")
    data = np.array(rows)
    if not np.isfinite(data).all():
        fail(f"{path} holds a coordinate or voltage that is not a number")
    volts = data[:, 2]
    drop = supply - volts if net == "VDD" else volts
    return data[:, 0], data[:, 1], 100.0 * drop / supply, names


def nice_step(span):
    for step in (0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 5.0):
        if span / step <= 8:
            return step
    return 10.0


def colours(values):
    """Map values in 0..1 to RGB through the scale's stops."""
    values = np.clip(values, 0.0, 1.0)
    positions = [stop[0] for stop in STOPS]
    result = np.zeros(values.shape + (3,))
    for channel in range(3):
        result[..., channel] = np.interp(values, positions, [stop[1][channel] for stop in STOPS])
    return result.astype(np.uint8)


def raster(xs, ys, drops, die, columns, rows):
    """Give the worst drop in each pixel, with small gaps filled from their neighbours."""
    scale_x = columns / (die[2] - die[0])
    scale_y = rows / (die[3] - die[1])
    column = np.clip(((xs - die[0]) * scale_x).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - ys) * scale_y).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)

    # Find lone nodes, such as a macro's, with no other node within a few microns
    bins_x = ((xs - die[0]) / LONE_UM).astype(int)
    bins_y = ((ys - die[1]) / LONE_UM).astype(int)
    counts = np.zeros((bins_y.max() + 3, bins_x.max() + 3), dtype=int)
    np.add.at(counts, (bins_y + 1, bins_x + 1), 1)
    around = sum(np.roll(np.roll(counts, dy, axis=0), dx, axis=1) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    alone = around[bins_y + 1, bins_x + 1] == 1
    lone = np.zeros((rows, columns), dtype=bool)
    lone[row[alone], column[alone]] = True

    # Fill pixels between nodes, but leave areas with no cells empty
    for _ in range(max(1, int(round(FILL_UM * max(scale_x, scale_y))))):
        empty = np.isinf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        known = ~np.isinf(around)
        count = known.sum(axis=0)
        total = np.where(known, around, 0.0).sum(axis=0)
        grid = np.where(empty & (count > 0), total / np.maximum(count, 1), grid)
    return grid, lone


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.zeros((height, width, 3), dtype=np.uint8)
        self.pixels[:, :] = BACKGROUND

    def box(self, left, top, right, bottom, colour):
        self.pixels[max(top, 0):bottom, max(left, 0):right] = colour

    def outline(self, left, top, right, bottom, colour):
        self.box(left, top, right, top + 1, colour)
        self.box(left, bottom - 1, right, bottom, colour)
        self.box(left, top, left + 1, bottom, colour)
        self.box(right - 1, top, right, bottom, colour)

    def text(self, left, top, message, colour=INK):
        size = FONT_SCALE
        for character in message.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for line, bits in enumerate(glyph):
                for bit in range(5):
                    if bits & (0x10 >> bit):
                        self.box(left + bit * size, top + line * size, left + (bit + 1) * size,
                                 top + (line + 1) * size, colour)
            left += 6 * size

    def ring(self, x, y, radius, colour):
        for angle in np.linspace(0, 2 * np.pi, 8 * radius, endpoint=False):
            px = int(round(x + radius * np.cos(angle)))
            py = int(round(y + radius * np.sin(angle)))
            self.box(px - 1, py - 1, px + 1, py + 1, colour)

    def save(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's static drop from a sign-off run's voltage files")
    parser.add_argument("--run", required=True, help="sign-off output folder, which holds ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for the die outline")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limits", help="the level's limits file, whose drop limit is marked on the scale")
    args = parser.parse_args()

    # Read the drop limit
    limit = None
    if args.limits:
        try:
            with open(args.limits, "rb") as stream:
                limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            fail(f"no drop limit in {args.limits}: {error}")

    # Read the die and both nets' nodes
    die = read_die(args.def_file)
    nodes = {}
    for net in NETS:
        path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
        nodes[net] = read_drop(path, net, args.supply)
        xs, ys, drops, names = nodes[net]
        worst = int(np.argmax(drops))
        print(f"ir map: {args.title} {net}: {len(drops)} nodes, worst {drops[worst]:.3f}% "
              f"({(drops[worst] * args.supply * 10):.2f} mV) at {names[worst]} ({xs[worst]:.3f}, {ys[worst]:.3f}), "
              f"mean {drops.mean():.3f}%")

    # Size the panels to the die
    columns = WIDTH - 2 * MARGIN
    rows = int(round(columns * (die[3] - die[1]) / (die[2] - die[0])))
    line = 8 * FONT_SCALE + 6
    height = MARGIN + line + 2 * (line + rows + MARGIN) + line + 16 + 8 + line + MARGIN
    canvas = Canvas(WIDTH, height)
    worst_all = max(float(nodes[net][2].max()) for net in NETS)
    top_of_scale = max(worst_all, limit or 0.0)
    step = nice_step(top_of_scale)
    top_of_scale = step * np.ceil(top_of_scale / step - 1e-9)
    canvas.text(MARGIN, MARGIN, f"{args.title}: static drop at peak workload, % of {args.supply:g} V")

    # Draw one panel a net, with its worst node ringed
    top = MARGIN + line
    for net in NETS:
        xs, ys, drops, _ = nodes[net]
        worst = int(np.argmax(drops))
        canvas.text(MARGIN, top, f"{net}: worst {drops[worst]:.3f}% at ({xs[worst]:.2f}, {ys[worst]:.2f}) um")
        top += line
        grid, lone = raster(xs, ys, drops, die, columns, rows)
        image = colours(grid / top_of_scale)
        image[np.isinf(grid)] = NO_DATA
        canvas.pixels[top:top + rows, MARGIN:MARGIN + columns] = image

        # Enlarge lone nodes so that a macro's own figure shows
        for row, column in zip(*np.nonzero(lone)):
            x = MARGIN + column
            y = top + row
            canvas.box(x - 4, y - 4, x + 5, y + 5, INK)
            canvas.box(x - 3, y - 3, x + 4, y + 4, tuple(int(value) for value in image[row, column]))
        canvas.outline(MARGIN - 1, top - 1, MARGIN + columns + 1, top + rows + 1, INK)
        spot_x = MARGIN + (xs[worst] - die[0]) / (die[2] - die[0]) * columns
        spot_y = top + (die[3] - ys[worst]) / (die[3] - die[1]) * rows
        canvas.ring(spot_x, spot_y, 9, PAPER)
        canvas.ring(spot_x, spot_y, 11, INK)
        top += rows + MARGIN

    # Draw the colour scale with its ticks and the limit
    top += line
    bar = colours(np.linspace(0.0, 1.0, columns))
    canvas.pixels[top:top + 16, MARGIN:MARGIN + columns] = bar[np.newaxis, :, :]
    canvas.outline(MARGIN - 1, top - 1, MARGIN + columns + 1, top + 17, INK)
    for index in range(int(round(top_of_scale / step)) + 1):
        value = index * step
        x = MARGIN + int(round(value / top_of_scale * (columns - 1)))
        canvas.box(x, top + 16, x + 1, top + 22, INK)
        label = f"{value:g}%"
        left = min(max(x - len(label) * 6 * FONT_SCALE // 2, 0), WIDTH - len(label) * 6 * FONT_SCALE)
        canvas.text(left, top + 24, label)
    if limit:
        x = MARGIN + int(round(limit / top_of_scale * (columns - 1)))
        canvas.box(x - 1, top - 4, x + 2, top + 20, INK)
        label = f"limit {limit:g}%"
        canvas.text(max(x - len(label) * 6 * FONT_SCALE - 4, MARGIN), top - line, label)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.save(args.out)
    print(f"ir map: wrote {args.out} ({WIDTH} x {height} px, scale 0 to {top_of_scale:g}%)")


if __name__ == "__main__":
    main()
