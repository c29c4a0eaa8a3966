1.2 GHz grade, the top's threshold-voltage ECO
==============================================

Starting point
--------------

The grade's top as record 017 left it: the third closure attempt of record
016, routed, whose clean-clone sign-off read setup -34.9 ps at SS in func
and mbist on 208 packet-input endpoints, and hold 6.6 ps at FF and 12.9 ps
at TT against the grade's 10 ps goal, on the same inputs.

Where the window goes
---------------------

The worst setup path, ``pkt_in_tdata[28]`` to ``u_rx.entry_data[28]``,
read as follows in that sign-off at SS (func):

.. code-block:: text

   reference register u_reset.stage1, clock arrival (late)      581.5 ps
   input delay                                                  520.0 ps
   five RVT hold buffers, input buffer, AO32 (R)                224.9 ps
   capture register clock arrival (early), after 833 ps         503.1 ps
   uncertainty 30 ps, setup 14.6 ps                   slack     -34.9 ps

Both clock paths share the trunk and the head's tree, but a port's budget
counts from the reference register's arrival with no common-path credit.
The reference register's late arrival stood 78 ps after the capture
register's early one at SS, and at FF the capture register's late arrival
stood 54 ps after the reference's early one. Before derates the two were
within 10 to 15 ps of each other, so most of that is sign-off's 5% derates
on about 550 ps (SS) and 310 ps (FF) of latency, early on one side and late
on the other. The hold buffers that FF needs
cost 2.4 ps at SS for each picosecond at FF in RVT (falling edge, with the
slews of these paths). From the kit's tables, SLVT buffers cost about
2.0 and SLVT clock buffers drive the same tree in about two thirds of the
RVT delay.

What-if runs
------------

Each of these ran in OpenROAD on the sign-off run's own layout and
parasitics, one corner a session, with the edits made in the session after
the constraints were read, so the reference register was not picked
again on the changed tree as sign-off picks it. They steered the choice;
none of them is a sign-off figure, and trial A below shows how far they
could be off (1.8 ps of setup in the what-if, 13.3 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - Edit
     - Packet inputs, setup SS
     - Packet inputs, hold FF
     - Rest of the top, hold FF
   * - none
     - -34.9 ps
     - 6.6 ps
     -
   * - every cell on the packet paths to SLVT
     - -9.1 ps
     - -9.5 ps
     -
   * - all 334 clock buffers of the top to SLVT
     - -11.3 ps
     - 18.7 ps
     - 1.4 ps, processor inputs into the tiles
   * - the 12 trunk buffers to SLVT
     - -18.9 ps
     - 13.6 ps
     - 4.5 ps, processor inputs into the tiles
   * - the clock spine to SLVT: trunk, taps, tile taps, delay cells (37)
     - -17.7 ps
     - 14.1 ps
     - 12.9 ps

Taking the packet paths' hold buffers off and repairing hold again with
SLVT delay cells only, in a session that loaded SS, FF and TT, left setup
7.5 ps but hold -16.4 ps at FF: repair could not pad the paths whose short
and long branches share the logic. That was dropped.

Swapping the whole tree to SLVT moves the top's registers earlier than the
tiles' registers, whose own tree stays RVT, so the processor inputs into
the tiles lose their hold. The spine alone moves the taps and the tile pins
together, and the taps stay balanced.

Trial layouts
-------------

Each trial made its swaps on the routed database (``7_final.odb``) and was
timed by ``signoff run --only slack,electrical`` on its DEF:

.. list-table::
   :header-rows: 1

   * - Trial
     - Swaps
     - Setup SS
     - Hold FF
     - Hold TT
   * - A: spine, every RVT or LVT logic cell on the packet paths, fifteen
       hold buffers on the tightest paths (chosen from the what-if runs)
     - 200
     - 13.3 ps
     - 7.8 ps (``pkt_in_tlast`` into ``u_rx.in_ready``, and inputs whose
       logic gained setup they did not need)
     - 14.5 ps
   * - B: a first version of the flow's ECO plan, with the constraints read
       only once, before the spine swap, and no hold step
     - 48
     - -8.3 ps
     - 12.1 ps
     -
   * - C: the flow's ECO plan as committed (made with a version that read
       the constraints once more only after the spine swap; the committed
       plan, which also reads them after the first extraction, lists the
       same 112 swaps)
     - 112
     - 3.4 ps
     - 12.9 ps
     - 21.2 ps

