Both releases laid out again from the mended RTL
================================================

Starting point
--------------

Two faults of the top's RTL were mended, in both releases at once, since
they share the RTL:

* A set write refused with ERR_SET_BUSY or BUSY whose ``pkt_in_tlast``
  came on the wrong beat got ERR_LENGTH but kept its set's written mark
  (commit ``3c99ce3``).
* An MBIST_STATUS capture soon after a core reset could read done with the
  fail bit and SRAM number already cleared (commit ``26343fb``).

Each mend has a directed test that failed on the RTL before it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - ``make test-busy-write``, ENGINES 2 and 4 at 0.943 and 0.833 ns
     - 6 of 368 checks failed in each of the four runs, first
       ``after the header-only write: written map 00000008, set 3 expected
       unwritten``
     - 368 passed in each
   * - ``make test-bist`` at 0.943 ns and at 0.833 ns
     - 12 failed in each (every reset point in the two ``tck`` cycles
       before the Capture-DR edge, such as ``MBIST_STATUS 01, expected 0b or
       00``)
     - 1,171 and 1,118 passed

Both layouts then had to be run again. The tile's RTL and constraints did
not change. The build folder started empty on this machine, so every
result below was rebuilt from the committed files. A top took about two
minutes from synthesis to GDS here, and a top's whole sign-off 35 minutes
on 8 threads.

The tiles
---------

Both tiles rebuilt from scratch. The release tile passed its whole
sign-off with ``--release`` (28 passed, 6 not applicable, in 6 minutes),
and its record check passed all 26 figures, so its figures lie within 2%
of those recorded by release 1.1.

Release 1.1's top
-----------------

