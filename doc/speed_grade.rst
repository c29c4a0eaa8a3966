Clingfish-VR 1.2 GHz speed grade
================================

The 1.2 GHz speed grade is release 1.1 of the router built again for a
``clk_core`` period of 0.833 ns.
It is a drop-in part for the same chip.
It has the same RTL, the same ports at the same pin positions, the same
outlines, bump grid and SRAM sites, and it behaves the same cycle for cycle.
Only the implementation changes, so you integrate the grade as the
integration notes describe release 1.1, with the core clock at 1.2 GHz.

The grade is a new layout and not an ECO.
It has two sign-off levels, the tile ``trace_tile_1200`` and the top
``trace_router_1200``, both built from the unchanged modules ``trace_tile``
and ``trace_router``.

What stays
----------

* The RTL of release 1.1 (the plan's RTL freeze), and the locked testbench. The bench fixes
  the trace latency at six cycles on every lane, the swap on one cycle in all
  eight tiles, one table step a cycle and the packet protocol.
* The die of 628.992 x 120.96 um, the tile of 112.59 x 37.53 um, the tile
  columns, the channels, the spine and the head, and the macro sites and
  orientations.
* The pin sides and positions, the bump grid and the grid's straps above M6.
* The port budgets of the specification in picoseconds. They are set by the
  neighbours' paths and by wire across the die, which do not shrink with the
  core clock.
* Clock uncertainty of 30 ps for setup and 8 ps for hold, 5% on-chip
  variation, setup at SS and hold at FF and TT, in the modes func, shift and
  mbist. ``tck`` stays at 40 ns and the shift clock at 10 ns.
* Release 1.1 itself. ``make signoff`` still rebuilds its databases byte for
  byte and signs it off.

If a path can't be closed by implementation, an RTL change needs that path's
report as its reason and must keep every behaviour that the interface
specification and the bench check.
It is applied for the grade only, as a patch that make applies to a copy of
the RTL, so that release 1.1 still rebuilds byte for byte.

What changes
------------

* The constraints, at 0.833 ns, with the tile's port budgets derived again
  from the top's.
* The threshold-voltage mix. LVT and SLVT cells can be used where the timing
  reports need them, with SLVT at most 35% of the cells at each level.
* Sizing, buffering, repair margins, placement density and clock-tree
  targets, each set from the grade's own paths.

The top's tree must still bring the tile's reference point within 15 ps of
the top's mean register arrival, because the tile budgets below count on it.

The grade's own settings stand in ``flow/trace_tile_1200.cfg`` and
``flow/trace_router_1200.cfg``, which the release's settings files read
last, so that every other setting is the release's:

=====  ========================================================================
Level  Setting
=====  ========================================================================
tile   the grade's constraints
tile   hold buffers trimmed at global route on paths within 30 ps of failing
       setup, down to 12 ps of hold (the scan inputs)
top    the grade's constraints
top    every signal pin where release 1.1's floorplan put it, from the table
       ``flow/top_pins.tsv`` (record 022)
top    hold repair margin 15 ps, against the release's 5 ps
top    RVT, LVT and SLVT cells for repair, with SLVT fillers
top    hold repair at global route does not take setup slack; a hold buffer
       that the trim can't take off a path near failing setup goes past its
       fanout, onto the loads that need it (record 022)
top    after fill, a threshold-voltage ECO: the clock spine (trunk, taps, tile
       taps and balancing delay cells) in SLVT, and cells on the
       packet-input paths swapped to SLVT for setup or one flavor slower for
       hold, each within 6 ps of setup at SS and 13 ps of hold at FF and TT
       (``flow/top_port_eco.tcl``, record 018), then on paths still short
       within 1 ps of setup and 11 ps of hold; then an ``HB1xp67`` delay
       cell before a cell input of each packet-input path still short of
       hold, where setup leaves room for it (record 021), with a hold
       buffer on the path swapped to SLVT first where only that makes room
       (record 022)
top    after the delay cells, a hold re-master timed one corner a session as
       sign-off times it: on each packet-input path under 11 ps of hold at
       FF or TT, a gate in another flavor or a hold buffer as another buffer
       or delay cell no wider than itself, one or two cells a register,
       within 1 ps of setup at SS (``flow/top_remaster.tcl``, record 023)
=====  ========================================================================

In the layout's own view of the constraints (no sign-off mode), the tile
gives ``scan_en`` ten core periods and the top gives the scan hops into the
tiles ten core periods, as the top already gives ``scan_en``. Sign-off's
shift mode times both at 10 ns, and func and mbist drop the hops.

Names
-----

=====================  ==========================================  ============================================
Item                   Tile                                        Top
=====================  ==========================================  ============================================
Sign-off level         ``trace_tile_1200``                         ``trace_router_1200``
Configuration          ``signoff/trace_tile_1200.toml``            ``signoff/trace_router_1200.toml``
Locked limits          ``signoff/trace_tile_1200.limits.toml``     ``signoff/trace_router_1200.limits.toml``
Design file            ``designs/trace_tile_1200.json``            ``designs/trace_router_1200.json``
Constraints            ``constraints/trace_tile_1200.sdc``         ``constraints/trace_router_1200.sdc``
Build folder           ``build/trace_tile_1200``                   ``build/trace_router_1200``
Feed-pattern variants  ``trace_tile_1200$variant``
=====================  ==========================================  ============================================

The release's names are the same without the suffix, and release 1.1 adds
the ECO top ``trace_router_eco``.

Each grade configuration includes the grade's locked limits and not the
release's.
Each grade design file lists the same RTL as the release's, with the clock at
0.833 ns and ``+period_ns=0.833`` in every bench run.

Add ``GRADE=1200`` to any layout target to build the grade (for example
``make tile-layout GRADE=1200``).
From a clean checkout, ``make signoff-1200`` builds the grade to GDS, runs
the whole sign-off of both grade levels with ``--release``, and then every
own check and the hand-off views.
``make signoff`` stays release 1.1's.

Cycle budget
------------

A register-to-register cycle leaves 833 - 30 = 803 ps after the setup
uncertainty, against 913 ps in the release.
The grade is signed off at sign-off's own margins, 30 ps of uncertainty and
5% OCV, with no setup goal above them.
A further 30 ps goal would leave 773 ps, and the paths as built in the
release would then miss by far more (the packet inputs by 108 ps, the tile's
reset path by 82 ps).
Every budget below therefore counts against 803 ps.

Each grade configuration sets goals of at least 10 ps of hold at FF and at
TT in every mode.
LVT and SLVT cells are faster at FF, so hold shrinks where they are used,
and the goals keep the release's hold margin (10.8 ps at FF at the top,
12.6 ps in the tile).
The flow's own hold repair meets them, because the release's ECO cells are
not carried into a new layout.

