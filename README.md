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
Release 1.2 adds a 1.2 GHz speed grade of the same RTL, pins and floorplan,
whose levels are `trace_tile_1200` and `trace_router_1200`.

![Routed top: eight tiles in two rows about the spine, SRAMs in the head](doc/images/trace_router.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline,
floorplan, clocking, sizes) with [doc/interface.rst](doc/interface.rst)
(ports, packets, registers, resets). The review table is
[doc/design_review.rst](doc/design_review.rst), and [runs/](runs/) keeps a
record of each run that decided something.

## Status

### Release 1.2, the 1.2 GHz grade

Release 1.2 is the router built again for a `clk_core` of 0.833 ns, with
the same RTL, ports, pin positions, outlines, bump grid, SRAM sites and
cycle-for-cycle behaviour (the [speed grade specification](doc/speed_grade.rst)).
It is commit `6675bef`, and both grade levels are signed off: a clean clone
of `6675bef` placed beside the lock ran `make signoff-1200`, which builds
the grade to GDS and signs it off with `--release`, and gave SIGNOFF PASS
for `trace_tile_1200` and `trace_router_1200` with their goals met
(record 019). The figures that sign-off's record check compares were
written by the `--record` run of record 018, whose layouts the release run
rebuilt byte for byte. Later commits add a directed test of a set-write
miss that the grade shares with release 1.1 (listed below), a smoke-test
case, the run record and documents. Both grade levels passed with
`--release` again on that build at `b3d3fac`, with the miss in the open
list. A clean clone of `4896751` ran the whole `make signoff-1200` again:
both levels gave SIGNOFF PASS with `--release`, every layout file came out
byte for byte as in record 019, and every own check passed except
`make test-busy-write`, the listed miss, so the target ended with its own
checks failed (record 020).

The grade's top closes by a threshold-voltage ECO on its routed database
(record 018): the clock spine that every register and tile pin shares goes
to SLVT, which shortens the latency on which sign-off's derates act at the
packet ports, and single cells on the packet-input paths are swapped to
SLVT for setup or one flavor slower for hold. No cell moves and no wire
changes. Three closure attempts by repair settings had left the packet
inputs 34.9 ps short at SS (record 016).

| Level | Sign-off | Run |
|---|---|---|
| `trace_tile_1200` | SIGNOFF PASS with `--release` (28 checks passed, 6 not applicable) | clean-clone `make signoff-1200` of `6675bef`, record 019; again of `4896751`, record 020 |
| `trace_router_1200` | SIGNOFF PASS with `--release` (30 checks passed, 4 not applicable), goals met | clean-clone `make signoff-1200` of `6675bef`, record 019; again of `4896751`, record 020 |

Every own check of that run passed, the hand-off views' read-backs
included (record 019). From `68a1870` on, the own checks also run
`make test-busy-write`, which fails on the listed set-write miss, so
`make signoff-1200` and `make signoff` then end with their own checks
failed.

