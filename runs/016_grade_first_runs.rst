1.2 GHz grade, first runs and closure attempts
==============================================

The grade's levels were first built with the release's settings at
0.833 ns (``make GRADE=1200 tile-layout``, then ``top-layout``), and each
class of failing path was then taken to its cause. Figures marked
*layout* come from the layout tool's own reports. The others come from
sign-off (``signoff run ... --only slack``, or the whole run where named)
on the routed and filled layouts.

Tile
----

Placed with the release's settings, the tile missed setup by 30.1 ps on
``scan_en`` into the input rank's scan flops (*layout*). That path is timed
only in the layout's own view, where ``scan_en`` had 353 ps for a fanout to
all 3,079 scan flops. Sign-off times it in shift mode at 10 ns, as the
top's layout view already does, so the grade tile's view gives ``scan_en``
ten core periods. Placement then met setup by 20.5 ps (*layout*).

Routed, sign-off failed setup in func mode by 10.1 ps on ``scan_in[1]`` into
the first flop of its chain:

.. code-block:: text

   fail setup/func/SS: -0.010098 ns (at least 0), scan_in[1] to
     g_stage[12].g_switch[0].g_cone.shadow$_DFF_P_/SI; 3 of 6200 endpoints miss

The path carries the input buffer and four hold buffers of 41 ps each at SS,
while sign-off read 33.5 to 39.4 ps of hold at FF on the same paths, and the
capture flops are clocked 36 ps ahead of the reference at SS. The grade
tile's global route now trims hold buffers on paths within 30 ps of failing
setup, as the top's does, down to 12 ps of hold (above the 10 ps goal).
The scan inputs are port paths, which the top's timing reads as the tile
does, so they need none of the margin that is kept for paths inside the
tile. Three buffers came out.

.. list-table:: Grade tile, sign-off
   :header-rows: 1

   * - Figure
     - First route
     - Trimmed, whole run
   * - Setup, SS
     - -10.1 ps
     - 18.1 ps
   * - Hold, FF (worst of every mode and corner)
     - 13.6 ps
     - 13.4 ps
   * - Cell area, utilization
     -
     - 1,961.8 um2, 50.2%
   * - Power, tile window
     -
     - 6.23 mW (5.51 mW in the release)
   * - Drop, VSS and VDD, fed at the M6 pins
     -
     - 0.749% and 0.689% (limit 0.8%)
   * - Drop, VSS, worst feed pattern (``make tile-ir-feeds GRADE=1200``)
     -
     - 0.778% at tiles 0 and 4 (0.769%, 0.749% and 0.767% at the others)

The whole run with ``--record`` gave ``SIGNOFF PASS trace_tile_1200: 27
passed``, with no SLVT cell. Its ``[power]`` workload first named the run
without its period, which the power and drop checks did not find among the
bench's runs. They failed until the configuration named
``test=workload,seed=1,period_ns=0.833``.

Top
---

Placed with the release's settings, the top failed in its layout view on
two classes:

* the scan hops into the tiles, by up to 117 ps. They carry data only in
  shift mode, which sign-off times at 10 ns, and func and mbist drop them,
  so the grade top's layout view gives them ten core periods, as it gives
  ``scan_en``;
* the shared settings rank and ``spine_reset_n`` into the far tile
  column's settings rank, by 103 ps, a 400 um hop from the head.

Fences that put the shared spine ranks in the middle of the spine fixed the
second class but drew engine 0's collect buffer and table-step registers
along the spine after them (table step -124 ps). Fencing the engines as
well made it worse (-169 to -749 ps), because their cells then crowded the
head. The fences were dropped. The release's routed top, timed at 0.833 ns
on its own sign-off parasitics, showed that the placement estimate of the
long spine wires is the cause: routed on the upper layers those paths keep
more than 30 ps, and only the packet ports fail (``pkt_in_tvalid`` to
``u_rx.count[1]`` at -78.1 ps, ``pkt_out_tready`` to ``u_tx.read_place`` at
-75.7 ps, ``pkt_in_tdata`` into ``u_rx.entry_data`` at -49.7 ps).

