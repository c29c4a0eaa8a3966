# Tile keep-out in the GDS

import re
import sys
import pya

gds_file = globals()["gds_file"]
def_file = globals()["def_file"]
keepout_size = float(globals().get("keepout_size", "10.0"))

# Metal and via layers below M8 (M1 to M7, V0 to V7)
layers_below_m8 = {"V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
                   "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75}

# Take the die from the DEF, since the GDS has no outline layer
with open(def_file) as stream:
    header = stream.read(4096)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header).groups()]
print(f"keepout gds: die {die[2]:.3f} x {die[3]:.3f} um from {def_file}")

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"keepout gds: {gds_file}, top cell {top.name}")
box = pya.DBox(die[2] - keepout_size, die[3] - keepout_size, die[2], die[3]).to_itype(layout.dbu)
area = pya.Region(box)

# Count instances whose cell lies over the keep-out
cells = [instance.cell.name for instance in top.each_overlapping_inst(box)
         if not (instance.bbox() & box).empty() and (instance.bbox() & box).area() > 0]
for name in cells[:5]:
    print(f"keepout gds: cell {name} over the keep-out")

# Count metal below M8 inside the keep-out, cells included
failures = len(cells) > 0
total = 0
for name, number in layers_below_m8.items():
    for datatype in (0, 251):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = pya.Region(top.begin_shapes_rec_overlapping(index, box)) & area
        inside = shapes.area() * layout.dbu * layout.dbu
        if inside > 0:
            print(f"keepout gds: {name} ({number}/{datatype}): {shapes.count()} shapes, {inside:.4f} um2 inside")
            total += 1
print(f"keepout gds: {'FAIL' if failures or total else 'pass'}  {len(cells)} cells and {total} layers below M8 "
      f"in the {keepout_size:g} x {keepout_size:g} um keep-out")
sys.exit(1 if failures or total else 0)