Trial B showed why the plan must read the constraints again after the
spine swap: the port budgets count from the register nearest the mean
clock arrival, which the constraints pick when they are read, and the
faster spine moved it. With the register picked on the old spine, the plan
read 12 ps more setup at SS than sign-off did.

The ECO as committed
--------------------

``flow/top_port_eco.tcl`` plans and ``flow/top_port_eco_apply.tcl`` makes
the swaps, in the grade's recipe of the final DEF, after fill:

1. the clock spine (37 cells) to SLVT;
2. the constraints read again on the new spine;
3. on each packet-input path still under 6 ps of setup at SS, one cell a
   round goes to SLVT, from the register back towards the port, and is
   kept only while hold through it stays at 13 ps or more at FF and TT;
4. on each packet-input path under 13 ps of hold at FF or TT, one SLVT or
   LVT cell a round goes one flavor slower, kept only while setup through
   it stays at 6 ps or more.

No cell moves and no wire changes: the flavors share footprints and pin
shapes, and their LEFs differ only in the threshold-voltage layers. The
plan runs in OpenROAD, whose extraction is the one that sign-off runs. The
layout tool's extraction gave the routed top 9% more wire capacitance in
all (82.9 pF against 75.9 pF summed over the nets, 19% on
``pkt_in_tdata[28]``), and a first version of the plan that ran in the
layout tool, and read the constraints before it extracted, read setup
6.6 ps lower and hold 2.9 ps higher than sign-off.

The plan on the routed top of record 017 (its own figures, all three
corners loaded in one session):

.. code-block:: text

   slack: eco_before SS setup -34.8 tns -3748.4 hold 20.1 tns 0.0 ps
   slack: eco_before FF setup 110.4 tns 0.0 hold 6.9 tns 0.0 ps
   slack: eco_before TT setup 60.4 tns 0.0 hold 12.9 tns 0.0 ps
   eco: before packet inputs SS setup -34.8 ps
   eco: before packet inputs FF hold 6.9 ps
   eco: before packet inputs TT hold 12.9 ps
   eco: 37 clock spine cells swapped to the SL flavor
   eco: spine packet inputs SS setup -10.6 ps
   eco: spine packet inputs FF hold 12.2 ps
   eco: spine packet inputs TT hold 20.9 ps
   eco: 74 cells on the packet-input paths swapped to the SL flavor, 73 kept for hold
   eco: 1 cells on the packet-input hold paths swapped one flavor slower, 1 kept for setup
   eco: after packet inputs SS setup 3.6 ps
   eco: after packet inputs FF hold 13.0 ps
   eco: after packet inputs TT hold 20.9 ps
   slack: eco_after SS setup 3.6 tns 0.0 hold 31.5 tns 0.0 ps
   slack: eco_after FF setup 123.5 tns 0.0 hold 12.9 tns 0.0 ps
   slack: eco_after TT setup 81.8 tns 0.0 hold 20.9 tns 0.0 ps
   eco: 112 swaps listed in build/trace_router_1200/eco_swaps.tsv

Release run
-----------