The packet inputs have an early budget of 0 ps and a late one of 520 ps,
both counted from the reference register's clock arrival, which sign-off
takes late at the slow corner and early at the fast one with no credit for
the shared trunk. On about 530 ps of latency at SS that is 53 ps, and
26 ps at FF. On top of it the packet registers are clocked 27 to 30 ps ahead of the
reference register at SS and 17 ps behind it at FF before the derates, so
that the capture edge sits 80 to 84 ps ahead of the reference at SS and
47 ps behind it at FF (the release's layout and attempt 1 below alike).
Sign-off's clocks check, which compares the port registers with their own
mean arrival, reads at most 11 ps between them and passes. Setup at SS then
leaves about 173 ps for the path, and hold at FF wants about 73 ps of it,
which RVT hold buffers, at 2.1 times their FF delay at SS, cannot give
inside that window.

Three closure attempts were made on the packet inputs:

.. list-table:: Grade top, packet inputs
   :header-rows: 1

   * - Attempt
     - Change
     - Setup, SS
     - Hold, FF
     - Hold, TT
   * - 1
     - release's settings, hold margin 15 ps
     - -11.0 ps (``pkt_in_tvalid`` to ``u_rx.in_ready``)
     - -6.4 ps (``pkt_out_tready`` to ``u_tx.reply_sent``)
     - -4.9 ps
   * - 2
     - SLVT cells allowed in repair, whose delay grows 1.7 times from FF to
       SS against 1.9 times for RVT
     - 6.6 ps (*layout*)
     - -17.1 ps (*layout*), 124 endpoints left by hold repair rather than
       take setup slack
     - not run
   * - 3
     - as 2, and hold repair at global route allowed to take setup slack,
       with setup repaired again after it
     - -34.9 ps (``pkt_in_tdata[28]`` to ``u_rx.entry_data[28]``)
     - 6.6 ps (``pkt_in_tdata[15]`` to ``u_rx.entry_data[79]``)
     - 12.9 ps

Attempt 1 also went through a whole sign-off run in the working checkout,
started by a dry run of ``make signoff-1200`` (``make -n`` still runs a
recipe line that holds ``$(MAKE)``, and the sign-off loop shares that line).
It failed only slack (2 setup endpoints at SS, 145 hold endpoints at FF),
the hold goals, levels (the tile's GDS was rewritten without time stamps
during the run) and record (no figures yet). Its clocks check passed. Its
power check found no run of the tile for the tiles' own power, which was
being rewritten, and counted 89.6 mW without them, so its drop (1.261% on
VSS) is not comparable with the grade's later runs.

Attempt 2's first route stopped in its fill step, which had no SLVT
fillers. It was not timed by sign-off.

Attempt 3 meets hold at every corner and mode (6.6 ps at FF, 12.9 ps at TT,
20.6 ps at SS) and is the grade's database from here on. The 10 ps hold
goal at FF is missed by 3.4 ps, and setup at SS by 34.9 ps, on
``pkt_in_tdata``. Attempt 1 is closer on setup, but misses hold at every
corner, which no clock period would mend. SLVT cells make up 10.5% of the
top's logic cells (``make targets GRADE=1200``).

A fourth run went at the clock cause. It put a trunk repeater every 50 um
instead of every 100 um, to cut the wire part of the packet registers'
long branch. The trunk grew from 12 to 23 buffers and the head's mean
register arrival from 636 to 743 ps at SS (*layout*, at the tree stage),
so the derates had more latency to act on. At global route it read setup
-80.3 ps at SS and hold 0.3 ps at FF (*layout*), both worse than attempt
3, and it was stopped there and dropped.

Table step and SRAM address pins
--------------------------------

On attempt 3's layout, as the clean-clone run of record 017 rebuilt and
extracted it, the timer read these with sign-off's netlist, parasitics and
the grade's constraints in func mode (a one-off query, not a project
script):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - Table step, SRAM read to the other SRAM's address, SS
     - 108.2 ps (``g_engine[1]`` forward table, ``addr_in[4]``)
   * - Any path into an SRAM address pin, setup at SS
     - 103.1 ps (``g_engine[0]`` forward table, ``addr_in[1]``)
   * - Any path into an SRAM address pin, hold at FF
     - 32.5 ps (``g_engine[0]`` inverse table, ``addr_in[2]``)

The table step keeps over 100 ps at 0.833 ns, so the hold buffers on the
address pins fit the grade's budget, as the speed grade specification
asks.

What is left
------------

The remaining cause is the clock arrival at the packet registers: the
window needs them within about 20 ps of the reference at both corners,
where the head's tree puts them 84 ps ahead at SS and 47 ps behind at FF.
The next step would balance the head's tap on routed parasitics at both
corners and build the packet registers' leaves with less wire, or cut the
clock latency that the sign-off derates act on. Neither was run.