Top port budgets
----------------

The table gives what each budget of the specification leaves of the 913 ps
cycle of the release and of the grade's 803 ps.

=====================================  ======  =======  =======  ======================================
Ports                                  Budget  Release  Grade    Release as built, setup at SS
=====================================  ======  =======  =======  ======================================
``proc_data``, in                      380 ps  533 ps   423 ps   not among the ten worst (above 41.2 ps)
``trace_lane``, ``trace_step``, out    470 ps  443 ps   333 ps   every output port at least 155.9 ps
packet inputs                          520 ps  393 ps   283 ps   31.8 ps at worst, see below
packet outputs                         520 ps  393 ps   283 ps   every output port at least 155.9 ps
=====================================  ======  =======  =======  ======================================

Of the 423 ps after ``proc_data``, 383 ps lie inside the tile.
The JTAG ports keep 10 ns against ``tck``, and in shift mode the scan ports
keep 2 ns and ``scan_en`` 4 ns at 10 ns.
Ports that the specification gives no figure keep 40% of the period, which
falls from 377 ps to 333 ps (the scan ports, ``scan_en`` and ``test_mode``
outside shift).
``rst_n`` and ``trst_n`` stay bounded to one core period, now 833 ps.

Packet inputs
^^^^^^^^^^^^^