Targets of the grade against measured results, from the clean-clone
`make signoff-1200` of `6675bef` (record 019) unless the row names
another run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0; every lane 6 registers deep in the netlists | bench `workload` at 0.833 ns; `make targets GRADE=1200` |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,596 x 2 = 17,192 | bench `workload` |
| Swap at 1, 3, 4 engines | 21,000/`ENGINES` | 17,168, 6,455, 4,317 | `make test-engines CHECK_PERIOD_NS=0.833` |
| Static drop, tile | 0.8% at peak workload power | 0.749% (VSS) at 6.23 mW; at the four feed patterns at most 0.778% (VSS) | tile sign-off; `make tile-ir-feeds GRADE=1200` |
| Static drop, top | 1.6% at peak workload power | 1.279% (VSS), 1.221% (VDD) at 140.7 mW with the tiles at 6.23 mW | top sign-off |
| Tile utilization, routed | 50% (band 49% to 51%) | 50.6% | `make targets GRADE=1200` |
| Channels between tiles | at most 10 um | 5.778 um | `make targets GRADE=1200` |
| SLVT share | at most 35% at each level | tile 0%, top 10.7% (5,499 of 51,176 cells) | `make targets GRADE=1200` |
| Setup and hold, tile, every mode and corner | not negative; hold goal 10 ps at FF and TT | setup 18.1 ps (SS), hold 13.4 ps (FF) | tile sign-off |
| Setup, top, every mode | not negative | 3.4 ps at SS in func and mbist (`pkt_in_tvalid` to `u_rx.in_ready`); shift 327.3 ps | top sign-off |
| Hold, top, every mode | not negative; goal 10 ps at FF and TT | 12.9 ps (FF), 21.2 ps (TT), 31.4 ps (SS) | top sign-off |
| Setup and hold, flat across the hierarchy | not negative | setup 3.3 ps at SS (func and mbist), hold 12.9 ps (FF), 21.8 ps (TT), every mode | `make flat-timing GRADE=1200` |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets GRADE=1200` |
| Done-crossing resets | each kind in each of the first three TCK cycles | core and TAP resets in cycles 1, 2 and 3 | `make crossing-cycles GRADE=1200 CHECK_PERIOD_NS=0.833` |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,124, top 30,872 (synthesized) | sign-off size check |

Open items and known weaknesses of the grade, which release 1.1 shares
where it says so:

* A set write with an early or late `pkt_in_tlast` that names the set
  being routed gets ERR_LENGTH but keeps the set's written mark, where the
  interface specification leaves the set unwritten. `make test-busy-write`
  fails on both, and so does the locked bench's `traffic` test at seed 1 and 0.833 ns
  (written map `0x000000fe` against `0x000000be`), which is not one of the
  grade's sign-off runs. The RTL is release 1.1's, so both releases behave
  this way. It was not changed, because the grade must stay cycle for
  cycle the same as release 1.1, and a fix belongs to both releases
  (record 019, and [signoff/pending](signoff/pending)).
* Three mutants survive the top's sign-off in both releases (the grade's
  and release 1.1's ECO top, record 019):
  `rtl/probe_store.sv:102` (`!read_any[m]` stuck at 1),
  `rtl/trace_tile.sv:116` (a tile reset stuck at 0 in one switch's active
  setting) and `rtl/route_engine.sv:964` (`send_left == 3'd0` inverted).
  With two engines no two store reads collide, and `make test-engines`
  catches the first at four engines. The last returns an engine to idle
  before its last settings words are granted, which the top hides, since a
  route completes on its delivered words; the engine's unit test
  (`make test-engine`, which CI runs) fails on a hand-made copy of it.
  The switch setting matters for a live lane in about 1% of random tile
  permutations, and `make test-smoke` now runs a case that crosses it in
  every tile. The tile's sign-off reports three survivors of its own, each
  in one switch, which `make test-tile` catches on hand-made copies, as it
  does the top's switch survivor. Sign-off counts only the locked bench,
  so it still reports all six (records 019 and 020).
* The packet inputs keep 3.4 ps of setup at SS. The ECO's own target of
  6 ps was not reached: 73 further swaps would each have taken hold at FF
  or TT under its 13 ps target (record 018).
* The tile's worst feed pattern keeps 0.022 points of drop (0.778% against
  0.8%).
* The grade's top draws 140.7 mW at the peak window against release 1.1's
  123.9 mW, mostly the tiles (6.23 mW each) and the SRAMs' scaled figures.
* Without `+period_ns`, the four-state reset check runs its clock at
  944 ps, as it always has for release 1.1, and not at 943 ps.

Every file that the grade's layouts write, the GDS of both levels
included, rebuilt byte for byte between the clean clones of records 018
and 019. In release 1.1 the DEF and netlists rebuild byte for byte, while
each GDS carries its write time.

### Release 1.1

Release 1.1 is commit `327644d`: release 1.0's database with a hold ECO on
the routed top, which puts a delay cell ahead of each of the 126
input-port loads that had less than 14 ps of hold at FF (record 015). The
RTL, constraints and layout scripts of 1.0 are unchanged. Release 1.1 is signed off: `make signoff` from a clean clone of
`327644d`, placed beside the lock so that the lock was compared, rebuilt
both levels of 1.0 byte for byte, applied the ECO, passed the release
sign-off of the tile and of the ECO top and every own check, and wrote the
ECO's hand-off views in 169 minutes (record 015). Commits after `327644d`
add the 1.2 GHz grade. They leave 1.1's RTL, constraints and settings as
they were, and clean clones of `fbf9c33`, `2d39871`, `68a1870` and `b3d3fac` beside
the lock rebuilt 1.1's DEF and netlists byte for byte (`make layouts`,
`make top-eco`, records 017 to 019). Each GDS of 1.1 carries its write
time, so only its DEF and netlists rebuild byte for byte. The hand-off
timing models of the top now carry its functional false path at the
tiles' `scan_in` pins to the `scan_in` ports, so they have no arcs there;
their worst port paths are unchanged (record 019). Release 1.1 shares the
set-write miss and the three mutant survivors listed under release 1.2.

