# Clingfish-VR trace visibility router

Clingfish-VR routes the 2048 processor outputs of the emulation processor
array to 512 trace lanes and a 16-bit step tag, every cycle, at 1.06 GHz in
ASAP7.
A probe set names the processor output that each lane watches, and the router
switches all lanes to a new set on one step, at run time.
It is built as eight identical hardened tiles (`trace_tile`), each a 256-port
Benes network whose first 64 outputs are its lanes, under a top
(`trace_router`) that holds the probe-set store, two route engines running
the looping algorithm, the AXI4-Stream packet port, and memory BIST behind a
JTAG port.

![Routed top: eight tiles in two rows about the spine, SRAMs in the head](doc/images/trace_router.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline,
floorplan, clocking, sizes) with [doc/interface.rst](doc/interface.rst)
(ports, packets, registers, resets). The review table is
[doc/design_review.rst](doc/design_review.rst), and [runs/](runs/) keeps a
record of each run that decided something.

## Status

Release 1.0 is commit `762e128`, and it is signed off. `signoff run
--release` gives SIGNOFF PASS at both levels with nothing open, and
`make signoff` from a clean clone of that commit rebuilt both layouts
(the same final DEF and netlists byte for byte), passed the release
sign-off of both levels and every own check, and wrote the hand-off views
in 136 minutes (record 014). Commits after `762e128` change only the
README, the run records and the top's drop map, which was drawn again
from the clean-clone run.

| Level | Release sign-off | Run |
|---|---|---|
| `trace_tile` | SIGNOFF PASS (28 checks passed, 6 not applicable) | `--release` in the working checkout at `762e128`, record 014 |
| `trace_router` | SIGNOFF PASS (30 checks passed, 4 not applicable) | `--release` in the working checkout at `762e128`, record 014 |
| both | SIGNOFF PASS (tile 27, top 29 passed; the lock was not beside the clone, so not compared) | `make signoff` from a clean clone of `762e128`, record 014 |

The hand-off views are built by `make handoff` into `build/handoff/`, and
the [integration notes](doc/integration.rst) tell you how to place,
power, clock and test the router.

The RTL is frozen at commit `32616af`. Later RTL changes need a reason
from a report, a review or a failing test (see the plan's section on the
RTL freeze).

