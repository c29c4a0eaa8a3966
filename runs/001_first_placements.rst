First placements of both levels
===============================

The tile and the top were synthesized and placed at 0.943 ns from the first
full RTL, with ideal clocks, 5% derates early and late and the
specification's uncertainty.

Tile
----

The tile synthesized to 8,240 cells (1,367.8 um2, 3,079 registers) and was
placed in a 110.16 x 36.72 um outline with 8 scan chains: 9,052 cells and
501 taps, 44.9% of the core. It met setup at SS by 39.7 ps, on ``rst_n``
into the active settings::

    rst_n (in)                                             456.8
    rebuffer451/Y ... fanout985/Y (5 buffers)
    g_stage[6].g_switch[38].g_cone.active/D                833.6  slack 39.7

The worst register-to-register path, stages 0 to 7 into the centre rank,
had 126.7 ps. Hold at FF missed by 5.1 ps on the 256 ``proc_data`` inputs,
from the -10 ps minimum input delay, which repair after the clock tree
takes up.

Top
---

The first placement of the top, with the tiles as black boxes and their
planned pins, missed by 916 ps. Every failing path was a scan hop or a
reset path::

    tile 7 scan_out -> scan_out port           -916 ps
    tile 3 -> tile 4 scan hop                  -455 ps
    rst_n -> every core flop (bypass mux)      -196 ps
    core reset -> far-end spine flops          -130 ps

The scan chains ran through tiles 0 to 7 in order, so two hops crossed the
die, and the core reset reached every register in the cycle that it left
the synchronizer. The RTL was changed to snake the chains through tiles 0,
1, 2, 3, 7, 6, 5 and 4, and to give every unit a registered copy of the
reset (the review table's P1 and P2). The next placement is in the record
of the top's scan placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
   * - tile
     - 39.7 ps
     - 0
     - -5.1 ps
   * - top, first placement
     - -916 ps
     - -12,180 ps
     - not read
