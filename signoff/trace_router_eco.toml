include = ["signoff/trace_router.limits.toml", "signoff/trace_router.bumps.toml", "signoff/trace_router.common.toml"]

# Release 1.0's top with the hold ECO, routed and filled
# Equivalence is judged against the release's synthesized netlist.
[files]
synth = "$top_build/synth/synth.v"
def = "$eco_build/final.def"
gds = "$eco_build/final.gds"

[vars]
tile_views = "build/trace_tile/views"
top_build = "build/trace_router"
eco_build = "build/trace_router_eco"

# Everything but the delay cells and the fill under them stays as released
# The check counts the new cells as added buffers and leaves fill out of
# the placement that it compares, so it finds no change to excuse. Names
# under except that match no change fail it, so none are listed.
[frozen]
start = "$top_build/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds one delay cell (eco_hold_*) beside each load of the listed hold paths, on fill that it removes in the same row or a row nearby, and fills what is left of each gap with new fill (ECO_FILL_*)"

# Hold margin at the fast and typical corners, in every mode
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.010

[[goal]]
figure = "hold_slack_mbist_TT_ns"
min = 0.010

# Setup margin at the slow corner, in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.030
