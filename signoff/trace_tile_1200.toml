# Trace tile, 1.2 GHz grade
include = ["signoff/trace_tile_1200.limits.toml", "signoff/tile_feeds/trace_tile$variant.toml"]
name = "trace_tile_1200$variant"
design = "designs/trace_tile_1200.json"

# Routed, filled tile
[files]
synth = "build/trace_tile_1200/synth/synth.v"
def = "build/trace_tile_1200/12_final.def"
gds = "build/trace_tile_1200/final.gds"

# SRAM models for the top's bench, which tests the tile
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The tile is tested where it stands, by the top's bench, so its power is
# that of tile 0 in the top's workload run, over the window in which tile 0
# loads its own settings while every processor output toggles. The grid is
# fed over its M6 supply pins, where the top's M7 straps land.
# A variant feeds it only at the via sites of one pattern of the top's
# M7 straps over an instance, from signoff/tile_feeds/, for example
# -D variant=-tiles_0_4. The grade keeps the release's grid in the tile and
# above it, so the release's feed patterns serve it unchanged.
[vars]
variant = ""

[power]
workload = "test=workload,seed=1,period_ns=0.833"
from_ns = "tile_peak_start_ns"
to_ns = "tile_peak_end_ns"
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/trace_tile_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trace_tile_1200.sdc"]

# Port budgets derived from the top's at 0.833 ns in the speed grade's
# section on tile port budgets
[[timing.port]]
name = ["proc_data*"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cfg_*", "rst_n"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["trace_lane*"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.567]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset bypass; the port keeps the tile's scan ports equal to the top's"

# Hold margin at the fast and typical corners, in every mode
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.010
