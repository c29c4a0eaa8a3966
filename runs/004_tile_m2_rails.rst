Tile rails on M2
================

Run 003 left 13 markers of the deck's V1 corner spacing (V1.S.3) beside
the rail vias under the M5 straps. The grid now doubles the M1 rails on M2,
as the platform's own grid does, with V1 between the two rails and the
stack from M2 up to the M5 straps. A pin via beside a rail via then keeps
the M2 spacing to a continuous rail, not to a via pad.

The whole flow was rebuilt from the grid. Placement and the tree came out
as before, and routing stayed clean with a little more slack.

Sign-off ran ``--only drc,lvs,routing`` (``build/signoff/trace_tile_drc``)
and ``--only drc --seed 2`` (``build/signoff/trace_tile_drc_seed2``), so
that the deck also saw windows that the first draw left out. Both passed::

    PASS  drc          3 of 3 items passed, 413 s
            note: the deck ran on 36 of the die's 48 windows; --seed draws others
            note: 12434 markers lie in 9 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - V1.S.3 markers
     - 13
     - 0
   * - router markers
     - 0
     - 0
   * - setup WNS at SS, own extraction
     - 63.5 ps
     - 66.3 ps
   * - hold WNS at FF, own extraction
     - 8.7 ps
     - 9.1 ps
   * - wire length
     - 52,776 um
     - 52,738 um

The drc runs with two draws still leave some windows unchecked. Power and
IR drop were not run here (see run 005).
