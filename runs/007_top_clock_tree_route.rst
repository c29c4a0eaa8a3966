Top clock tree and route
========================

The placed top (setup WNS -10.9 ps at SS with ideal clocks) was taken
through the clock tree, repair, global and detailed route, fill and the
GDS with the scripts behind ``make top-layout``, and judged by
``signoff run signoff/trace_router.toml --only timing,layout``. The tile
views are those of the routed tile in ``build/trace_tile/views``.

Clock tree
----------

``clk_core`` enters at the west edge on the spine's centre line. A trunk of
six BUFx16f buffers runs east along that line, one at the pin and one at
each tap but the last. There are six taps: the store zone between the store
SRAMs (head), the table-step zone between engine 0's SRAMs (engines), and
one under the clock pins of each tile column. Each sink goes to the tap of
the zone or column that holds it, and the tree builder builds a tree below
each tap from the tap's net alone. Within a column it balances the two tile
pins against the spine registers by the tiles' own insertion delay from
their Liberty views: the tile pins arrive about 190 ps ahead of the
registers.

The six SRAM clock pins are taken off the clock before the tree is built
and hung on the leaf net of the nearest register afterwards. ``tck`` gets
its own tree of 11 buffers in the head. Clock wires are estimated on M5.

The trunk reaches the head's taps first, so delay buffers (BUFx4f) stand in
front of every tap but the last, to bring each tap's mean register arrival
to that of the latest. The estimates after legalization:

.. list-table::
   :header-rows: 1

   * - Tap
     - Delay buffers
     - Mean arrival, SS (late)
     - Mean arrival, FF (early)
   * - head
     - 27
     - 895 ps
     - 406 ps
   * - engines
     - 26
     - 901 ps
     - 415 ps
   * - column 0
     - 17
     - 865 ps
     - 414 ps
   * - column 1
     - 11
     - 856 ps
     - 429 ps
   * - column 2
     - 6
     - 837 ps
     - 438 ps
   * - column 3
     - 1
     - 805 ps
     - 440 ps

Delay buffers slow down 2.2 times from FF to SS and the wire-heavy trunk
only 1.8 times, so no count balances both corners. The script counts the
FF gap twice. Trunk buffers every 60 um instead of 120 put 50 ps more on
the latest tap and balanced the corners no better.

Cause and fix
-------------

The first pass repaired hold right after the tree, on placement estimates,
and balanced the taps at SS only. Global route showed SS setup -150.5 ps
(TNS -34.0 ns). Sign-off read::

    fail setup/func/SS: -0.18531 ns (at least 0), pkt_out_tready to
      u_tx.next_beat2[53]$_DFFE_PP_/D; 567 of 20898 endpoints miss, by 46.88 ns in all
    fail setup/func/TT: -0.006965 ns ...; 10 of 20898 endpoints miss

The failing path carried 11 hold buffers (0.3 ns at SS). At global route
the same endpoint had 93 ps of hold slack at FF and 190 ps at SS, so the
buffers had been added against the placement's estimate of the tree, in
which the head's registers arrived up to 70 ps after the reference
register of the port budgets at FF. Hold repair now waits for the global
routes, and the taps are balanced at both corners. The same global route
then read -81.2 ps (TNS -17.4 ns) with hold met.

What fails
----------

Sign-off of the second pass fails only setup at SS in the functional and
BIST modes, on 567 endpoints (TNS -26.4 ns). Sign-off lists only the worst
paths. The layout tool's report of the same layout at global route has 452
failing endpoints, 407 of them in ``u_tx`` and ``u_rx`` and 45 at tile scan
inputs:

* Packet inputs into ``u_tx`` and ``u_rx`` (to -93 ps at sign-off). ``pkt_out_tready`` feeds the enables of the six 64-bit beat
  registers through about 300 ps of logic after its 520 ps budget. The
  port budget counts from a reference register, late at setup, and the
  capturing register is early, so 5% derates on a clock latency of about
  850 ps take about 85 ps from every port path. Hold takes as much on the
  other side, and the hold buffers it asks for cost the same again.
* Scan hops between tiles (to -104 ps). The previous
  tile's lockup latch launches on the falling edge, and tile 0's clock pin
  arrives 176 ps after tile 1's (late against early): the two columns share
  only the first three trunk buffers, and their taps carry 17 and 11 delay
  buffers.

Both come from the size of the tree's latency and the delay chains that
are not shared between taps. A tree with less latency (a faster trunk on
wider M7 wire), tile pins balanced across the columns as well as the
registers, and the beat enables taken from a register instead of the port
are the next steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Global route setup WNS / TNS at SS
     - Sign-off setup WNS / TNS at SS
     - Setup at TT
     - Hold WNS (SS / FF)
   * - hold repair after the tree, SS balance
     - -150.5 ps / -34.0 ns
     - -185.3 ps / -46.9 ns
     - -7.0 ps
     - 18.6 / 8.9 ps
   * - hold repair at global route, both corners
     - -81.2 ps / -17.4 ns
     - -104.1 ps / -26.4 ns
     - 48.3 ps
     - 18.8 / 8.3 ps

The second pass by mode, from sign-off (worst slack):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - -104.1 ps
     - 126.1 ps
     - 18.8 ps
     - 8.3 ps
   * - shift
     - 319.5 ps
     - 645.4 ps
     - 18.8 ps
     - 8.3 ps
   * - mbist
     - -104.1 ps
     - 126.1 ps
     - 18.8 ps
     - 8.3 ps

Global route left one gcell edge over its free tracks at the east trace
rank's fence, and 253 edges over the capacity after the 0.15 cut, all with
free tracks. Detailed route ended with no marker, and sign-off's routing
check passed (no marker, open or short). The first pass's fill cells were
on no supply net, because a design read from DEF has no connection rules:
every stage that adds cells now sets them again before global_connect, and
the grid check passes.
