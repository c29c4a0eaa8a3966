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
Release 1.2 adds a 1.2 GHz speed grade of the same RTL, floorplan and
pin positions, whose levels are `trace_tile_1200` and `trace_router_1200`;
both are signed off (see the status below).

![Routed top: eight tiles in two rows about the spine, SRAMs in the head](doc/images/trace_router.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, pipeline,
floorplan, clocking, sizes) with [doc/interface.rst](doc/interface.rst)
(ports, packets, registers, resets). The review table is
[doc/design_review.rst](doc/design_review.rst), and [runs/](runs/) keeps a
record of each run that decided something.

## Status

Both releases are built from the RTL frozen at `26343fb`, which mends two
faults of the top that releases 1.1 and 1.2 shared: a refused set write
that ended with the wrong length kept its set's written mark, and an
MBIST_STATUS capture soon after a core reset could read done with the fail
bit and SRAM number already cleared (the plan's section on the RTL freeze).
Both tops were therefore laid out again, and release 1.1 was signed off
again on its new database (record 021). The tiles did not change.

Release 1.1 is signed off and has nothing open.

The grade's top takes release 1.1's pin positions, as the speed grade
specification asks, and was laid out again on them (record 022). A hold
re-master after its ECO, timed one corner a session as sign-off times it,
lifted its hold at FF from 7.0 ps to 11.0 ps against the 10 ps goal, and
the top is signed off with `--release` (record 023). Its hand-off timing
models, which the layout tool now writes timing each input of a gate
alone as sign-off does, read back within 0.3 ps of sign-off at every
corner. Nothing is open in [signoff/pending](signoff/pending).

The figures of release 1.1 come from record 021: `make signoff` in a clean
clone of `d5109ac` placed beside the lock, so that the lock was compared.
Its new own check of the pin positions, `make top-pins` with its fault
test, ran on that layout in the working checkout at `b98929b` and passed.
The grade's tile figures come from record 021 (`make signoff-1200` at
`786060a`); the tile, laid out again from the committed files, came out
byte for byte the same. The grade top's figures come from record 023: a
whole sign-off with `--record` in the working checkout at `5973a2b`, one
with `--release` at `3791c8d`, and the own checks and hand-off views at
`17cade5`, all on the layout that the flow files of `25fdbb9` made. Later
commits change only documents and the open list.

### Release 1.2, the 1.2 GHz grade

Release 1.2 is the router built for a `clk_core` of 0.833 ns, with the
same RTL, ports, outlines, bump grid, SRAM sites, pin positions and
cycle-for-cycle behaviour as release 1.1 (the
[speed grade specification](doc/speed_grade.rst)). Its top places every
signal pin from [flow/top_pins.tsv](flow/top_pins.tsv), the table of
release 1.1's pins that release 1.1's floorplan writes (`make
top-pin-table`), and `make top-pins` checks a routed top against it.

The grade's top closes by an ECO on its routed database. The clock spine
that every register and tile pin shares goes to SLVT, which shortens the
latency on which sign-off's derates act at the packet ports; single cells
on the packet-input paths are swapped to SLVT for setup or one flavor
slower for hold, first to the ECO's targets and then, on paths still
short, to 1 ps over sign-off's bar and the hold goal; and where a
packet-input path is still short of hold, an `HB1xp67` delay cell goes
before the gate input that leaves the most margin, after a hold buffer on
the path goes to SLVT where only that makes room (record 022). A hold
re-master then times the top one corner a session, as sign-off does, and
on each packet-input path still under 11 ps of hold at FF or TT puts a gate
in another flavor or a hold buffer in another buffer or delay cell no wider
than itself, one or two cells a register, while setup at SS keeps 1 ps
(record 023). On the routed top of the present layout that is 52 spine
cells, 15 setup and 47 hold swaps, 3 hold buffers and 10 delay cells, and
then 68 hold buffers in another footprint and 18 gates in another flavor.

| Level | Sign-off | Run |
|---|---|---|
| `trace_tile_1200` | SIGNOFF PASS with `--release` (28 checks passed, 6 not applicable); the tile did not change | `make signoff-1200`, record 021 |
| `trace_router_1200` | SIGNOFF PASS with `--release` (30 checks passed, 4 not applicable), goals and record passing | whole run with `--release`, record 023; a whole run with `--record` before it (29 passed, record not compared) |

