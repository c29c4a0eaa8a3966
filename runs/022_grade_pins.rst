The grade's top with release 1.1's pin positions
================================================

Starting point
--------------

The speed grade specification keeps release 1.1's pin positions, but the
grade's top placed its west and east pins with the pin placer on its own
netlist: 654 of its 2,735 signal pins stood elsewhere than release 1.1's
(record 021).

The mend (commits ``9256ab9`` and ``3a6b737``):

* ``flow/top_pins.tsv`` lists every signal pin of release 1.1's floorplan
  with its layer, box and placement status. ``scripts/top_pins.py``
  generates it (``make top-pin-table``, from release 1.1's floorplan DEF).
* A floorplan given the table places every pin that it has not placed
  itself from it, box for box; the grade's settings give it the table.
* ``make top-pins`` compares a routed top's signal pins with the table,
  and ``make top-pins-test`` sees it fail on a copy of the table with
  ``pkt_in_tvalid`` moved by a micron and on one without ``tdo``. Both are
  own checks of both releases now.

On the grade's top as it stood, ``make top-pins`` failed with 654 of
2,735 pins moved. On release 1.1's ECO top it passed, and
``make top-pins-test`` found both planted faults. Release 1.1's floorplan,
laid out again with the changed script, came out byte for byte the same.

Closing the grade's top on the new pins
---------------------------------------

Each layout below ran from the floorplan to GDS, with the grade's ECO, in
about 7 to 12 minutes. Slack after the ECO is the ECO plan's own reading
(OpenROAD, all three corners loaded); where a sign-off run was made, its
figure is given too. Only the last layout was kept.

.. list-table::
   :header-rows: 1

   * - Layout
     - After the ECO, worst packet-input setup at SS and hold at FF
     - What limited it
   * - 1. Pins from the table, the flow as it stood
     - -31.2 ps and 12.9 ps; sign-off's slack check alone: setup -31.2 ps
       (``pkt_in_tlast`` into ``u_rx.in_ready``), -5.0 and -1.7 ps on two
       ``pkt_out_tready`` paths, hold 11.5 ps
     - two RVT hold buffers ahead of ``pkt_in_tlast``'s port buffer padded
       all four of its registers; ``u_rx.in_ready`` had 43 ps of hold at FF
   * - 2. The hold trim at global route sinks a buffer that it can't take
       off past the fanout, onto the loads that need it
     - -24.4 ps and 12.7 ps (``pkt_in_tlast`` into ``u_rx.in_ready`` now
       4.3 ps); a whole sign-off with ``--record``: FAIL on slack alone,
       setup -24.4 ps, hold 10.3 ps, 141.9 mW
     - a BUFx4 hold buffer at ``u_rx.in_ready``'s input, put there by hold
       repair taking setup slack; ``pkt_in_tvalid`` into ``u_rx.in_ready``
       had 21.9 ps of hold at FF
   * - (2 as first written padded loads that had never been behind the
       buffer)
     - -30.8 ps, total negative slack -660 ps
     - mended before layout 2
   * - 3. The trim also hoists a buffer at a gate's output onto the gate's
       inputs that need it, while setup through the gate improves
     - -26.9 ps and 12.7 ps; without the setup condition, -81 ps at global
       route, stopped there
     - the buffer at ``u_rx.in_ready`` stayed; so it did with the trim's
       margin at 12 ps (-25.4 ps) and at 10 ps (-24.8 ps), and with its
       candidates taken from the packet inputs' paths (-25.4 ps)
   * - 4. Hold repair at global route no longer takes setup slack; the
       ECO's swaps take a second pass at 1 ps over the bar and the hold
       goal; a path with no room for a delay cell gets a hold buffer on it
       swapped to SLVT, with the cell before that buffer; a path that
       keeps hold below the goal is named rather than stopping the plan
     - 1.1 ps and 9.5 ps; sign-off: setup 1.1 ps, hold 7.0 ps at FF
     - ``pkt_in_tvalid`` into ``u_rx.outstanding[0]`` keeps 4.5 ps of setup
       beside 9.5 ps of hold on the gates that it does not share with the
       setup path into ``u_rx.in_ready``
   * - (4 with the swap and delay cell also on paths between the goal and
       the 13 ps target)
     - 1.1 ps, 22 delay cells; ``u_rx.outstanding[0]`` still 9.5 ps
     - not carried, since its worst path stayed

Layouts 1 to 3 kept the grade's earlier setting that lets hold repair
take setup slack; layout 4 drops it. Before the ECO, layout 4 missed setup
at SS by 16.1 ps and hold at FF by 5.2 ps, and its hold misses were all on
packet inputs, which the ECO covers. The sinking trim stays in the flow;
on layout 4 it found nothing to take off.

The ECO plan on layout 4 swapped 52 clock spine cells, 15 cells for setup
and 47 for hold, put 3 hold buffers to SLVT and listed 10 delay cells, and
named ``u_rx.outstanding[0]`` at 9.5 ps. Sign-off reads the packet-input
hold paths that the ECO left between 10 and 11.3 ps about 2.5 ps lower at
FF: ``u_rx.outstanding[0]`` 7.0 ps, ``u_rx.entry_last[0]`` 7.5 ps and
three ``u_rx.entry_data`` registers 8.6 to 8.8 ps. The ECO's 13 ps target
allows for that, but these paths have no room to reach it.

The grade's top, layout 4
-------------------------

A whole sign-off with ``--record`` (``signoff run
signoff/trace_router_1200.toml --record -j 8``, 29 minutes) in the working
checkout at ``b98929b``, whose flow files made the layout:

::

   PASS  slack        72 of 72 items passed, 401 s
   PASS  ir           2 of 2 items passed, 728 s
   FAIL  goals        7 of 10 items passed, 0 s
   figures: ... power_mw=141.8 period_ns=0.833 setup_slack_ns=0.001134 hold_slack_ns=0.006966 ...
   SIGNOFF FAIL trace_router_1200 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The goals that failed are hold at FF in func, shift and mbist, each
0.006966 ns against 0.010 ns, on ``pkt_in_tvalid`` into
``u_rx.outstanding[0]``. Hold at TT is 20.2 ps, setup at SS 1.1 ps in func
and mbist (``pkt_in_tdata[45]`` into ``u_rx.entry_data[45]``) and 200.4 ps
in shift. The drop is 1.285% (VDD) and 1.271% (VSS) at 141.8 mW, port
skew at SS 19.3 ps, clock slew at TT 39.5 ps. The row of runs/signoff.csv
for the grade's top comes from this run.

The goal stays open in signoff/pending, so ``make signoff-1200``, which
signs off with ``--release``, fails on the top, and it was not run. Its
second half, the own checks, the benches that fix a period, the drop maps,
the worst endpoints and the hand-off views, ran on layout 4 with the same
make command line:

``make -k GRADE=1200 CHECK_PERIOD_NS=0.833 own-checks test-bist test-engines
crossing-cycles crossing-cycles-test ir-maps worst-endpoints handoff
FLAT_JOBS=2`` (37 minutes) ended with exit 2, failed only on the top's
three timing-model read-backs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tile and top final netlists
     - pass; the top's chains hold 4,180 flops (0, 1, 2, 4, 6), 4,181 (3,
       5) and 4,173 (7), inverting 3, 5 and 7, as in release 1.1
   * - BIST of the six SRAMs on the final top netlist
     - pass, each done within 3,122 core cycles after 5 polls
   * - four-state reset, RTL and final netlist
     - pass
   * - layout targets
     - all met; top SLVT 6,833 of 53,467 cells (12.8%), channels 5.778 um,
       keep-outs clear, tile utilization 50.6%
   * - ``make top-pins``
     - pass, all 2,735 signal pins as in the table
   * - every fault test (scan enable, stuck SRAM bits, unreset step tag,
       undriven output buffer, planted layout faults, moved and missing
       pin, four flat-timing faults, the missed third TCK cycle)
     - each fault failed its check
   * - flat timing, both netlists, every mode and corner
     - pass: setup 1.1 ps at SS (func, mbist), 200.4 ps (shift); hold
       7.0 ps (FF), 20.2 ps (TT), 35.0 ps (SS)
   * - tile feed patterns and the tile's drop at each
     - the patterns equal the release's; worst 0.778% (VSS), pattern
       ``tiles_0_4``, against 0.8%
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
     - setup 1.13 ps at SS, hold 6.92 ps at FF
   * - hand-off views, 31 read-backs
     - 28 passed; the top's models at SS, TT and FF failed (the table
       below)

