Tile IR drop
============

The first whole sign-off run of the routed tile
(``build/signoff/trace_tile_full``) passed 24 checks, among them bench,
power, slack, clocks, drc and lvs, and failed three::

    FAIL  gatesim      0 of 2 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: route_engine.sv:727: Assertion failed in
            trace_router_tb.dut.g_engine[1].u_engine: unique case, but
            multiple matches found for '1'h1'
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1181 % (at most 0.6), 7.83 mV at clkbuf_leaf_23_clk_core (20.574, 34.29)
            fail drop/VSS: 1.1149 % (at most 0.6), 7.8 mV at clkbuf_leaf_23_clk_core (20.574, 34.02)
    ERROR record       runs/signoff.csv has no row for trace_tile

The tile drew 5.4 mW in the workload run, as tile 0 of the top's bench.

Diagnosis
---------

The gatesim failure lies outside the tile. The assertion fires at time 0
from every random start, in a ``unique case`` on the route engine's state,
before reset has acted. It is the same with the synthesized and the final
netlist of the tile, and the tile's RTL has no such case. It is left to the
route engine.

The drop sat in the rows north of the last M6 strap pair. Averaged over
bands of ten rows, the rows below 26 um dropped under 0.6 mV and those
above rose to 6.4 mV, with 7.8 mV at the north edge. The three M6 pairs at
a 10.8 um pitch (from 4.0 um) left the north rows 10 um from the nearest
pair, and the 0.12 um M5 straps carried their current that far.

Fix
---

Four M6 pairs are spread evenly over the core height, at an 8.64 um pitch
from 4.0 um, so no row lies more than about 4.3 um from a pair. M6 use
grows from 6% to 8% of its tracks. ``--only power,ir``
(``build/signoff/trace_tile_ir``) then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three M6 pairs
     - Four M6 pairs
   * - drop on VDD
     - 1.12% (7.83 mV)
     - 0.48% (3.35 mV)
   * - power
     - 5.38 mW
     - 5.13 mW
   * - M6 supply pins per net
     - 3
     - 4

The rebuilt layout lost hold at FF at the same time (9.6 ps to 4.9 ps),
which run 006 takes up.
