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

The design is **not signed off**. The tile passes sign-off; the top is
routed to GDS but misses setup, the static drop and one port buffer, and
its whole sign-off run has not been made. The RTL is not frozen.

| Level | Sign-off | Run |
|---|---|---|
| `trace_tile` | SIGNOFF PASS (27 checks passed, 7 not applicable) | whole run on the routed tile, record 008 |
| `trace_router` | open: timing and layout groups run, setup, drop and a port buffer fail; decks, gate simulation, equivalence and crossings not run | record 009 |

Targets against measured results. The tile's and the bench's figures come
from the tile's whole sign-off at commit `3fe4061`, the top's from its
sign-off of the timing and layout groups at commit `7c93628`, and the
remaining figures from `make targets` on those layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Processor output to trace lane | at most 13 cycles, equal on every lane | 6 cycles, spread 0 | bench `workload` (sign-off bench check) |
| Route-engine table step | one a cycle | 14,336 cycles for 14,336 steps | bench `workload` |
| Full swap, cycles times engines | at most 22,000 | 8,595 x 2 = 17,190 | bench `workload` |
| Swap at 1, 3, 4 engines | 21,000/`ENGINES` | 17,167, 6,454, 4,316 | `tests/engines`, `make test-rules` |
| Static drop, tile | 0.6% at workload power | 0.585% (VSS), 0.533% (VDD) | tile sign-off, record 008 |
| Static drop, top | 1.8% at workload power | 1.889% (VSS), 1.821% (VDD): **missed** | top sign-off, record 009 |
| Tile utilization, routed | 50% | 50.5% | tile sign-off, record 008 |
| Channels between tiles | at most 10 um | 5.778 um | `make targets` on the placed top |
| SLVT share | at most 35% at each level | 0% at both | `make targets` |
| Setup and hold, tile, every mode and corner | not negative | setup 47.5 ps, hold 14.8 ps | tile sign-off |
| Setup and hold, top | not negative | setup -114.3 ps at SS: **missed**; hold 1.6 ps | top sign-off, record 009 |
| Keep-outs | no cells, no metal below M8 | clear at both levels | `make targets` |
| Cells | tile 26,000, top 15,000 (estimates) | tile 8,240 synthesized, 12,430 routed; top 31,265 synthesized | sign-off size and placement |

The cell estimates of the specification are far above what the function
needs. The plan's section on sizes records the measured sizes and the
reason for keeping two engines; no logic was added to reach a figure.

Open items stand in [signoff/pending](signoff/pending), each with its
figure.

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
levels (lock, design, bench, mutants, goals), the tile's flow through
placement with its timing report, floorplan and scan checks, the
equivalence proof of its placed netlist and its early sign-off, and the
top's flow through placement with its scan chain check and early sign-off.

Other targets: `make tile-layout tile-views` takes the tile to GDS and its
views, `make top-layout` the top, `make checks` runs the project's own
checks (scan shift simulation through every chain, the four-state reset
simulation and the layout targets), and `signoff run signoff/NAME.toml`
runs the whole sign-off of a level. Build output goes to `build/`.
