The grade's top closes its hold goal by a hold re-master
========================================================

Starting point
--------------

Record 022 left the grade's top, laid out on release 1.1's pin positions,
with 7.0 ps of hold at FF against the grade's 10 ps goal, on
``pkt_in_tvalid`` into ``u_rx.outstanding[0]``, and four more packet-input
paths at 7.5 to 8.8 ps. The ECO plan had read these paths about 2.5 ps
higher and found no room on them for a delay cell or a slower flavor.

What the paths showed
---------------------

A probe timed the routed top one corner a session on sign-off's own
database and parasitics, with the constraints read as sign-off reads
them; it read ``u_rx.outstanding[0]`` at 6.97 ps of hold at FF and
4.53 ps of setup at SS, as sign-off does. Its path runs through a full
adder's sum output, an RVT ``AND2x2`` and an RVT ``BUFx4`` hold buffer
into the register. Hold at FF is timed on the falling edge there and
setup at SS on the rising one, and the kit's delay cells and buffers slow
down differently from FF to SS and between their edges. Changes on the
path, timed in the probe, gave:

.. list-table::
   :header-rows: 1

   * - Change on the path into ``u_rx.outstanding[0]``
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - none
     - 4.53
     - 6.97
   * - the ``BUFx4`` hold buffer as an SLVT ``HB2xp67``
     - 9.77
     - 6.11
   * - the ``BUFx4`` as an SLVT ``HB3xp67``
     - -1.40
     - 13.59
   * - the ``AND2x2`` in SLVT, and the ``BUFx4`` as an LVT ``HB3xp67``
     - 3.30
     - 13.04

An added delay cell costs about twice its hold at FF in setup at SS on
these paths (records 018 and 022); a hold buffer given another footprint
no wider than its own can trade nearly one for one, and pairs of changes
on two cells reach further.

The hold re-master
------------------

A new stage after the ECO's delay cells (commits ``e5ad5f9`` and
``25fdbb9``):

* ``flow/top_remaster.tcl`` reads the ECO's final DEF in OpenROAD with
  one corner loaded, extracts it as sign-off does and reads the
  constraints after the parasitics, so that the port budgets count from
  that corner's own mean register. It reports the worst packet-input path
  to each register, and times each listed candidate alone: its slack at
  the register that it is for, and the worst slack through the cell to
  any other register.
* ``scripts/remaster_pick.py`` reads the three corners of a round. A
  register is short under 11 ps of hold at FF or TT or 1 ps of setup at
  SS. Its candidates are the cells on its worst paths in the other flavors
  of the same cell and, for a buffer, as another buffer or delay cell no
  wider than itself. For each short register, worst first, it takes the
  single change or pair that best lifts the least margin over those
  floors, estimated as the sum of the changes alone, with none of the
  three slacks taken below its floor and no register planned earlier in
  the round, nor any other register through the same cells, taken below
  its own. The next round times the changes together; the stage keeps
  the timed round that meets sign-off's bars and holds the most.
* ``flow/top_remaster_apply.tcl`` makes the changes on the routed
  database in the layout tool: a flavor change in place, and a new
  footprint at the cell's origin with the gap filled and its nets routed
  again.

In a trial on a copy of record 022's layout, a first version of the pick
checked a change only against the floors of other registers through the
same cell, and two registers fed by one
``pkt_in_tdata`` bit chose changes on shared hold buffers that together
took ``u_rx.entry_data[21]`` to -2.8 ps of setup at SS when the next
round timed them; the pick failed there. Counting the changes already
chosen in the round, as above, mended it.

On the grade's top of record 022, laid out again from the committed files
(the tile came out byte for byte the same, and the ECO listed 117 swaps
and 10 delay cells and named ``u_rx.outstanding[0]`` at 9.5 ps, as in
record 022), the stage ran in four
rounds, in about 14 minutes with the changes made and routed:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes made
     - Setup at SS, packet inputs
     - Hold at FF
     - Hold at TT
     - Pick
   * - 0
     - 0
     - 1.1 ps
     - 7.0 ps
     - 20.2 ps
     - 59 registers under 11 ps of hold; 2,414 candidates listed
   * - 1
     - 0
     - 1.1 ps
     - 7.0 ps
     - 20.2 ps
     - the candidates timed; 85 changes chosen
   * - 2
     - 85
     - 1.0 ps
     - 10.6 ps
     - 20.7 ps
     - 56 candidates of 2 registers timed; one more change chosen
   * - 3
     - 86
     - 1.0 ps
     - 11.1 ps
     - 20.7 ps
     - no register short; this round's changes kept

The 86 changes are 68 hold buffers in another footprint (32 RVT
``BUFx2`` and 10 RVT ``BUFx4`` as SLVT ``HB2xp67``, 13 ``BUFx2`` as LVT
``HB1xp67``, 9 ``BUFx4`` as LVT ``HB2xp67``, 2 and 1 ``BUFx4`` as SLVT and
LVT ``HB3xp67``, 1 ``BUFx2`` as RVT ``HB1xp67``) and 18 gates in another
flavor (16 ``AO32x1``, 13 of them RVT to LVT and 3 LVT to RVT, the
``AND2x2`` on the path into ``u_rx.outstanding[0]`` to SLVT and an
``OA211x2`` from SLVT to LVT). The apply step routed 115
nets again with no violation and no antenna fault.

Sign-off
--------

Two whole sign-offs of the grade's top ran on this layout, one after the
other, at 8 cores: ``signoff run signoff/trace_router_1200.toml --record
-j 8`` in the working checkout at ``5973a2b`` (29 minutes), which wrote
the grade top's row of runs/signoff.csv, and ``signoff run
signoff/trace_router_1200.toml --release -j 8`` at ``3791c8d``, whose only
change is that row (32 minutes), which compared the figures with it:

::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed
   figures: ... power_mw=141.79 period_ns=0.833 setup_slack_ns=0.000807 hold_slack_ns=0.011023 ...
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` run passed the same 29 checks with record not compared.
Setup at SS is 0.8 ps in func and mbist (``pkt_in_tdata[19]`` into
``u_rx.entry_data[19]``) and 200.4 ps in shift; hold is 11.0 ps at FF in
every mode (``pkt_in_tdata[63]`` into ``u_rx.entry_data[63]``), 20.7 ps at
TT and 35.0 ps at SS. The drop is 1.285% (VDD) and 1.271% (VSS) at
141.8 mW, port skew at SS 19.3 ps and clock slew at TT 39.5 ps, as in
record 022. The same three mutants survive as in records 021 and 022.

Hand-off timing models
----------------------

The own checks first ran with ``make signoff-1200``'s command line on
this layout (``make -k GRADE=1200 CHECK_PERIOD_NS=0.833 own-checks
test-bist test-engines crossing-cycles crossing-cycles-test ir-maps
worst-endpoints handoff FLAT_JOBS=2``, at ``3791c8d``). Every check passed
but the top's three model read-backs, which failed as in record 022:
output setup at ``pkt_in_tready`` 5.4, 3.8 and 3.1 ps under sign-off at
SS, TT and FF, and input hold 3.4 ps under at SS and TT and 3.0 ps under at
FF (7.98 ps on ``pkt_out_tready`` where sign-off's worst is 11.02 ps).

Two more ways of writing the models were tried on the views of record 022
beside the layout tool's default:

.. list-table::
   :header-rows: 1

   * - Model writer
     - Read-back at SS against sign-off
   * - the layout tool as the flow stood
     - output setup 69.45 against 74.83 ps, input hold 31.57 against at
       least 34.96 ps
   * - OpenROAD's ``write_timing_model``, the ports given the slews that
       the constraints' driving cells make (with on-chip-variation
       analysis set, too, which changed nothing)
     - output setup 74.90 against 74.83 ps, but input setup 33.68 against
       1.13 ps and output hold 107.56 against 80.63 ps
   * - the layout tool with each input of a gate timed alone, on this
       layout
     - every check within 0.3 ps at every corner

By default the layout tool times the inputs of a gate that one signal
drives as switching together, where sign-off's timer takes each input's
arc alone. The grade top's models now take that setting
(``tools/model_timing.tcl``, commits ``d9f48e5`` and ``17cade5``);
release 1.1's are written as they were signed off. The own checks ran
again with the same command line at ``17cade5``:

``make -k GRADE=1200 CHECK_PERIOD_NS=0.833 own-checks test-bist
test-engines crossing-cycles crossing-cycles-test ir-maps worst-endpoints
handoff FLAT_JOBS=2`` (38 minutes) ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tile and top final netlists
     - pass; the top's chains as in release 1.1
   * - BIST of the six SRAMs on the final top netlist
     - pass, each done within 3,122 core cycles after 5 polls
   * - four-state reset, RTL and final netlist
     - pass
   * - layout targets
     - all met; top SLVT 6,877 of 53,467 cells (12.9%), channels 5.778 um,
       keep-outs clear, tile utilization 50.6%
   * - ``make top-pins``
     - pass, all 2,735 signal pins as in the table
   * - every fault test
     - each fault failed its check
   * - flat timing, both netlists, every mode and corner
     - pass: setup 0.8 ps at SS (func, mbist), 200.4 ps (shift); hold
       11.0 ps (FF), 20.7 ps (TT), 35.0 ps (SS)
   * - tile feed patterns and the tile's drop at each
     - the patterns equal the release's; worst 0.778% (VSS) against 0.8%
   * - ``make test-busy-write``
     - 368 checks, 0 failed, at ENGINES 2 and 4 and at 0.943 and 0.833 ns
   * - ``make test-bist`` at 0.833 ns
     - 1,118 passed, 0 failed
   * - ``make test-engines`` at 0.833 ns
     - swap 17,168, 6,455 and 4,317 cycles at 1, 3 and 4 engines
   * - done-crossing resets by TCK cycle
     - core and TAP resets each in cycles 1, 2 and 3
   * - drop maps
     - top 1.285% (VDD), 1.271% (VSS); redrawn in doc/images
   * - worst endpoints (OpenSTA on sign-off's parasitics)
     - setup 0.81 ps at SS, hold 10.97 ps at FF
   * - hand-off views
     - 35 views, every read-back passed; the top's models:

.. list-table::
   :header-rows: 1

   * - Port path
     - SS model, sign-off (ps)
     - TT model, sign-off
     - FF model, sign-off
   * - Input setup
     - 0.62, 0.81
     - 80.98, 81.10
     - 121.38, 121.31
   * - Input hold
     - 36.61, 34.96 (a register path)
     - 20.75, 20.74
     - 10.98, 11.02
   * - Output setup
     - 74.33, 74.61
     - 133.82, 134.03
     - 166.40, 166.59
   * - Output hold
     - 80.36, 80.63
     - 54.78, 54.93
     - 40.07, 40.16

What stays
----------

The open list is empty: the hold goal's row and the models' row are gone.
The grade's tile was not signed off again, since its layout and views came
out byte for byte as in record 021, whose ``make signoff-1200`` signed it
off with ``--release``. ``make signoff-1200`` as one command was not run on
this layout; its two top sign-offs and its own checks were run as above.
The packet inputs keep 0.8 ps of setup at SS, under the ECO's own 6 ps
target, and the re-master works to 1 ps. The scripts of the ECO and of the
re-master stay in the flow, which runs them on every grade layout.