The project's own checks, the benches that fix a period, the drop maps,
the worst endpoints and the hand-off views ran on the present layout as
`make signoff-1200` runs them (record 023): every own check passed, each
one that plants a fault saw it fail, `make test-busy-write` passed at both
engine counts and periods, and every read-back of the 35 hand-off views
passed.

Targets of the grade against measured results:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0; every lane 6 registers deep in the netlists | bench `workload` at 0.833 ns; `make targets GRADE=1200` |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,596 x 2 = 17,192 | bench `workload` |
| Swap at 1, 3, 4 engines | 21,000/`ENGINES` | 17,168, 6,455, 4,317 | `make test-engines CHECK_PERIOD_NS=0.833` |
| Static drop, tile | 0.8% at peak workload power | 0.749% (VSS) at 6.23 mW; at the four feed patterns at most 0.778% (VSS) | tile sign-off, record 021; `make tile-ir-feeds GRADE=1200` |
| Static drop, top | 1.6% at peak workload power | 1.285% (VDD), 1.271% (VSS) at 141.8 mW with the tiles at 6.23 mW | top sign-off |
| Tile utilization, routed | 50% (band 49% to 51%) | 50.6% | `make targets GRADE=1200` |
| Channels between tiles | at most 10 um | 5.778 um | `make targets GRADE=1200` |
| SLVT share | at most 35% at each level | tile 0%, top 12.9% (6,877 of 53,467 cells) | `make targets GRADE=1200` |
| Setup and hold, tile, every mode and corner | not negative; hold goal 10 ps at FF and TT | setup 18.1 ps (SS), hold 13.4 ps (FF), 24.1 ps (TT) | tile sign-off, record 021 |
| Setup, top, every mode | not negative | 0.8 ps at SS in func and mbist (`pkt_in_tdata[19]` into `u_rx.entry_data[19]`); shift 200.4 ps | top sign-off |
| Hold, top, every mode | not negative; goal 10 ps at FF and TT | 11.0 ps (FF, `pkt_in_tdata[63]` into `u_rx.entry_data[63]`), 20.7 ps (TT), 35.0 ps (SS) | top sign-off |
| Setup and hold, flat across the hierarchy | not negative | setup 0.8 ps at SS (func and mbist), hold 11.0 ps (FF), 20.7 ps (TT), 35.0 ps (SS), every mode | `make flat-timing GRADE=1200` |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets GRADE=1200` |
| Done-crossing resets | each kind in each of the first three TCK cycles | core and TAP resets in cycles 1, 2 and 3 | `make crossing-cycles GRADE=1200 CHECK_PERIOD_NS=0.833` |
| Pin positions | the same as release 1.1 | all 2,735 signal pins as in release 1.1; supplies and bumps as in release 1.1 | `make top-pins GRADE=1200`; the layout's bump check |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,116, top 30,954 (synthesized, buffers and ties aside) | sign-off size check |

Known weaknesses of the grade, which release 1.1 shares where it says so:

* The packet inputs keep 0.8 ps of setup at SS, and the hold re-master
  works to 1 ps; the ECO's own target of 6 ps was not reached (records
  018, 022 and 023).
* Three mutants survive the top's sign-off in both releases:
  `rtl/probe_store.sv:102` (`!read_any[m]` stuck at 1),
  `rtl/trace_tile.sv:116` (a tile reset stuck at 0 in one switch's active
  setting) and `rtl/route_engine.sv:964` (`send_left == 3'd0` inverted).
  With two engines no two store reads collide, and `make test-engines`
  catches the first at four engines. The last returns an engine to idle
  before its last settings words are granted, which the top hides, since a
  route completes on its delivered words; the engine's unit test
  (`make test-engine`, which CI runs) fails on a hand-made copy of it.
  The switch setting matters for a live lane in about 1% of random tile
  permutations, and `make test-smoke` runs a case that crosses it in
  every tile. The tile's sign-off reports three survivors of its own, each
  in one switch, which `make test-tile` catches on hand-made copies, as it
  does the top's switch survivor. Sign-off counts only the locked bench,
  so it still reports all six (records 019 and 020; the same survivors in
  records 021, 022 and 023).
