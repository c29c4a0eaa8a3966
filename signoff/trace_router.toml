include = ["signoff/trace_router.limits.toml", "signoff/trace_router.bumps.toml"]
design = "designs/trace_router.json"

# Routed, filled top, from the build folder or a copy of it (-D top_build=...)
[files]
synth = "$top_build/synth/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The tile's abstract and models: the routed tile's own views, or those
# that the top's flow takes from the placed tile (-D tile_views=...)
[vars]
tile_views = "build/trace_tile/views"
top_build = "build/trace_router"

[[macro]]
name = "trace_tile"
lef = "$tile_views/trace_tile.lef"
gds = "build/trace_tile/final.gds"
lib = { slow = "$tile_views/trace_tile_SS.lib", typical = "$tile_views/trace_tile_TT.lib", fast = "$tile_views/trace_tile_FF.lib" }

# The workload run gives the activity. The drop is judged from the bump
# sites that the grid step writes (signoff/trace_router.bumps.toml).
[power]
workload = "test=workload,seed=1"
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/trace_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trace_router.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trace_router.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's segment that ends each chain are added in layout, after the tiles' chains"