The top laid out again from the mended RTL synthesized to 31,459 cells
(31,277 before) and met setup at SS with 44.2 ps, but missed hold at FF by
1.6 ps on 14 paths from ``pkt_in_tdata`` into ``u_rx.entry_data``
(sign-off's slack check alone). Hold was generally shorter at the ports
than on the layout of 1.0. Under the ECO's bound of 14 ps at FF there were
940 port endpoints, 791 of them the tiles' processor inputs, where the
layout of 1.0 had 126.

``make top-eco-list`` stopped on nine of them: seven ``u_tx.out_data``
registers fed from ``pkt_out_tready`` (8.7 to 10.4 ps of hold, 48 to 50 ps
of setup), ``u_rx.count[1]`` and ``u_rx.in_ready`` from ``pkt_in_tvalid``,
which lacked the 65 ps of setup that a delay cell at the register needs.
Their hold paths leave the setup paths a few gates before the register
(``pkt_out_tready`` reaches each ``u_tx.out_data`` gate through an
inverter on its hold path and through a chain of buffers on its setup
path, into different inputs of the gate). The
endpoint listing now writes the cell inputs of each hold path, the setup
listing times them, and the selection falls back to the input nearest the
register whose setup leaves room. The list holds 941 cells, 9 of them
before a gate input, and none under 66.3 ps of setup at SS.

The ECO placed all 941 cells on fill beside their loads and routed the
1,876 nets whose pins changed (sign-off's frozen check counts 1,881 nets
rerouted), and kept the rest of the layout frozen. Its whole sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  goals        13 of 13 items passed
   FAIL  record       28 of 29 items passed
           fail excepted_endpoints: 528, recorded as 520 (within 0.02)
   SIGNOFF FAIL trace_router_eco (not signed off): 30 passed; failed: record

The eight new excepted endpoints are the TAP's reset chain and done
synchronizer, which ``rst_n``'s bound now reaches. A run with ``--record``
renewed the record.

The grade's top
---------------

The grade's top laid out again met setup at SS with 2.5 ps after its
threshold-voltage ECO, but missed hold at FF by 1.0 ps on ``pkt_in_tlast``
into ``u_rx.in_ready``, and 12 more packet-input paths held under the 10 ps
goal. The last gates of the ``u_rx.in_ready`` path carry the setup path
from ``pkt_in_tvalid`` (8.7 ps at SS), so no swap could lift it, and the
swaps had not lifted the others to the goal. The plan
(``flow/top_port_eco.tcl``) gained a fourth step: each packet-input path
still short of 13 ps of hold at FF or TT gets an ``HB1xp67`` before one of
its cell inputs, in RVT, LVT or SLVT, at the input and flavor that leave
the most margin over 6 ps of setup at SS and 13 ps of hold. It takes
16 ps at FF and 33 ps at SS for the RVT cell, as measured on release 1.1,
and scales the faster flavors by their Liberty delays. The layout's final
step places the cells on the swapped database with the release's ECO
script.

.. list-table:: Attempts of the delay-cell step
   :header-rows: 1

   * - Attempt
     - Result
   * - RVT cells only, at the first gate input with room
     - stopped: ``u_rx.entry_data[11]`` (4.6 ps of hold, 39.1 ps of setup)
       had no room for 33 ps
   * - RVT, LVT and SLVT cells, best least margin
     - stopped: ``u_rx.entry_data[25]`` (10.2 ps, above the goal) had no
       room for any cell
   * - paths above the goal with no room kept as they are
     - 13 cells; sign-off's slack check failed hold at FF by 0.025 ps from
       ``pkt_in_tvalid`` into ``u_rx.in_ready``, a second path to that
       register that the plan had not listed
   * - every short path to an endpoint, not only the worst
     - 16 cells; sign-off's slack check passed with setup 2.4 ps at SS and
       hold 10.2 ps

The 16 cells are four for ``u_rx.in_ready``, before four different inputs
of its last two gates, one for ``u_rx.header_expected`` and eleven at
``u_rx.entry_data`` registers (six RVT, four LVT and one SLVT). Nine ``u_rx.entry_data`` paths keep 10.2 to
12.9 ps at FF, with no room for a cell.

Release runs
------------

Each top's record was renewed first by a whole run with ``--record`` (the
release's ECO top: SIGNOFF PASS, 30 passed; the grade's top, after the
grade tile's own run: SIGNOFF PASS, 29 passed). A first ``--record`` run of
the grade's top, made before any grade tile run existed, counted the tiles
with no power (90.4 mW in all) and failed ``levels``; its figures were not
kept.

Release 1.1: a clean clone of ``d5109ac`` placed beside the lock ran
``make signoff``, which found the layouts built and signed both levels off
with ``--release``, then ran every own check and the hand-off views:

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_eco: 31 passed; not applicable: antenna,
     rebuilt, faults
   PASS  goals        13 of 13 items passed
   PASS  record       29 of 29 items passed

The grade: the working checkout at ``786060a`` ran ``make signoff-1200``:

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen,
     antenna, rebuilt, faults
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed

The release's run took 84 minutes with the layouts built and ended with
status 0: every own check passed, each check with a planted fault saw it
fail, and all 35 hand-off views passed their read-backs. In the same clone,
``make handoff-test`` with the ECO's layout and database named
(``TOP_LAYOUT=build/trace_router_eco``) ended with ``every read-back
refused its fault`` (77 s). Run without them it stopped at its slow-model
fault, which reads release 1.0's top sign-off report, and no such run
exists on the new database. The grade's run
took 83 minutes and ended with ``signoff-1200: failed: own-checks``, on
the top's three timing models, whose read-back allows 3 ps:

.. code-block:: text

   handoff lib: trace_router SS: hold  18.070 ps at pkt_out_tready;
     sign-off 25.398 ps, pkt_out_tready to u_tx.read_place
   handoff lib: trace_router TT: hold  13.148 ps at pkt_out_tready;
     sign-off 18.378 ps
   handoff lib: trace_router TT: output_setup 142.342 ps at pkt_in_tready;
     sign-off 146.560 ps
   handoff lib: trace_router FF: output_setup 172.833 ps at pkt_in_tready;
     sign-off 176.410 ps

The models are pessimistic on those two ports. Record 019 had found the
TT model 2.3 ps pessimistic on hold. The cause was not found in this run,
and the item stands open. Every other own check of the grade passed,
among them flat timing (setup 2.4 ps at SS, hold 10.4 ps at FF),
``make test-engines`` (swaps of 17,168, 6,455 and 4,317 cycles at 1, 3
and 4 engines), the done-crossing resets in TCK cycles 1 to 3 and the
tile's feed patterns (at most 0.778%).

.. list-table:: Top figures, earlier layouts (records 015 and 019) and these
   :header-rows: 1

   * - Figure
     - Release 1.1 before
     - Release 1.1 now
     - Grade before
     - Grade now
   * - Setup at SS, func and mbist
     - 31.9 ps
     - 35.2 ps
     - 3.4 ps
     - 2.4 ps
   * - Hold at FF, every mode
     - 10.8 ps
     - 10.6 ps
     - 12.9 ps
     - 10.2 ps
   * - Hold at TT, every mode
     - 20.6 ps
     - 21.5 ps
     - 21.2 ps
     - 18.4 ps
   * - Delay cells of the ECO
     - 126
     - 941
     - 0
     - 16
   * - Power at the peak window
     - 123.9 mW
     - 123.5 mW
     - 140.7 mW
     - 140.3 mW
   * - Drop, VSS
     - 1.127%
     - 1.128%
     - 1.279%
     - 1.275%
   * - Synthesized cells, buffers and ties aside
     - 31,275
     - 31,457
     - 30,872
     - 30,954

Reproducibility
---------------

A clean clone of ``27e567d`` beside the lock ran ``make layouts``,
``make top-eco`` and ``make layouts-1200``. Its top DEF and netlists
(release, ECO and grade), its tiles' final DEF and netlists, the grade's
ECO lists and databases and both grade GDS files came out byte for byte as
in the working build, where the grade's release run took place. The
release's GDS files carry their write time. A CI run (``.ci/run`` with no
home folder) on a clean clone of ``786060a`` passed in 631 s, with the
grade top's early sign-off on its synthesized netlist in it. The locked
bench's ``traffic`` test at seed 1 and 0.833 ns, which failed on the
set-write mark before the mend, passed (140 replies and 27,552 cycles of
lanes checked).

Comparing the two final DEFs showed that the grade's top places 654 of its
2,737 pins elsewhere than release 1.1's, all on the west and east edges:
the flow places ``proc_data`` and ``clk_core`` itself, and the pin placer
places the rest from each level's own netlist. The speed grade specification keeps the pin positions, so this
stands open in signoff/pending. No earlier check compared the two
releases' pins, and the earlier databases are not at hand.

Left open
---------

* The grade's hold at FF is 10.2 ps, 0.2 ps over the goal, on
  ``u_rx.entry_data`` paths whose setup leaves no room for a delay cell.
* The grade's packet-input setup at SS is 2.4 ps, under the ECO's own
  6 ps target.
* Release 1.0's top as laid out from the mended RTL is not signed off: it
  misses hold at FF by 1.6 ps, which the ECO mends.
* The grade's pin positions (above).
* Release 1.1's west and east pins stand elsewhere than the integration
  notes gave for its earlier database, for the same reason. The notes'
  pin table now gives the new spans.
