# Tile GDS with a wire in the keep-out

import pya

gds_file = globals()["gds_file"]
fault_file = globals()["fault_file"]

# Draw an M3 wire 5 um inside the outer east corner
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
box = top.dbbox()
wire = pya.DBox(box.right - 6.0, box.top - 5.5, box.right - 4.0, box.top - 5.0)
top.shapes(layout.layer(30, 0)).insert(wire)
layout.write(fault_file)
print(f"faults: M3 wire at {wire} in {fault_file}")
