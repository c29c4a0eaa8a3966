include = ["signoff/trace_router.limits.toml", "signoff/trace_router.bumps.toml", "signoff/trace_router.common.toml"]

# Routed, filled top, from the build folder or a copy of it (-D top_build=...)
[files]
synth = "$top_build/synth/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# The tile's abstract and models: the routed tile's own views, or those
# that the top's flow takes from the placed tile (-D tile_views=...)
[vars]
tile_views = "build/trace_tile/views"
top_build = "build/trace_router"