The packet inputs (``pkt_in_tdata``, ``pkt_in_tvalid``, ``pkt_in_tlast`` and
``pkt_out_tready``) are the grade's hardest paths.
The setup figures below are release 1.0's, before the ECO.

==============================================================  =======  =======  ========  ====================
Path                                                            Setup    Uses of  Short at  Hold at FF,
                                                                at SS    393 ps   283 ps    1.0 and 1.1
==============================================================  =======  =======  ========  ====================
``pkt_in_tvalid`` to ``u_rx.count[1]``                          31.8 ps  361 ps   78 ps     1.1 at least 14.4 ps
``pkt_out_tready`` to ``u_tx.read_place``                       34.3 ps  359 ps   76 ps     1.1 at least 14.4 ps
``pkt_in_tlast`` to ``u_rx.entry_last``, ``header_expected``    70.7 ps  322 ps   39 ps     7.7 ps, 19.4 ps
``pkt_in_tdata`` to ``u_rx.entry_data``                         93.8 ps  299 ps   16 ps     3.9 ps, 15.6 ps
==============================================================  =======  =======  ========  ====================

Release 1.1's delay cells (16 ps at FF, 33 ps at SS) on the ``pkt_in_tdata``
and ``pkt_in_tlast`` loads would make those paths about 49 and 72 ps short,
so the grade can't reuse that fix on every path.
It adds such a cell, in the flavor that fits, only where a path stays short
of hold after the swaps and its setup leaves room, and where a path from one
port shares its last gates with another port's setup path, the cell goes
before a gate of its own branch.
Every packet input instead needs a window at its first register.
At SS the path and the register's setup must fit within 283 ps.
At FF the path must be at least the register's hold time plus the 8 ps
uncertainty and the 10 ps goal, because the early budget is 0 ps.
The window is wide enough only under these conditions:

* The port registers are placed at the west pins, with the least logic
  before them.
* Their clock arrives within 41.7 ps of the reference point, the 5% of the
  period that sign-off allows at port registers. Note that a later capture
  clock gains setup and loses hold by the same amount.
* Hold delay comes from the flow's own repair and stays inside the setup
  window.

The run record on closure with margin (record 013) found the release's
stream registers clocked about 84 ps ahead of the reference register, with
two hold buffers (77 ps) on each path, so that is where the grade must find
the time.

As built, that gap came from the derates more than from the tree. A port's
budget counts from the reference register's clock arrival with no
common-path credit, so sign-off's 5% derates, late on the reference and
early on the capture register, act on the whole latency of both. On the
grade's routed top before its ECO that took 78 ps at SS and 54 ps at FF out
of the window, with the packet registers within 10 to 15 ps of the
reference before derates. RVT hold buffers cost about 2.4 ps at SS for each
picosecond at FF on these paths, and SLVT ones about 2.0.
The grade therefore shortens the latency: the ECO puts the clock spine,
which every register and tile pin shares, in SLVT, which took the
reference register's late arrival at SS from 581.5 ps to 446.4 ps while
the taps stay balanced. Swapping the whole tree would have moved the top's
registers ahead of the tiles' RVT trees and cost the processor inputs into
the tiles their hold (record 018). The ECO then swaps single cells on the
packet-input paths, which share footprints and pins across the flavors, so
no wire changes.

Tile port budgets
-----------------

Every tile budget counts from the tile's reference point, the mean
``clk_core`` arrival at the tile's registers, as in the implementation plan's
section on tile port budgets.
The top's side of each port is set by wire, buffers and clock to output, so
the tile's own side loses the whole 110 ps.

