Tile first route
================

The placed tile (``7_place.odb``) was taken through the new stages to
``final.gds``: a clock tree from the inner-edge ``clk_core`` pin, repair
behind the tree at SS and FF together, global route with repair, detailed
route, antenna check, fill and the KLayout stream. Sign-off then ran
``--only timing,layout,decks`` (``build/signoff/trace_tile_back``).

Result
------

Every timing and layout check passed, with 68 ps of setup slack at SS and
9.6 ps of hold slack at FF. The tree has 193 buffers over 3,087 sinks,
195 ps of mean latency at SS and 17 ps of skew, and the slowest register
clock pin sees 34 ps at TT. Repair behind the tree added 1,924 hold buffers,
most of them on the scan hops (927 ``SI`` pins) and on every input port.
The hold check of an input counts from the reference register's early
clock arrival against the late arrival of the capturing register, so the
5% derates alone cost about 20 ps at FF on every input path.

Three checks failed:

* drc, 13 markers of one rule that stock blocks don't break::

    fail rule/V1.S.3: 13 of 'Min. corner-to-corner spacing between two V1
    instances, both without a 5 nm M2 end-cap : 30nm' at (40.03, 21.62) ...

* power and ir, which could not run::

    error run: the bench does not build: %Error-MODMISSING:
    rtl/sram_256x32.sv:29:3: Cannot find file containing module:
    'fakeram7_256x32'

Diagnosis
---------

Each marker lies at the west or east edge of an M5 strap on a rail. The
grid fed the M1 rails straight from the M5 straps, so the only M2 there was
the small pad of the rail's stacked via, whose three V1 cuts span the whole
strap. A pin via of the cell below, placed by the router 12 nm to the side
and 27 nm above the rail via, came 29.5 nm from it corner to corner. The
router's rules do not hold this corner spacing, and the deck does.

The top's bench, which tests the tile where it stands, instantiates the
SRAM wrappers, and the tile's configuration named no model for the macros.

Fix
---

The rails are doubled on M2 over M1, as in the platform's own grid, and the
M5 straps join the M2 rails (run 004). The SRAM models of the test
benches are named under ``[[macro]]`` in the tile's configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed, run 003
   * - setup WNS at SS
     - 39.7 ps (estimate)
     - 68.0 ps
   * - hold WNS at FF
     - 9.6 ps at SS (estimate)
     - 9.6 ps
   * - cell area with taps
     - 1,677 um2 (44.9%)
     - 1,883 um2 (50.8%)
   * - router markers, deck markers
     -
     - 0, 13
