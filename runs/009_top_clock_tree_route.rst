Top clock tree and route
========================

The placed top was taken through the clock tree, repair, global and
detailed route, fill and the GDS with the scripts behind
``make top-layout``, and judged by
``signoff run signoff/trace_router.toml --only timing,layout``. The tile
views are those of the routed tile in ``build/trace_tile/views``. The first
two passes used the tile of 110.16 x 36.72 um. The tile was then rebuilt at
112.59 x 37.53 um while the second pass was in sign-off, so the top was
placed again (die 628.992 x 120.96 um, placed setup WNS -14.6 ps at SS with
ideal clocks) and taken through the same stages in a third pass.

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
to that of the latest. The estimates of the third pass after legalization:

.. list-table::
   :header-rows: 1

   * - Tap
     - Delay buffers
     - Mean arrival, SS (late)
     - Mean arrival, FF (early)
   * - head
     - 28
     - 920 ps
     - 416 ps
   * - engines
     - 26
     - 897 ps
     - 414 ps
   * - column 0
     - 18
     - 887 ps
     - 422 ps
   * - column 1
     - 11
     - 867 ps
     - 434 ps
   * - column 2
     - 6
     - 849 ps
     - 445 ps
   * - column 3
     - 1
     - 810 ps
     - 444 ps

The tile clock pins arrive at 700 ps (column 0), 641, 626 and 603 ps
(column 3) at SS.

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

Sign-off of the third pass (timing and layout groups) fails setup at SS in
the functional and BIST modes on 366 endpoints (TNS -31.2 ns), one port
buffer, and the drop on both rails::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: pkt_out_tready
    fail setup/func/SS: -0.1143 ns (at least 0), u_tile_0/scan_out[4] to
      u_tile_1/scan_in[4]; 366 of 20898 endpoints miss, by 31.15 ns in all
    fail drop/VDD: 1.8207 % (at most 1.8), 12.7 mV at u_store.u_ram_1.u_macro
    fail drop/VSS: 1.889 % (at most 1.8), 13.2 mV at g_engine[0].u_engine.u_fwd_ram.u_macro

Sign-off lists only the worst paths. On the second pass the layout tool's
own report at global route had 452 failing endpoints, 407 of them in
``u_tx`` and ``u_rx`` and 45 at tile scan inputs:

* Packet inputs into ``u_tx`` and ``u_rx``. ``pkt_out_tready`` feeds the
  enables of the six 64-bit beat registers through about 300 ps of logic
  after its 520 ps budget. The port budget counts from a reference
  register, late at setup, and the capturing register is early, so 5%
  derates on a clock latency of about 850 ps take about 85 ps from every
  port path. Hold takes as much on the other side, and the hold buffers it
  asks for cost the same again.
* Scan hops between tiles. The previous tile's lockup latch launches on
  the falling edge, and tile 0's clock pin arrives about 100 ps after tile
  1's at SS, and more once derated late against early: the two columns
  share only the first three trunk buffers, and their taps carry 18 and 11
  delay buffers.
* The input buffer of ``pkt_out_tready`` was removed by repair, which the
  electrical check fails. Keeping the port buffers with set_dont_touch in
  the repair stages was tried once on a copy and did not change the global
  route's figures. It was not taken into the flow, and the buffer's removal
  is not yet traced to a stage.
* The drop exceeds the top's share (1.8%) by 0.02 and 0.09 points at the
  head's SRAMs, which the analysis loads with their Liberty power plus the
  specification's 8 mW and 2 mW. The grid is the placement stage's and was
  not changed here.

The first two come from the size of the tree's latency and from the delay
chains that are not shared between taps. A tree with less latency (a
faster trunk on wider M7 wire), tile pins balanced across the columns as
well as the registers, and the beat enables taken from a register instead
of the port are the next steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Global route setup WNS / TNS at SS
     - Sign-off setup WNS / TNS at SS
     - Setup at TT
     - Hold WNS (SS / FF)
   * - 1: hold repair after the tree, SS balance
     - -150.5 ps / -34.0 ns
     - -185.3 ps / -46.9 ns
     - -7.0 ps
     - 18.6 / 8.9 ps
   * - 2: hold repair at global route, both corners
     - -81.2 ps / -17.4 ns
     - see below
     -
     -
   * - 3: as 2, tile of 112.59 x 37.53 um
     - -121.5 ps / -34.7 ns
     - -114.3 ps / -31.2 ns
     - 41.8 ps
     - 4.5 / 1.6 ps

The second pass's timing was read with the rebuilt tile's views, which
appeared while it ran, and its macros check failed on the changed LEF, so
its sign-off figures (-104.1 ps, TNS -26.4 ns) are not comparable and the
run was stopped.

The third pass by mode, from sign-off (worst slack):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Setup TT
     - Hold SS
     - Hold FF
   * - func
     - -114.3 ps
     - 122.5 ps
     - 41.8 ps
     - 4.5 ps
     - 1.6 ps
   * - shift
     - 355.2 ps
     - 658.3 ps
     - 553.4 ps
     - 4.5 ps
     - 1.6 ps
   * - mbist
     - -114.3 ps
     - 122.5 ps
     - 41.8 ps
     - 4.5 ps
     - 1.6 ps

Global route left no edge over its free tracks (384 edges over the capacity
after the 0.15 cut, all with free tracks; the tightest spot is the mouth of
the east trace rank's fence). Detailed route ended with no marker, and
sign-off's routing check passed (no marker, open or short). The
first pass's fill cells were on no supply net, because a design read from
DEF has no connection rules: every stage that adds cells now sets them
again before global_connect, and the grid check passes. Placement, grid,
parasitics, corners, macros and power passed. The drc and lvs decks, the
bench, gate simulation and the other groups were not run.
