Tile drop at each feed pattern
==============================

The tile's sign-off feeds its grid over the whole of its M6 supply pins.
In the top, the tile is fed only where the top's vertical M7 straps cross
those pins, at a 2.7 um pitch. ``scripts/tile_feeds.py`` reads the routed
top's DEF, finds the M6-M7 via sites over each tile instance, maps them into
the tile's own frame and groups the instances with the same pattern. The
mirror image about the spine adds no pattern, because the straps are
vertical, but each tile column is shifted by 0.432 um against the strap
pitch (the column pitch is 118.368 um), so there are four patterns, one for
each column. Each runs as a sign-off variant of the tile
(``-D variant=-tiles_C_T``) with ``--only power,ir``, through
``make tile-ir-feeds``.

First pass
----------

On the tile of record 008, whose first M6 pair stood 3.96 um above the core's
south edge and whose last pair 5.1 um below its north edge, two patterns
failed::

    trace_tile-tiles_0_4  drop/VSS: 0.607 % (at most 0.6)
    trace_tile-tiles_1_5  drop/VSS: 0.602 % (at most 0.6)

The worst point was in every pattern at the north rows (32.05, 35.6 um), fed
only along the M5 straps from the last pair.

Fix
---

The four pairs were centred in the core height (first pair at 4.52 um,
4.5 um margins at both ends), and the tile and the top were rebuilt. The
tile's whole sign-off passed again, and the patterns were generated from the
rebuilt top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pattern
     - Instances
     - VSS, first pass
     - VSS, centred pairs
     - VDD, centred pairs
   * - all pins fed (the tile's own run)
     - every tile
     - 0.585%
     - 0.552%
     - 0.478%
   * - tiles_0_4
     - ``u_tile_0``, ``u_tile_4``
     - 0.607%
     - 0.573%
     - 0.478%
   * - tiles_1_5
     - ``u_tile_1``, ``u_tile_5``
     - 0.602%
     - 0.568%
     - 0.494%
   * - tiles_2_6
     - ``u_tile_2``, ``u_tile_6``
     - 0.585%
     - 0.552%
     - 0.501%
   * - tiles_3_7
     - ``u_tile_3``, ``u_tile_7``
     - 0.599%
     - 0.565%
     - 0.505%

The feed points are ideal sources at the via sites. How far each tile lies
from the bumps shows only in the top's own drop, which the top's 1.8% share
covers.
