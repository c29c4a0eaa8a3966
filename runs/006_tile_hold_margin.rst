Tile hold margin
================

After the grid change of run 005 the routed tile kept only 4.9 ps of hold
slack at FF, by the flow's own extraction. The top's flat timing reads
hold inside a tile a few ps worse than the tile alone does, so that left
too little.

Repair at global route reached the 12 ps margin, and the extracted routes
then lost 5 to 7 ps of it, mostly on scan hops and input paths that carry
a hold buffer. Two settings were tried from the tree onwards, each judged on
the flow's routed report at both corners:

.. list-table::
   :header-rows: 1

   * - Setting
     - Hold WNS at SS
     - Hold WNS at FF
     - Setup WNS at SS
     - Cells and taps over the core
   * - margin 12 ps (run 005)
     - 13.9 ps
     - 4.9 ps
     - 49.7 ps
     - 50.9%
   * - margin 18 ps, kit delay cells (HB) freed for hold repair
     - 7.2 ps
     - 9.5 ps
     - 48.7 ps
     - 50.0%
   * - margin 18 ps, buffers only
     - 18.0 ps
     - 11.0 ps
     - 50.0 ps
     - 52.2%

The delay cells saved area, but their delay fell away once the wires were
extracted, and hold at SS came out lower than with a 12 ps margin. The
buffer-only repair at 18 ps was kept. Hold repair behind the tree now
stops at its default cap of buffers (RSZ-0508, 1,938 buffers), and repair
at global route adds the rest.

Whole sign-off run
------------------

``signoff run signoff/trace_tile.toml -j 6 --record``
(``build/signoff/trace_tile_full2``) then gave::

    SIGNOFF FAIL trace_tile (not signed off): 25 passed; failed: gatesim;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup WNS, SS / TT / FF
     - 67.1 / 126.1 / 144.7 ps
   * - hold WNS, SS / TT / FF
     - 25.2 / 22.4 / 13.4 ps
   * - TNS, setup and hold
     - 0
   * - clock latency and skew at SS
     - 194 ps, 31 ps
   * - clock pin slew at TT
     - 37.8 ps (limit 60)
   * - router and deck markers
     - 0, 0
   * - static drop inside the tile
     - 0.50% (3.48 mV, limit 0.6%)
   * - power in the workload
     - 5.25 mW
   * - cells and taps over the core
     - 52.2% (1,932 um2 of cells over 3,732 um2)
   * - SLVT cells
     - 0 (RVT and LVT only)

gatesim still fails in the route engine's ``unique case`` at time 0, as in
run 005, outside the tile. The record check wrote ``runs/signoff.csv`` and
compared nothing. The drc check judged 36 of the 48 windows of this layout. Run 004 drew a
second set on the layout of that run. Utilization is 2.2 points over the 50%
target, which hold buffers for the 18 ps margin account for; the outline
was left as it is.
