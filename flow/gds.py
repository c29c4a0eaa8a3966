# Tile GDS stream

import sys
import pya

platform_dir = globals()["platform_dir"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
flavors = globals().get("flavors", "R L").split()

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts
# them from the DEF's own folder, which would drop the vias.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform_dir}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors
]

# Take every cell from the kit's layouts and keep it as an instance
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [f"{platform_dir}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Stop on a cell that has no layout
used = top.called_cells()
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if empty:
    print(f"gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)
print(f"gds: {len(used)} cells, every one with a layout")

# Write the grade's GDS without time stamps, so that it rebuilds byte for
# byte; the release's keeps its write time
if globals().get("timestamps", "1") == "1":
    layout.write(gds_file)
else:
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