| Level | Sign-off | Run |
|---|---|---|
| `trace_tile` | SIGNOFF PASS (28 checks passed, 6 not applicable) | `--release`, in the working checkout and in the clean-clone `make signoff` of `327644d`, record 015; again with `--release` in clean clones of `fbf9c33`, `2d39871`, `68a1870` and `b3d3fac`, records 017 to 019 |
| `trace_router_eco`, the ECO top | SIGNOFF PASS (31 checks passed, 3 not applicable), frozen and goals passing | `--release` in the clean-clone `make signoff` of `327644d`; a whole run with `--record` in the working checkout (30 passed, record not compared), record 015; again with `--release` in clean clones of `fbf9c33`, `2d39871`, `68a1870` and `b3d3fac`, records 017 to 019 |
| `trace_router`, release 1.0's top | SIGNOFF PASS (30 passed, 4 not applicable) | release run at `762e128`, record 014; again with `--release` on the 1.0 database in the working checkout at `327644d`, with its configuration split into the part shared with the ECO's and its own files, record 015 |

`make signoff` rebuilds release 1.0 (`make layouts`), applies the ECO
(`make top-eco`), signs off the tile and the ECO top with `--release`, and
runs every own check and the hand-off views on the ECO. It does not sign off
release 1.0's top. To do that, run `make layouts` and then
`signoff run signoff/trace_router.toml`, which judges the 1.0 top in
`build/trace_router`.

The hand-off views are built by `make handoff` into `build/handoff/`, and
the [integration notes](doc/integration.rst) tell you how to place,
power, clock and test the router.

The RTL is frozen at commit `32616af`. Later RTL changes need a reason
from a report, a review or a failing test (see the plan's section on the
RTL freeze).