.. list-table::
   :header-rows: 1

   * - Port path
     - SS model, sign-off (ps)
     - TT model, sign-off
     - FF model, sign-off
   * - Input setup
     - -1.31, 1.13
     - 78.45, 81.09
     - 119.25, 121.30
   * - Input hold
     - 31.57, 34.96 (a register path)
     - 17.32, 20.19
     - 6.90, 6.97
   * - Output setup
     - 69.45, 74.83
     - 130.39, 134.18
     - 163.57, 166.70
   * - Output hold
     - 80.36, 80.63
     - 54.78, 54.93
     - 40.07, 40.16

The output setup at ``pkt_in_tready`` misses the 3 ps bound at every
corner, and at SS the input hold lies 3.4 ps under sign-off's worst hold,
a register path. The layout tool writes these models with its own timer.
On the layout before, its timer read the ``pkt_out_tready`` hold path
7.8 ps shorter than sign-off: it took 16.3 ps at SS for one ``AO33x2``
arc (A2 to Y) where sign-off's timer took 23.9 ps, and the model carried
that. OpenROAD's own ``write_timing_model``, tried on that layout in its
place, wrote arcs without slew tables whose setup and hold lay 11 to 31 ps
on the optimistic side of sign-off (30 and 31 ps at SS), and was not
taken further.

The grade's tile did not change, and its sign-off of record 021 stands.
Release 1.1 did not change.