* The tile's worst feed pattern keeps 0.022 points of drop (0.778% against
  0.8%).
* The grade's top draws 141.8 mW at the peak window against release 1.1's
  123.5 mW, mostly the tiles (6.23 mW each) and the SRAMs' scaled figures.
* Without `+period_ns`, the four-state reset check runs its clock at
  944 ps, as it always has for release 1.1, and not at 943 ps.

### Release 1.1

Release 1.1 is release 1.0's layout flow run on the mended RTL, with a hold
ECO on the routed top that puts an `HB1xp67` delay cell before each of 941
pins: each port path's register or tile pin that had less than 14 ps of
hold at FF or TT (791 of them the tiles' processor inputs, 148 the packet
ports' registers and one `tdi` into the TAP) and the one register path
under 10 ps, or, where the register lacks
setup room for the cell, a gate input of that hold path that has it (nine
cells, for `pkt_out_tready` into `u_tx.out_data` and `pkt_in_tvalid` into
`u_rx.count[1]` and `u_rx.in_ready`). `make top-eco-list` renews the list
from a sign-off run of the routed top (record 021). The top laid out
without the ECO misses hold at FF by 1.6 ps on 14 `pkt_in_tdata` paths,
so release 1.0's top configuration (`signoff/trace_router.toml`) no
longer passes on the new database; it stays as the ECO's starting point
and the source of its list.

| Level | Sign-off | Run |
|---|---|---|
| `trace_tile` | SIGNOFF PASS with `--release` (28 checks passed, 6 not applicable) | clean-clone `make signoff`, record 021 |
| `trace_router_eco`, the ECO top | SIGNOFF PASS with `--release` (31 checks passed, 3 not applicable), frozen, goals and record passing | clean-clone `make signoff`, record 021; a whole run with `--record` in the working checkout before it (30 passed, record not compared) |

`make signoff` rebuilds release 1.1 from the sources (`make layouts`),
applies the ECO (`make top-eco`), signs off the tile and the ECO top with
`--release`, and runs every own check and the hand-off views on the ECO.

That run, in a clean clone of `d5109ac` placed beside the lock, took 84
minutes with the layouts already built. Every own check passed, each one
that plants a fault saw it fail, `make test-busy-write` passed at both
engine counts and periods, and all 35 hand-off views passed their
read-backs (record 021).

The hand-off views are built by `make handoff` into `build/handoff/`, and
the [integration notes](doc/integration.rst) tell you how to place,
power, clock and test the router.

Targets against measured results:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0; every lane 6 registers deep in the netlists | bench `workload`; `make targets` |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,596 x 2 = 17,192 | bench `workload` |
| Static drop, tile | 0.6% at peak workload power | 0.560% (VSS), 0.485% (VDD) at 5.51 mW; at the four feed patterns of the top at most 0.581% (VSS) | tile sign-off; `make tile-ir-feeds` |
| Static drop, top | 1.8% at peak workload power | 1.128% (VSS), 0.972% (VDD) at 123.5 mW with the tiles at 5.51 mW | ECO top sign-off |
| Tile utilization, routed | 50% | 50.6% | `make targets` |
| Channels between tiles | at most 10 um | 5.778 um | `make targets` on the routed top |
| SLVT share | at most 35% at each level | 0% at both | `make targets` |
| Setup and hold, tile, every mode and corner | not negative | setup 46.8 ps (SS), hold 12.6 ps (FF), 25.0 ps (TT); `scan_en` timed in shift | tile sign-off |
| Setup and hold, top, every mode and corner | not negative | setup 35.2 ps (SS, func and mbist), 374.7 ps (shift); hold 10.6 ps (FF), 21.5 ps (TT), 34.3 ps (SS) | ECO top sign-off |
| ECO goals, top, every mode | hold at least 10 ps at FF and TT, setup at least 30 ps at SS | hold 10.6 ps (FF), 21.5 ps (TT); setup 35.2 ps (SS) | ECO top sign-off (goals) |
| ECO frozen | only the delay cells and the fill under them change | 941 cells added, none moved, removed or resized | ECO top sign-off (frozen) |
| Setup and hold, flat across the hierarchy | not negative | setup 35.1 ps (SS, func and mbist), hold 10.6 ps (FF), 22.0 ps (TT), 34.0 ps (SS), every mode | `make flat-timing` on OpenSTA |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets` (tile GDS and DEF, routed top DEF) |
| Clock-pin slew | 60 ps at TT (sign-off's clocks check) | top 37.1 ps | ECO top sign-off (clocks) |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,232, top 31,457 (synthesized, buffers and ties aside; locked plans 16,600 and 30,000, bound 45,000) | sign-off size check |

The cell estimates of the specification are far above what the function
needs. The plan's section on sizes records the measured sizes and the
reason for keeping two engines; no logic was added to reach a figure. The
SDC sets no `set_max_transition -clock_path`, so the project's own
clock-path slew check does not apply; sign-off's clocks check holds the
clock pins to 60 ps at TT.

These weaknesses of release 1.1 are known and left as they are:

* The top's hold at FF is 10.6 ps, 0.6 ps above the ECO's goal, on
  `pkt_in_tdata` into `u_rx.entry_data`. Port paths that started below
  about -2 ps end under the list's 14 ps bound, since a delay cell gave as
  little as 11.7 ps at FF on them; every input-port path holds at least 10.7 ps at FF
  and 22.1 ps at TT (OpenSTA on sign-off's parasitics, record 021).
* The tile's worst feed pattern keeps 0.019 points of drop at the peak
  window (0.581% against 0.6%).
* The locked planned size of the top (30,000 cells) is below the 31,457
  cells that it synthesizes to, buffers and ties aside; sign-off's bound
  is 45,000.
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
* Each GDS of release 1.1 carries its write time, so only its DEF and
  netlists rebuild byte for byte. The grade's GDS files are written
  without time stamps and rebuild byte for byte too.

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
adds sign-off's lock, design and bench checks of both grade levels, the
grade tile's flow through placement with the same checks and its early
sign-off, and the early sign-off of the grade's top on its synthesized
netlist with the placed tile's views (`make top-synth-early GRADE=1200`).
The source checks and the flows run four at a time.

Other targets: `make tile-layout` takes the tile to GDS and its views,
`make top-layout` the top, `make top-eco` applies the hold ECO to the
routed top (`make top-eco-list` renews its list from a sign-off run of the
routed top, `build/signoff/trace_router` unless `ECO_SIGNOFF` names
another), and `make signoff` rebuilds both levels from the sources to
GDS, applies the ECO, runs the whole sign-off of the tile and then of the
ECO top, writes the hand-off views of the ECO (`make handoff`, described in the
[integration notes](doc/integration.rst)) and runs the project's own
checks. The own checks are `make checks` (scan
shift through every chain of both final netlists, BIST of all six SRAMs
through the TAP on the final top netlist, the four-state reset simulation
on the RTL and on the final netlists, the layout targets, and
`make top-pins`, the routed top's pins against the table of release 1.1's
pins),
`make flat-timing` (the top with its eight tiles as routed netlists, on
sign-off's parasitics, every mode at SS, TT and FF), `make tile-ir-feeds` (the
tile's drop at each pattern of the top's feed points, as sign-off runs),
`make ir-maps` (the picture below and
[its tile twin](doc/images/trace_tile_ir.png)) and `make worst-endpoints`
(the ten worst endpoints of each group at each level, on sign-off's
parasitics), and `make test-busy-write` (refused set writes of the wrong
length, which `make test` also runs). `make checks-test` and `make flat-timing-test` must see the
checks fail on planted faults. `make signoff` judges the release bars
(`signoff run --release`, nothing open); `make signoff SIGNOFF_RELEASE=`
accepts the misses that signoff/pending lists.
`signoff run signoff/NAME.toml` runs the whole sign-off of one level
(`trace_tile`, `trace_router_eco`, the grade's `trace_tile_1200` and
`trace_router_1200`, or `trace_router`, the release's top before its ECO,
which misses hold by 1.6 ps at FF on the current database).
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