Targets against measured results. The top's sign-off figures come from the
ECO's whole run (record 015), the tile's from its release run, and the
remaining figures from the project's own checks in the clean-clone
`make signoff` of `327644d` (`make targets`, `make flat-timing`,
`make tile-ir-feeds`), all in record 015. The ECO moved no cell, tree or
pin, so the layout targets are those of release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0; every lane 6 registers deep in the netlists | bench `workload`; `make targets` |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,596 x 2 = 17,192 | bench `workload` |
| Swap at 1, 3, 4 engines | 21,000/`ENGINES` | 17,168, 6,455, 4,317 | `tests/engines/run.sh` |
| Static drop, tile | 0.6% at peak workload power | 0.560% (VSS), 0.485% (VDD) at 5.51 mW; at the four feed patterns of the top at most 0.581% (VSS) | tile sign-off; `make tile-ir-feeds`, record 015 |
| Static drop, top | 1.8% at peak workload power | 1.127% (VSS), 0.984% (VDD) at 123.9 mW with the tiles at 5.51 mW | ECO top sign-off, record 015 |
| Tile utilization, routed | 50% | 50.6% | `make targets` |
| Channels between tiles | at most 10 um | 5.778 um | `make targets` on the routed top |
| SLVT share | at most 35% at each level | 0% at both | `make targets` |
| Setup and hold, tile, every mode and corner | not negative | setup 46.8 ps (SS), hold 12.6 ps (FF), 25.0 ps (TT); `scan_en` timed in shift | tile sign-off, record 015 |
| Setup and hold, top, every mode and corner | not negative | setup 31.9 ps (SS, func and mbist), hold 10.8 ps (FF), 20.6 ps (TT); `scan_en` timed in shift | ECO top sign-off, record 015 |
| ECO goals, top, every mode | hold at least 10 ps at FF and TT, setup at least 30 ps at SS | hold 10.8 ps (FF), 20.6 ps (TT); setup 31.9 ps (SS); every input-port path at least 14.4 ps at FF | ECO top sign-off (goals), record 015 |
| ECO frozen | only the delay cells and the fill under them change | 126 cells added, none moved, removed or resized; 252 nets rerouted | ECO top sign-off (frozen), record 015 |
| Setup and hold, flat across the hierarchy | not negative | setup 31.9 ps (SS), hold 10.8 ps (FF), 20.6 ps (TT), every mode | `make flat-timing` on OpenSTA, record 015 |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets` (tile GDS and DEF, routed top DEF) |
| Clock-pin slew | 60 ps at TT (sign-off's clocks check) | top 36.1 ps | release 1.0 top sign-off; the ECO top's clocks check passes |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,232, top 31,275 (synthesized, buffers and ties aside; locked plans 16,600 and 30,000, bound 45,000) | sign-off size check |

The cell estimates of the specification are far above what the function
needs. The plan's section on sizes records the measured sizes and the
reason for keeping two engines; no logic was added to reach a figure. The
SDC sets no `set_max_transition -clock_path`, so the project's own
clock-path slew check does not apply; sign-off's clocks check holds the
clock pins to 60 ps at TT.

Release 1.1 has nothing open: the rows in
[signoff/pending](signoff/pending) are the grade's. These weaknesses of
release 1.1 are known and left as they are:

* The top's hold at FF is 10.8 ps, 0.8 ps above the ECO's goal, set by
  scan hops between registers in the packet receiver and the engines,
  which the ECO left alone because they met the 10 ps target. The input
  ports keep at least 14.4 ps.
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
  (an arc-by-arc comparison of the models, shift and mbist models, DRC and
  LVS of the copied GDS, the fill and tap cells' supplies in the
  netlists, and the top model's missing `-through` and `-to` exceptions,
  apart from the functional false path at the tiles' `scan_in` pins,
  which is carried to the `scan_in` ports).
* The layout tool's timer differs from sign-off's by 10 to 50 ps on
  output ports with a reference-pin delay and on some multi-input arcs
  (see [tools/README.rst](tools/README.rst)). The ten-worst lists, the
  ECO's endpoint list and flat timing run on OpenSTA, which agrees with
  sign-off within 0.2 ps.
* The frozen check counts the ECO's cells as added buffers and leaves fill
  out of the placement that it compares, so the configuration lists no
  exception for them: sign-off fails an exception that matches no change.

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
equivalence proof of its placed netlist and its early sign-off, the
top's flow through placement with its scan chain check and early sign-off,
and a reading of the ECO's sign-off configuration. For the 1.2 GHz grade it
adds sign-off's lock, design and bench checks of both grade levels and the
grade tile's flow through placement with the same checks and its early
sign-off. The source checks and the flows run four at a time.

Other targets: `make tile-layout` takes the tile to GDS and its views,
`make top-layout` the top, `make top-eco` applies the hold ECO to the
routed top (`make top-eco-list` renews its list from release 1.0's
sign-off run), and `make signoff` rebuilds both levels from the sources to
GDS, applies the ECO, runs the whole sign-off of the tile and then of the
ECO top, writes the hand-off views of the ECO (`make handoff`, described in the
[integration notes](doc/integration.rst)) and runs the project's own
checks. The own checks are `make checks` (scan
shift through every chain of both final netlists, BIST of all six SRAMs
through the TAP on the final top netlist, the four-state reset simulation
on the RTL and on the final netlists, and the layout targets),
`make flat-timing` (the top with its eight tiles as routed netlists, on
sign-off's parasitics, every mode at SS, TT and FF), `make tile-ir-feeds` (the
tile's drop at each pattern of the top's feed points, as sign-off runs),
`make ir-maps` (the picture below and
[its tile twin](doc/images/trace_tile_ir.png)) and `make worst-endpoints`
(the ten worst endpoints of each group at each level, on sign-off's
parasitics), and `make test-busy-write` (set writes to the set being
routed, which fails on the listed set-write miss). `make checks-test` and `make flat-timing-test` must see the
checks fail on planted faults. `make signoff` judges the release bars
(`signoff run --release`, nothing open); `make signoff SIGNOFF_RELEASE=`
accepts the misses that signoff/pending lists.
`signoff run signoff/NAME.toml` runs the whole sign-off of one level
(`trace_tile`, `trace_router_eco`, release 1.0's `trace_router`, or the
grade's `trace_tile_1200` and `trace_router_1200`).
Build output goes to `build/`.

Add `GRADE=1200` to any layout, check or view target to build the
1.2 GHz grade into its own folders (`build/trace_tile_1200`,
`build/trace_router_1200`, `build/handoff_1200`), with
`CHECK_PERIOD_NS=0.833` for the checks that fix a period.
`make signoff-1200` builds the grade from the sources to GDS, runs the
whole sign-off of both grade levels with `--release` (set
`SIGNOFF_RELEASE=` to accept the listed misses, or `--record`), and then
every own check, the period-fixed benches (`make test-bist`,
`make test-engines`), the done-crossing reset check
(`make crossing-cycles`), the drop maps, the worst-endpoint lists and the
hand-off views at the grade's period. `make signoff` stays release 1.1's.

![Peak-workload static drop of the top](doc/images/trace_router_ir.png)