==================================  =====  =====================  ======  ==========  =============================================
Ports                               Edge   Max                    Min     Tile keeps  Derivation of the maximum
==================================  =====  =====================  ======  ==========  =============================================
``proc_data``                       outer  420 ps                 -10 ps  383 ps      380 + 25 (port buffer and wire) + 15 (skew)
``cfg_*``, ``cfg_swap``, ``rst_n``  inner  450 ps                 0       353 ps      spine register, spine wire and skew
``trace_lane``                      inner  450 ps                 0       353 ps      spine wire, buffer, rank setup and skew
``scan_en``, ``test_mode``          inner  450 ps, 5 ns in shift  0       353 ps      as the settings, half the shift period
``scan_in``                         inner  567 ps, 2 ns in shift  0       236 ps      416.5 + 50 (latch) + 40 (tile) + 60 (hop)
``scan_out``                        inner  250 ps, 2 ns in shift  0       553 ps      hop and next tile's first flop, about 120
==================================  =====  =====================  ======  ==========  =============================================

The derivations are in picoseconds.
The top's spine register, wire and skew take the same 450 ps as in the
release, so the tile keeps 353 ps for its input buffers, its reset and
enable trees and setup.
Its reset path used 405 ps in the release, so it was 52 ps short as built.
The grade's own synthesis and repair at 0.833 ns met it without SLVT cells.
In func mode the previous chain's lockup latch launches ``scan_in`` on the
falling edge, now at 416.5 ps, so it arrives at about 567 ps.
The release's path from ``scan_in`` took 216 ps, which leaves about 20 ps.
In the grade's first route the input buffer and four hold buffers on that
path missed by 10 ps, so the tile's global route trims hold buffers on
paths within 30 ps of failing setup while their hold keeps 12 ps, above
the 10 ps goal.
The minimum delays are those of the release.

The tile's layout view gives ``scan_en`` ten core periods, as the top's
does, because at 353 ps its fanout to every scan flop missed by 30 ps at
placement and would have been repaired into a tree far faster than shift
needs. Sign-off's shift mode times it at 10 ns.

Table-step loop
---------------

The table step keeps the chain of the implementation plan's section on the
table-step loop, 645 ps at SS with the 30 ps uncertainty included.
Its SRAM part does not scale with the clock.
The SRAM's typical-only view gives 218 ps of clock to output and 50 ps of
setup and hold on the address pins, and sign-off's 10% derate of that view
makes them 240 ps and 55 ps in the chain.

In the release the chain left 300 ps for hold buffers on the SRAM address
pins.
In the grade it leaves 158 to 188 ps.
The upper figure is 833 - 645 ps, and the lower one also takes the setup
uncertainty off the period, as the other budgets of this document do.
Hold buffers on the address pins are designed to the lower figure at SS,
since every SRAM figure rests on a typical-only view.

The SRAM's 50 ps hold applies at FF as well.
LVT and SLVT launch flops shorten the clock to output at FF, so the address
pins need more hold delay than in the release, and a hold buffer costs about
twice its FF delay at SS (an ``HB1xp67`` gives 16 ps at FF and 33 ps at SS).
158 ps at SS therefore buys only about 77 ps of hold delay at FF, an
estimate.
Keep the flops that launch the SRAM addresses on RVT where setup allows.

Threshold voltages and hold
---------------------------

ASAP7's RVT, LVT and SLVT cells share footprints, so a swap costs no area.
Swaps come first, then upsizing and buffering.
SLVT is limited to 35% of the cells at each level, and ``make targets
GRADE=1200`` measures the share on both grade levels.
Release 1.1 uses no SLVT cell.
SLVT cells leak far more than RVT cells, and the drop estimate below counts
only the rise in dynamic power, so check the leakage in each grade run's
power report.

Tile area
---------

The tile keeps its outline and the routed band of 49% to 51% (cells and taps
over the core).
The release's tile stands at 50.6% (1,962 um\ :sup:`2`), which leaves about
15.5 um\ :sup:`2`, some 200 small buffers, for cells that the grade adds.
Threshold-voltage swaps cost no area.
The 10 ps hold goal needs less hold delay than the release's 12.6 ps at FF,
which frees some area.
Track the added area at every placement.
Unlike the release, a routed grade tile outside the band does not change the
outline, because the grade must drop into the same top.
It is listed as a miss and the outline stays.

