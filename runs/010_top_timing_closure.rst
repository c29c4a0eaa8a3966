Top timing closure
==================

Record 009 left the routed top 114.3 ps short of setup at SS, with 366
failing endpoints, the drop at the head's SRAMs over the top's 1.8%, and
the input buffer of ``pkt_out_tready`` removed by repair. This record
covers the passes that closed setup and the drop, each taken to GDS with
``make top-layout`` and judged by sign-off (``--only`` with the timing,
electrical, power and drop checks) or, where it says so, by the layout
tool's own timing at global route.

Causes
------

Of the 366 endpoints, 325 were ``pkt_out_tready`` into ``u_tx``. The port
reached the enables of the reply queue's six 64-bit beat registers through
about 300 ps of logic. Another 44 were the scan hops between tiles, which
leave each tile's lockup latch on the falling edge and are timed at the core
period in func and mbist. The rest were packet inputs into ``u_rx``.

Every packet port path lost about 10% of the clock latency to derates (5%
late on the reference register of the port budget, 5% early on the
capturing register), and at 850 ps of latency that was about 85 ps. The
serial trunk of record 009 reached the head first, and up to 28 delay
buffers held the head's tap back to the latency of the far column.

Fixes
-----

* ``pkt_tx`` drives the port from one output register, loaded from two
  reply places by registered pointers, so that ``pkt_out_tready`` reaches
  only the load enable and the pointers (RTL change; the sign-off bench and
  coverage pass).
* The scan hops into the tiles are false paths in func and mbist, where
  ``scan_en`` is held low and a tile's ``scan_in`` reaches nothing. The
  tile's equivalence proof, with ``scan_en`` held at 0 and ``scan_in`` free
  against an RTL that never reads it, is the proof. Shift mode times the
  hops.
* The trunk is a binary tree over the taps along the spine, each branch
  point midway across the taps it feeds, on double-width wires kept from
  repair. Each column's tile pins hang on the net ahead of the column tap's
  trunk buffer, a stage early, so that the spine registers need no deep
  tree to wait for the tiles' 179 ps of insertion delay (SS).
* The port buffers are kept through repair.
* After hold repair at global route, hold buffers on paths within 30 ps of
  failing setup are taken out one at a time while hold through their loads
  still meets the margin at both corners. Hold repair had padded
  ``pkt_in_tdata[29]`` with 73 ps where the fast corner was 31 ps short.
* The M8 and M9 strap pairs stand at an eighth of the bump pitch instead of
  a quarter, and each bump feeds every strap of its net under its pad.
* The tile's M6 pairs were centred in its core height (record 011 on the
  tile's own drop), and the top was rebuilt on that tile.

Results
-------

The mean register arrival is the clock-tree stage's target, the latest tap's
mean register arrival at SS after balancing.
Setup and hold at global route are the layout tool's, in func mode, where
record 009's third pass read -121.5 ps in the layout's own mode.

.. list-table::
   :header-rows: 1

   * - Pass
     - Mean register arrival
     - Setup at global route
     - Sign-off setup at SS
     - Sign-off hold
     - Drop, VSS / VDD
   * - record 009, third pass
     - 810 to 920 ps
     -
     - -114.3 ps, 366 endpoints
     - 1.6 ps
     - 1.889% / 1.821%
   * - 1: new ``pkt_tx``, false paths, binary trunk
     - 731 ps
     - 0.6 ps
     - -8.4 ps, 118 endpoints, all packet inputs
     - met
     - 1.953% / 1.852%
   * - 2: as 1, M8 and M9 pairs doubled
     - 734 ps
     - -1.4 ps
     -
     -
     -
   * - 3: as 2, tile pins fed a stage early
     - 640 ps
     - -0.5 ps
     -
     -
     - 1.125% / 0.981%
   * - 4: as 3, hold trimmed, on the new tile
     - 635 ps
     - 27.5 ps
     - 26.1 ps
     - 3.8 ps at FF
     - 1.115% / 0.971% (tile power left out)
   * - 5: as 4, SRAM clock buffers (final)
     - 635 ps
     -
     - 31.9 ps
     - 3.7 ps at FF
     - 1.13% / 0.98%

Pass 3's drop was read while the tile was being rebuilt, so it is an
estimate of the grid change alone. Pass 4's drop left the tiles' own power
out, because the tile's run was not yet in sign-off's default folder.
Sign-off of pass 4 read::

    PASS  power        4 of 4 items passed
    PASS  electrical   (19 of 20; the one failure was the stale pending row)
    PASS  slack        (63 of 64; the one failure was the stale pending row)

with setup at SS of 26.1 ps in func and mbist and 292.5 ps in shift, and
hold of 3.8 ps at FF, 4.8 ps at TT and 9.5 ps at SS. Flat timing
(``make flat-timing``, the eight tiles as routed netlists) read 25.1 ps of
setup at SS and 4.6 ps of hold at FF.

Whole sign-off
--------------

Two more findings of a first whole run on an earlier pass were fixed before
the final one: sign-off's clocks check read 78 ps of clock-pin slew at TT
(limit 60 ps) on the leaf nets that the SRAM clock pins hung on, so each
SRAM got a leaf buffer of its own, and the crossings check found the top's
crossings unlisted, so they were listed with their schemes and reasons. The
final whole run (``signoff run signoff/trace_router.toml --record`` at
commit ``435f523``, on the tile whose own whole run passed) read::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS trace_router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup 31.9 ps at SS, hold 3.7 ps at FF, a clock latency of 531 ps at
SS and 31 ps of skew, 36.1 ps of clock-pin slew at TT, port-register skew
of 18.8 ps against 47.2 ps, and a drop of 1.13% on VSS and 0.98% on VDD at
122.8 mW. The run took 70 minutes on 8 threads. The deck (164 windows)
ended 55 minutes in, and the timing audits, one for each mode at SS, 64
minutes in.

What was tried and dropped
--------------------------

Reading the constraints again after the global routes were estimated, so
that the port budgets' reference register is picked on those wires,
changed nothing: the same hold buffers went in. The padding comes from
hold repair itself, which is why the trim was written.
