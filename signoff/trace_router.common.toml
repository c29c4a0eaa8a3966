# Trace router sign-off settings shared by the release and its ECO
design = "designs/trace_router.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The tile's abstract and models
[[macro]]
name = "trace_tile"
lef = "$tile_views/trace_tile.lef"
gds = "build/trace_tile/final.gds"
lib = { slow = "$tile_views/trace_tile_SS.lib", typical = "$tile_views/trace_tile_TT.lib", fast = "$tile_views/trace_tile_FF.lib" }

# The workload run gives the activity over its peak phase, in which every
# processor output toggles while the engines route a set and load it. The
# drop is judged from the bump sites that the grid step writes
# (signoff/trace_router.bumps.toml).
[power]
workload = "test=workload,seed=1"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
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

# Crossings between the core and test clocks, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done", "u_tap.mbist_start"]
reason = "BIST done enters the TAP through a two-flop synchronizer that a core reset clears, and the BIST start bit enters the core through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_select"]
reason = "the SRAM number is held before the start bit rises, and the BIST controller takes it only on the synchronized rising start"

[[crossing]]
scheme = "static"
from = ["u_mbist.mbist_fail", "u_mbist.mbist_ran_select"]
to = ["u_tap.dr_shift"]
reason = "fail and the SRAM number of the run are stable while done is high, and MBIST_STATUS is read for them only with done set; a core reset clears the TAP's synchronized done at once, within one core period, while the BIST controller clears fail and the number no sooner than its second clk_core edge, and done stays low until the reset ends and a new run is done; a capture while BIST runs returns done low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage1", "u_reset.stage2", "u_tap.u_core_reset.stage1", "u_tap.u_core_reset.stage2"]
reason = "rst_n is released through a two-flop reset synchronizer on clk_core, and through another on tck for the clear of the TAP's synchronized done"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the synchronizer's output falls at once when rst_n is asserted, so the registers that take it as a synchronous reset (the unit, spine, row and port copies and the stream ports' control registers) see the assertion at any time; they stay in reset for at least 16 cycles, and the release reaches them only through the synchronizer; the bench's resets run asserts rst_n in mid-traffic"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's registers asynchronously, and the tester holds tms high while it rises, so the TAP stays in Test-Logic-Reset whichever tck edge comes first"