Power and drop
--------------

Dynamic power scales with the clock, so the peak-window power rises by about
1.2/1.06 = 1.13.
The bench runs at the grade's period, so the workload's activity and power
are those of 1.2 GHz.
From release 1.0's measured drops (0.581% in the tile at its worst feed
pattern, 1.127% at the top) the grade is estimated at about 0.66% in the
tile and 1.28% at the top.
The tile's share of 0.6% would not hold, while the sum stays well inside the
2.4% that the 3% limit at 1.25 times the power gives at 1.0 times.
The grade therefore shares the drop as 0.8% in the tile and 1.6% at the top.
The SRAM figures of the specification, 8 mW per 256x256 and 2 mW per 256x32,
are scaled by the same ratio to 9.1 mW and 2.3 mW.

==============================  =======  =====  ========================
Drop                            Release  Grade  Grade, estimate
                                limit    limit
==============================  =======  =====  ========================
Tile, worst feed pattern        0.6%     0.8%   about 0.66%
Top                             1.8%     1.6%   about 1.28%
==============================  =======  =====  ========================

The measured figures are in the README's table of the grade's targets.

The grade keeps the release's grid unless a run shows it short.
The straps above M6 are fixed, and the run record on closure with margin
(record 013) names the tile's next step, wider M5 straps between the M6
pairs at the north rows, where its worst node lies.

Verification
------------

The grade is verified as the release is, at the grade's period, and
``make signoff-1200`` runs every check below.

=========================  ==================================================================
Check                      Scope
=========================  ==================================================================
locked bench               RTL and netlists of both grade levels, ``+period_ns=0.833`` in
                           every run
scan shift                 every chain of both final netlists
gate-level BIST            all six SRAMs through the TAP on the final top netlist
four-state reset check     RTL and final netlists
flat timing                SS, TT and FF in every mode
layout targets             ``make targets GRADE=1200``, tile utilization and SLVT share
                           included
tile feed patterns         the tile's drop at each feed pattern of the top
drop maps                  both grade levels
ten worst endpoints        each group at SS, TT and FF, ``make worst-endpoints GRADE=1200``
hand-off views             both grade levels, each view read back
=========================  ==================================================================

The project's own benches that fix the release's period (the gate-level
BIST, the reset check, the BIST unit test and the engine-count runs) take the
grade's period when they run for the grade.

Done-crossing resets
^^^^^^^^^^^^^^^^^^^^

The bench's ``crossings`` run asserts each reset 0, 42 and 85 core cycles
after the BIST done edge, within two cycles either way.
At 0.943 ns those are 0, 39.6 and 80.2 ns, and at 0.833 ns 0, 35.0 and
70.8 ns.
Cycle 1 of the done transfer runs from the done edge to the first rising
``tck`` edge, where the TAP's synchronizer first samples done, and cycles 2
and 3 to the next two edges.
The done edge comes a fixed number of core cycles after the ``tck`` edge of
Update-DR that starts the run, so the TCK phase moves the first sampling
edge by at most one core period, and the grade's crossing runs keep the
release's phase (``+tck_phase_ps=13700``).
``make crossing-cycles GRADE=1200 CHECK_PERIOD_NS=0.833`` runs that bench
run with a monitor beside it and fails unless both kinds of reset land in
each of the three cycles. ``make crossing-cycles-test`` shows it failing at
0.6 ns, where the resets at 42 and 85 cycles share the second cycle.

=================  ===================  ===================
Reset              Core (``rst_n``)     TAP (``trst_n``)
=================  ===================  ===================
0 cycles           2.4 ns, cycle 1      2.2 ns, cycle 1
42 cycles          38.1 ns, cycle 2     40.5 ns, cycle 2
85 cycles          73.1 ns, cycle 3     76.3 ns, cycle 3
=================  ===================  ===================

The times are after the done edge, at 0.833 ns. The first sampling edge
came 20.9 to 21.7 ns after the done edge in every run.
Both grade levels run the same bench runs, so the table holds for both.
