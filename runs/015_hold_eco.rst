Release 1.1, hold ECO on the routed top
=======================================

Release 1.0 met hold at the top with 3.7 ps at FF in sign-off (3.9 ps in
OpenSTA on sign-off's parasitics), on the paths from ``pkt_in_tdata`` into
``u_rx.entry_data``, and 7.2 ps on ``tdi`` into ``u_tap.ir_shift[3]``.
Those inputs have an early budget of 0 ps from the reference point, and the
host link's early arrival is not known yet. Release 1.1 widens the port
margins by an ECO on the routed top of 1.0. The RTL, the constraints and the
layout scripts of 1.0 are unchanged, so ``make layouts`` still builds the
1.0 databases, and ``make top-eco`` then applies the ECO to a copy.

The ECO
-------

``make top-eco-list`` times the release's sign-off netlist with its SPEF on
OpenSTA, one mode and corner a session, and lists every hold endpoint at FF
and TT under 14 ps on a path from an input port, and under 10 ps on any
other path, with its setup slack at SS. The list is committed as
``flow/top_hold_eco.tsv``:

.. list-table:: Delay cells of the ECO
   :header-rows: 1

   * - Start point
     - Loads
     - Hold at FF, 1.0
     - Setup at SS, 1.0, least
   * - ``pkt_in_tdata``
     - 110 ``u_rx.entry_data`` registers
     - 3.9 to 12.4 ps
     - 93.8 ps
   * - ``pkt_in_tlast``
     - ``u_rx.entry_last[0:1]``, ``u_rx.header_expected``
     - 7.7 to 8.2 ps
     - 70.7 ps
   * - ``proc_data``
     - 12 processor inputs of ``u_tile_1``
     - 12.4 to 12.6 ps
     - 244.7 ps
   * - ``tdi``
     - ``u_tap.ir_shift[3]``
     - 7.2 ps
     - 29.9 ns

No path that starts at a register was under 10 ps at FF or TT, so every
cell stands on a port path. ``make top-eco`` reads the release's routed and
filled database, locks every placed cell, and puts one ``HB1xp67`` (16 ps
at FF, 33 ps at SS) before each listed pin, on a run of fill that it clears
in the pin's row or the nearest row with room. It then reroutes only the
nets whose pins changed, fills the gaps that are left with new fill,
checks placement, antennas and the grid, and writes its own database, DEF,
netlist, GDS and picture in ``build/trace_router_eco``.
The stage takes about a minute.

.. image:: ../doc/images/trace_router_eco.png
   :alt: ECO delay cells, highlighted, among the packet inputs' registers west of the head's SRAMs

Sign-off of the ECO
-------------------

``signoff/trace_router_eco.toml`` takes the top's locked limits, its bump
sites and the settings that it shares with the release's configuration,
judges the ECO's DEF and GDS, proves equivalence with the release's
synthesized netlist, and adds a ``[frozen]`` table against the release's
final DEF (ports, logic, clock tree, pins, pin order, outline and
placement) and goals of 10 ps of hold at FF and TT and 30 ps of setup at
SS in every mode.

The final ECO's whole run in the working checkout passed, in 80 minutes on
8 threads, with the 1.0 top's release run (record 014) to compare:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 790 s
   PASS  slack        63 of 63 items passed, 1201 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS trace_router_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check counted 126 cells added, none removed, resized or moved,
and 252 nets rerouted (the 126 new nets and the 126 that each lost a load).
Every cell stands within 1.1 um of its load pin.

.. list-table:: The top before and after the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, SS, func and mbist
     - 31.9 ps
     - 31.9 ps
   * - Setup, SS, shift
     - 258.3 ps
     - 258.3 ps
   * - Hold, FF, every mode
     - 3.7 ps
     - 10.8 ps
   * - Hold, TT, every mode
     - 13.5 ps
     - 20.6 ps
   * - Hold, SS, every mode
     - 21.0 ps
     - 33.4 ps
   * - Placed cells
     - 52,128
     - 52,254
   * - Cell area, utilization
     - 7,027.0 um2, 64.39%
     - 7,034.3 um2, 64.40%
   * - Wire length
     - 422,163 um
     - 422,234 um
   * - Power, peak window
     - 123.92 mW
     - 123.93 mW
   * - Drop, VSS and VDD
     - 1.127% and 0.984%
     - 1.127% and 0.984%

Hold at FF is now set by scan hops between registers, which got no cell
because they were above the target. The port paths' hold at FF, from
OpenSTA on sign-off's parasitics, in functional mode:

.. list-table:: Port paths at FF
   :header-rows: 1

   * - Port
     - 1.0
     - 1.1
   * - ``pkt_in_tdata``
     - 3.9 ps
     - 15.6 ps
   * - ``pkt_in_tlast``
     - 7.7 ps
     - 19.4 ps
   * - ``tdi``
     - 7.2 ps
     - 19.2 ps
   * - ``proc_data``
     - 12.4 ps
     - 25.0 ps
   * - every port
     - 3.9 ps
     - 14.4 ps (``pkt_out_tready``, no cell)

``make worst-endpoints`` on the final ECO, functional mode (1.0's lists
are in record 013):

.. code-block:: text

   hold, FF
     10.8 ps  u_rx.entry_data[83]/QN                 -> u_rx.entry_data[3]/SI
     11.2 ps  g_engine[1].out_half_first[4]/QN       -> g_engine[1].fwd_queue_data[1][10]/SI
     11.6 ps  g_engine[0].fwd_queue_data[1][5]/QN    -> g_engine[0].fwd_queue_data[0][13]/SI
     11.7 ps  g_engine[0].fwd_queue_word[1][2]/QN    -> g_engine[0].out_half_first[3]/SI
     11.8 ps  g_engine[1].out_stage_bits[12]/QN      -> g_engine[1].send_word[3][29]/SI
     12.0 ps  u_rx.entry_data[97]/QN                 -> u_rx.entry_data[33]/SI
     12.1 ps  g_engine[0].centre_bits[84]/QN         -> g_engine[0].send_word[0][20]/SI
     12.1 ps  g_engine[0].fwd_queue_data[0][1]/QN    -> g_engine[0].fwd_queue_data[1][6]/SI
     12.1 ps  g_engine[1].in_stage_bits[1]/QN        -> g_engine[1].out_stage_bits[96]/SI
     12.2 ps  u_ctrl.cycles_sum[26]/QN               -> g_engine[0].cycles_high[17]/SI
     19.2 ps  tdi                                    -> u_tap.ir_shift[3]          (tck)
   hold, TT
     20.6 ps  u_rx.entry_data[83]/QN                 -> u_rx.entry_data[3]/SI
     22.3 ps  u_rx.entry_data[97]/QN                 -> u_rx.entry_data[33]/SI
     22.9 ps  g_engine[1].out_stage_bits[12]/QN      -> g_engine[1].send_word[3][29]/SI
     23.0 ps  g_engine[1].in_stage_bits[1]/QN        -> g_engine[1].out_stage_bits[96]/SI
     23.4 ps  g_engine[1].out_half_first[4]/QN       -> g_engine[1].fwd_queue_data[1][10]/SI
     23.5 ps  g_engine[1].in_stage_bits[126]/QN      -> g_engine[1].send_word[2][14]/SI
     23.8 ps  g_engine[0].fwd_queue_word[1][2]/QN    -> g_engine[0].out_half_first[3]/SI
     23.9 ps  g_engine[1].in_stage_bits[17]/QN       -> g_engine[1].out_stage_bits[78]/SI
     23.9 ps  pkt_out_tready                         -> u_tx.out_data[44]
     24.0 ps  g_engine[0].inv_queue_data[0][0]/QN    -> g_engine[0].result_entry[0]/SI
     30.6 ps  tdi                                    -> u_tap.ir_shift[3]          (tck)

The scan shift through every chain, the gate-level BIST of all six SRAMs
and the four-state reset check passed on the ECO's netlist, the last one
now run on the final netlist as well as on the RTL.

Flat timing and the release run
-------------------------------

Flat timing now runs on OpenSTA with sign-off's netlists and SPEF of the
tile and of the ECO top, one mode and corner a session, two sessions at a
time. In the clean clone's ``make signoff`` every run met:

.. list-table:: Flat timing, every mode
   :header-rows: 1

   * - Corner
     - Setup, func and mbist
     - Setup, shift
     - Hold, every mode, 1.0
     - Hold, every mode, 1.1
   * - SS
     - 31.9 ps
     - 258.3 ps
     - 21.0 ps
     - 33.4 ps
   * - TT
     - 141.2 ps
     - 487.4 ps
     - 13.5 ps
     - 20.6 ps
   * - FF
     - 196.6 ps
     - 611.3 ps
     - 3.9 ps
     - 10.8 ps

Each run took 4 to 6 minutes and peaked at 2.4 GB. Flat hold equals the
top's sign-off at every corner, because the tiles' own worst hold (12.6 ps
at FF, 25.0 ps at TT) lies above it, and no path inside a tile comes
within 10 ps flat. Before the ECO, the ten worst flat hold endpoints were
the packet inputs at FF (3.9 to 5.3 ps) and, at TT, ``tdi`` at 13.5 ps
followed by the packet inputs, the same as sign-off's lists in record 013. After it they
are the scan hops listed above, every one in the top, at 10.8 to 12.2 ps
at FF and 20.6 to 24.0 ps at TT. ``make flat-timing-test`` saw each of its
four planted faults fail the run.

The earlier trial on OpenSTA stopped at TT with the Tcl error can't read
"stapoint". Its cause was an edit of the script while the run was
reading it: the timer reads a script 4 KB at a time, so the run went on in
the edited file, and ``$sta`` near byte 8,192 of one version met ``point``
of the other. A test script in two versions gave the same message. Each
flat run now times a copy of the script, and on the trial's inputs the new
script gave the same figures as the four trial runs that had passed.

Clean clone
-----------

``make signoff`` ran in a fresh clone of the release commit ``327644d``,
placed beside the lock so that sign-off compared it, with an empty build
folder. It rebuilt release 1.0's layouts, with the same final DEF and
netlists as the working build byte for byte, applied the ECO (whose DEF
and netlist equal the working checkout's final ECO byte for byte), ran the
release sign-off of the tile and of the ECO top, and then every own check,
the drop maps, the ten-worst lists and the hand-off views. It ended with
exit 0 after 169 minutes 23 seconds (8 sign-off threads). The working
checkout's own runs shared the machine the whole time.

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   flat timing: every mode and corner met
   flat timing: every fault fails the run
   bist gate: SRAM 5: done after 6 polls, within 3223 core cycles, fail 0, run of SRAM 5
   reset x: no control output unknown after reset
   targets: all met
   tile drop: every feed pattern passes
   worst endpoints: done trace_router func FF hold 10.81 ps
   handoff: 35 views in build/handoff, every read-back passed

The ECO top's release run took 74 minutes. The tile's feed patterns read
0.581% (tiles 0 and 4), 0.576%, 0.560% and 0.573% on VSS, as in record 014.
The feed files and the top's drop map were written again from the ECO's
DEF and run, and differ from 1.0's only in the DEF that they name. The
hand-off read back every view of the ECO top, the netlist with supplies
(104,536 supply pins, none open) among them.

Release 1.0's top was signed off again with its own configuration after
that configuration was split into the part that it shares with the ECO's
and its own files. That run, with ``--release`` on 4 threads in the working checkout at the
content of ``327644d``, passed in 117 minutes:

.. code-block:: text

   SIGNOFF PASS trace_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first attempt at it was ended by the session's own memory guard, when
three top runs at once left under 4 GB free.

What was not run or not checked
-------------------------------

* The ECO's list rests on OpenSTA's reading of sign-off's parasitics,
  which agreed with sign-off's worst slack within 0.2 ps. Register paths
  between 10 and 14 ps got no cell, by the rule above.
* The read-back of the top's FF model compares only each check's worst
  path. Its worst input hold is now on ``tms``, at 10.0 ps, where the
  top's own sign-off reads 20.1 ps on that port, so the model is 10 ps
  pessimistic there, and that difference was not judged.
* Every item in the integration notes' list of what was not checked
  stands.

What failed on the way
----------------------

* The first listing stopped with a crash of the timer at FF. The script
  asked for each endpoint's setup slack while it walked the hold paths, and
  the new search freed the paths under it. It now copies the paths first.
* A first ECO took every endpoint under 11 ps at FF, 104 cells. Sign-off's
  slack run then read 10.8 ps of hold at FF, on ``pkt_in_tdata[0]`` into
  ``u_rx.entry_data[64]``, a load that had no cell and lost 0.5 ps when its
  net's other load got one. The bound for port paths went to 14 ps, and
  the bound for other paths to the 10 ps target, so that the port paths
  gain margin and no register-to-register path gets a cell that it does
  not need.
* The ``[frozen]`` table first listed the new cells and the fill under
  them under ``except``. Sign-off failed both names as matching no change,
  because it counts the cells as added buffers, which no kept item forbids,
  and leaves fill out of the placement that it compares. The table lists
  no exception now.
* The router's own extraction in the ECO session read -61.2 ps of setup at
  SS on the unchanged release, where sign-off reads 31.9 ps (the
  constraints are read there without a mode, and that timer differs on
  output ports with a reference pin). Those lines show only the change.
* ``--release`` and ``--record`` can't be given in one run, so the record
  was written by a run of its own.
* A new checkout is older than its sources, so ``make top-eco`` first rebuilt
  the tile's layout in the working build. The DEF, netlist and views came
  out the same byte for byte, but the GDS carries its write time, so the
  tile was signed off again on it (PASS, 28 passed, 15 minutes).
* The first whole run of the ECO (126 cells, SIGNOFF PASS, 30 passed, 79
  minutes) placed the twelve cells ahead of ``u_tile_1``'s processor inputs
  49 to 66 um from their pins, because the search for fill started at the
  load's origin, which for a tile is its corner. It now starts at the load
  pin, and every cell stands within 1.1 um of its pin. Its figures lie within
  0.4% of the final ECO's (wire length 423,718 against 422,234 um), and
  they are the record that the release commit holds. The final ECO's run
  renewed it in the commit after.