Targets against measured results. The sign-off figures come from the
release runs of both levels at commit `762e128`, and the remaining figures
from the project's own checks in the clean-clone `make signoff` of the
same commit (`make targets`, `make flat-timing`, `make tile-ir-feeds`),
all in record 014.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0; every lane 6 registers deep in the netlists | bench `workload`; `make targets` |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,596 x 2 = 17,192 | bench `workload` |
| Swap at 1, 3, 4 engines | 21,000/`ENGINES` | 17,168, 6,455, 4,317 | `tests/engines/run.sh` |
| Static drop, tile | 0.6% at peak workload power | 0.560% (VSS), 0.485% (VDD) at 5.51 mW; at the four feed patterns of the top at most 0.581% (VSS) | tile sign-off; `make tile-ir-feeds`, record 014 |
| Static drop, top | 1.8% at peak workload power | 1.127% (VSS), 0.984% (VDD) at 123.9 mW with the tiles at 5.51 mW | top sign-off, record 014 |
| Tile utilization, routed | 50% | 50.6% | `make targets` |
| Channels between tiles | at most 10 um | 5.778 um | `make targets` on the routed top |
| SLVT share | at most 35% at each level | 0% at both | `make targets` |
| Setup and hold, tile, every mode and corner | not negative | setup 46.8 ps (SS), hold 12.6 ps (FF), 25.0 ps (TT); `scan_en` timed in shift | tile sign-off, record 014 |
| Setup and hold, top, every mode and corner | not negative | setup 31.9 ps (SS, func and mbist), hold 3.7 ps (FF), 13.5 ps (TT); `scan_en` timed in shift | top sign-off, record 014 |
| Setup and hold, flat across the hierarchy | not negative | setup 29.6 ps (SS), hold 4.4 ps (FF), 14.1 ps (TT), every mode | `make flat-timing`, record 014 |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets` (tile GDS and DEF, routed top DEF) |
| Clock-pin slew | 60 ps at TT (sign-off's clocks check) | top 36.1 ps | top sign-off |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,232, top 31,275 (synthesized, buffers and ties aside; locked plans 16,600 and 30,000, bound 45,000) | sign-off size check |

The cell estimates of the specification are far above what the function
needs. The plan's section on sizes records the measured sizes and the
reason for keeping two engines; no logic was added to reach a figure. The
SDC sets no `set_max_transition -clock_path`, so the project's own
clock-path slew check does not apply; sign-off's clocks check holds the
clock pins to 60 ps at TT.

Nothing stands in [signoff/pending](signoff/pending). These weaknesses
are known and left as they are:

* The top's hold margin is thin: 3.7 ps at FF in sign-off and 4.4 ps flat,
  set by the packet inputs, whose budget allows 0 ps from the clock's
  reference point. A hold margin on those 67 port paths alone needs the
  top's route and sign-off again (record 013).
* The tile's worst feed pattern keeps 0.019 points of drop at the peak
  window (0.581% against 0.6%).
* The locked planned size of the top (30,000 cells) is below the 31,275
  cells that it synthesizes to; sign-off's bound is 45,000.
* Verilator, given the kit's Verilog cell models, fails BIST on the final
  top netlist: it writes the kit's register tables in place, so the bench's
  SRAM model reads some pins after the clock edge (record 012). Sign-off's
  gate simulation passes, and the project's BIST check runs on the other
  simulator.
* The integration notes list what the views' read-back did not check
  (TT and FF Liberty against the LEF, the netlists with supplies, DRC and
  LVS of the copied GDS, and the top model's missing `-through` and `-to`
  exceptions).
* The layout tool's timer differs from sign-off's by 10 to 50 ps on
  output ports with a reference-pin delay and on some multi-input arcs
  (see [tools/README.rst](tools/README.rst)). The ten-worst lists run on
  OpenSTA, which agrees with sign-off within 0.2 ps; flat timing stays on
  the layout tool, whose figures lie within 1 ps of OpenSTA's at SS and TT
  hold but 6.5 ps apart on shift-mode setup.

## Using the repository

The project needs the machine's tools on `PATH`: the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step that each runs; the `signoff` command, which is the project's
sign-off; Verilator, OpenROAD, KLayout and Python 3; and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is:

```
make ci
```

It runs the unit tests (`make test`), sign-off's source checks of both
levels (lock, design, bench, coverage, mutants, and at the top the goals
that the bench measures), the tile's flow through
placement with its timing report, floorplan and scan checks, the
equivalence proof of its placed netlist and its early sign-off, and the
top's flow through placement with its scan chain check and early sign-off.

Other targets: `make tile-layout` takes the tile to GDS and its views,
`make top-layout` the top, and `make signoff` rebuilds both levels from the
sources to GDS, runs the whole sign-off of the tile and then of the top,
writes the hand-off views (`make handoff`, described in the
[integration notes](doc/integration.rst)) and runs the project's own
checks. The own checks are `make checks` (scan
shift through every chain of both final netlists, BIST of all six SRAMs
through the TAP on the final top netlist, the four-state reset simulation
and the layout targets), `make flat-timing` (the top with its eight tiles
as routed netlists, every mode at SS, TT and FF), `make tile-ir-feeds` (the
tile's drop at each pattern of the top's feed points, as sign-off runs),
`make ir-maps` (the picture below and
[its tile twin](doc/images/trace_tile_ir.png)) and `make worst-endpoints`
(the ten worst endpoints of each group at each level, on sign-off's
parasitics). `make checks-test` and `make flat-timing-test` must see the
checks fail on planted faults. `make signoff` judges the release bars
(`signoff run --release`, nothing open); `make signoff SIGNOFF_RELEASE=`
accepts the misses that signoff/pending lists.
`signoff run signoff/NAME.toml` runs the whole sign-off of one level.
Build output goes to `build/`.

![Peak-workload static drop of the top](doc/images/trace_router_ir.png)
