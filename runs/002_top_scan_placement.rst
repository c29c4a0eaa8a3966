Top placement with scan
=======================

The top was placed again with its own scan chains and with tile views that
carry the new chain pins, all eight at the west end of the tile's inner
edge. The views came from the tile's own flow, routed from the committed
scripts in a separate build folder. The top's 8,735 rising-edge flops on
``clk_core`` were swapped for SDFH after the floorplan, and after the first
global placement each chain k was given a top segment of about 1,092 flops,
from ``u_tile_4/scan_out[k]`` to ``scan_out[k]``. The reset synchronizer,
the TAP and the first stage of the BIST start synchronizer keep their cells.

Cause and fix
-------------

The first placement failed only on scan paths: ``scan_out`` took the
falling-edge lockup latch of tile 4 straight to the port (-497 ps), and the
hops into tiles 5 and 4 crossed the tile (-202 ps). The new pins and the
top segment removed both. The worst hop between tiles (tile 5 to tile 4)
now has 92 ps of slack, tile 4 to the top's first flop 194 ps, and the last
flop to ``scan_out`` 244 ps.

With ``scan_en`` on every scan flop, the layout's view timed its 8,735
``SE`` pins at the core period from a 377 ps input delay::

    scan_en (in)                                400.7
    rebuffer7355/Y ... rebuffer11582/Y (19 buffers)
    g_engine[0].u_engine.in_stage_bits[58]/SE  1154.9  slack -314.0

The placer answered with chains of buffers. ``scan_en`` changes only at
the 10 ns shift period, so the layout's view now gives it ten core periods.
Sign-off's modes hold it by case analysis and don't see the exception.

Results
-------

Placed timing with ideal clocks, 5% derates and the specification's
uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS
   * - first placement
     - -497 ps
     - -4,179 ps
     - 29 ps
   * - scan, ``scan_en`` at the core period
     - -313 ps
     - -648,234 ps
     - 39 ps
   * - scan, ``scan_en`` over ten periods
     - 26 ps
     - 0
     - 39 ps

.. list-table:: Last run by mode
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at SS
     - Setup WNS at FF
     - Hold WNS at FF
   * - layout view
     - 25.7 ps
     - 39.4 ps
     - 195.3 ps
     - 12.5 ps
   * - func
     - 25.7 ps
     - 39.4 ps
     - 195.3 ps
     - 12.5 ps
   * - shift
     - 270.3 ps
     - 40.5 ps
     - 612.5 ps
     - 12.5 ps
   * - mbist
     - 25.7 ps
     - 39.4 ps
     - 195.3 ps
     - 15.7 ps

No TNS remains in any mode. The worst setup path runs from
``g_engine[0].u_engine.send_left[0]`` through the settings-word count
adder to ``u_ctrl.granted_count[7]`` (855 ps of 880). The worst hold
path at FF is the store's write data into ``fakeram7_256x256``, whose
Liberty asks 50 ps. The chain check passed on all eight chains, and
early sign-off passed (SIGNOFF PARTIAL, 5 of 5 checks).

What is unchecked
-----------------

Hold was read with ideal clocks, so it says little until the top has its
clock tree. The ``scan_en`` tree is 29 buffers deep, with a widest fanout
of 22, and is timed only in the layout's view. No scan shift simulation
ran on the placed netlist.