``make signoff-1200 SIGNOFF_RELEASE=--record`` ran on a clean clone of
``e04b198`` placed beside the lock, with an empty build folder, an empty
home folder and eight sign-off threads, in 149 minutes. Its
grade tile and its top before the ECO came out byte for byte as in the
clean clone of record 017 (the tile's GDS, and the top's final DEF as
``7_final.def``); the ECO plan listed the same 112 swaps as the plan of
trial C, and the final DEF is byte for byte trial C's. An earlier start of
this run, from ``2d39871``, was stopped during its tile sign-off and
started again after ``e04b198``, because the open list still held the two
rows of the top's setup and hold goal, and sign-off fails a pending row
that nothing fails under (trial C's slack check said so).

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  goals        10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS trace_router_1200: 29 passed; not applicable: frozen,
     antenna, rebuilt, faults, record

.. list-table:: Grade top, sign-off figures
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS, func and mbist
     - 3.4 ps, ``pkt_in_tvalid`` to ``u_rx.in_ready``
   * - setup, SS, shift
     - 327.3 ps
   * - hold, FF, every mode
     - 12.9 ps, a scan hop inside ``u_cfg`` (goal 10 ps)
   * - hold, TT, every mode
     - 21.2 ps, ``pkt_in_tvalid`` to ``u_rx.outstanding[1]`` (goal 10 ps)
   * - hold, SS
     - 31.4 ps
   * - power at the peak window
     - 140.7 mW, with each tile at 6.23 mW
   * - drop
     - 1.279% VSS, 1.221% VDD (limit 1.6%)

``--release`` was not given: a run with ``--record`` writes the figures
that the record check compares later, and the two can't be combined. The
grade's rows of ``runs/signoff.csv`` are this run's. Both grade levels were
then signed off with ``--release`` on the same clone's build, against the
figures that run had recorded (the rows committed after it). The tile
passed:

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults

The top's release run was stopped after 62 minutes, before its drc,
mutants, constraint audit, goals and record checks had reported, so that
the session could end with no run going. Every check that had reported
passed (lock, size, structure, design, equiv, crossings, rtl, bench,
placement, coverage, grid, lvs, parasitics, electrical, slack, corners,
power, gatesim, macros, ir, routing). The top's release run is still to be
made.

Own checks in the same run, at 0.833 ns where a bench fixes the period:

.. code-block:: text

   scan shift: every chain of the final tile and of the final top with the
     final tiles, 0 wrong bits
   bist gate: SRAMs 0 to 5, fail 0; a stuck bit in each SRAM fails its run
   reset x: no control output unknown after reset, RTL and final netlist
   check_targets: 0 failed; tile utilization 50.6%, tile SLVT 0 of 12355,
     top SLVT 5499 of 51176 cells (10.7%), channels 5.778 um, keep-outs clear
   flat timing: every mode and corner met; setup 3.3 ps at SS (func,
     mbist), hold 12.9 ps at FF, 21.8 ps at TT
   tile drop: every feed pattern passes, worst 0.778% (VSS, tiles 0 and 4)
   unit test mbist: 719 passed, 0 failed
   engines: swap cycles 17168, 6455, 4317 at 1, 3 and 4 engines
   crossing monitor: core and TAP resets in TCK cycles 1, 2 and 3
   handoff lib: FAIL trace_router SS: setup -52.542 ps at scan_in[5];
     sign-off 3.424 ps, pkt_in_tvalid to u_rx.in_ready
   handoff lib: pass trace_router TT, pass trace_router FF; every
     constraint read-back passes

The planted faults of the scan, BIST, reset, layout-target, flat-timing and
done-crossing checks were each found in the same run. The hand-off checks'
own fault tests (``make handoff-test``) are not part of
``make signoff-1200`` and were not run here.

The one failure is the top's SS timing model, for the reason that record
017 gave: the model leaves out the functional-mode false path through the
tiles' ``scan_in`` pins, so it reads the scan hop into ``u_tile_0`` as a
functional path. It stays in the open list with its new figure. Flat
timing, which record 017 listed as failing by 35.0 ps, now passes, and its
row is taken off the open list.

Release 1.1
-----------

A second clean clone, of ``2d39871``, ran ``make layouts`` and
``make top-eco``. The tile's, the 1.0 top's and the ECO top's final DEF
and netlists, and both synthesized netlists, are byte for byte those of
the release 1.1 run of record 015, and the pictures and bump file that
those stages write matched the committed ones. The open list and the
recorded figures, which release 1.1's sign-off reads, had changed since
record 017 (in the grade's rows only), so the release's tile and ECO top
were signed off again with ``--release`` in that clone:

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_eco: 31 passed; not applicable: antenna, rebuilt,
     faults

Commits after ``2d39871`` change the open list and the recorded figures
again, in the grade's rows only.

