# Trace router GDS stream

import sys
import pya

platform_dir = globals()["platform_dir"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tile_lef = globals()["tile_lef"]
tile_gds = globals()["tile_gds"]
flavors = globals().get("flavors", "R L").split()

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts
# them from the DEF's own folder, which would drop the vias.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform_dir}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
    + [f"{platform_dir}/lef/fakeram7_256x256.lef", f"{platform_dir}/lef/fakeram7_256x32.lef", tile_lef]
)

# Take every cell from the kit's layouts and the tile from its own GDS,
# each kept as an instance
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [f"{platform_dir}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors] + [
    tile_gds
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Stop on a cell without a layout
# The kit's SRAMs ship no layout and stay empty black boxes.
used = top.called_cells()
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
missing = [name for name in empty if not name.startswith("fakeram7_")]
if missing:
    print(f"gds: {len(missing)} cells without a layout, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)
tile = layout.cell("trace_tile")
if tile is None or tile.is_empty():
    print("gds: the tile's layout is missing")
    sys.exit(1)
print(f"gds: {len(used)} cells, every one but {len(empty)} SRAM black boxes with a layout")

# Write the grade's GDS without time stamps, so that it rebuilds byte for
# byte; the release's keeps its write time
if globals().get("timestamps", "1") == "1":
    layout.write(gds_file)
else:
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
