Release 1.2, the grade's clean-clone run
========================================

``make signoff-1200 SIGNOFF_RELEASE=--record`` ran on a clean clone of
``fbf9c33`` placed beside the lock, with an empty build folder and eight
sign-off threads. It built both grade levels from the sources to GDS, ran
the whole sign-off of each with ``--record``, and then every own check, the
period-fixed benches, the done-crossing check, the drop maps, the
worst-endpoint lists and the hand-off views at 0.833 ns. ``--release`` was
not given, because the grade's top has open items, and a release run fails
on any of them. Commits after ``fbf9c33`` change only documents, run
records, the recorded figures, the open list and the three check scripts
named below.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   OPEN  slack        61 of 63 items passed
     fail setup/func/SS: -0.034938 ns (at least 0), pkt_in_tdata[28] to
       u_rx.entry_data[28]$_DFFE_PP_/D; 208 of 20971 endpoints miss, by 3.771 ns in all
   OPEN  goals        7 of 10 items passed
   SIGNOFF OPEN trace_router_1200 (not signed off): 27 passed; open: slack,
     goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Grade top, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO top)
     - 1.2 GHz grade
   * - Setup, SS, func and mbist
     - 31.9 ps
     - -34.9 ps (208 endpoints, all packet inputs)
   * - Setup, SS, shift
     - 258.3 ps
     - 327.3 ps
   * - Hold, FF, every mode
     - 10.8 ps
     - 6.6 ps (goal 10 ps)
   * - Hold, TT, every mode
     - 20.6 ps
     - 12.9 ps
   * - Hold, SS, every mode
     - 33.4 ps
     - 20.6 ps
   * - Cell area
     - 7,034.3 um2
     - 6,979.6 um2
   * - Wire length
     - 422,234 um
     - 433,040 um
   * - Power, peak window
     - 123.93 mW
     - 140.58 mW (tiles at 6.23 mW each)
   * - Drop, VSS and VDD
     - 1.127% and 0.984% (limit 1.8%)
     - 1.279% and 1.221% (limit 1.6%)

Of the 140.58 mW, 97.47 mW is the macros: the eight tiles at their own
run's 6.23 mW and the six SRAMs at their Liberty power plus 9.1 mW or
2.3 mW. The drop's worst nodes lie at engine 0's forward table SRAM (VSS)
and at a trace output buffer at the east edge (VDD).

Own checks
----------

.. list-table:: Own checks in the clean clone, at 0.833 ns
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, every chain of both final netlists
     - pass: 8 chains of 384 to 385 flops in the tile, 8 of 4,173 to 4,181
       at the top, 0 wrong bits; the planted scan-enable fault fails
   * - BIST of all six SRAMs through the TAP, final top netlist
     - pass, each SRAM done with fail 0; a stuck bit in each SRAM fails that
       SRAM's run only
   * - Four-state reset, RTL and final netlists
     - pass, 0 unknown control outputs in 7,175 core and 148 TCK samples;
       both planted faults fail
   * - Layout targets
     - pass (tile utilization 50.6%, SLVT 0% and 10.5%, channels 5.778 um,
       keep-outs clear, pins on their edges, every lane 6 registers deep)
   * - Layout targets on planted faults
     - failed in the clone: the fault script read no SLVT cell views and
       could not load the grade's top. With that fixed (the commit after
       ``fbf9c33``) and run on the clone's build, every planted fault was
       found
   * - Flat timing, every mode at SS, TT and FF
     - **fails**: setup -35.0 ps at SS in func and mbist (208 endpoints,
       TNS -3,789 ps); hold 7.1 ps at FF and 13.0 ps at TT; every planted
       fault fails the run
   * - Tile feed patterns
     - the grade's four patterns equal the release's; drop at most 0.778%
       (VSS, tiles 0 and 4), every pattern passes
   * - BIST unit test, engine-count runs
     - 719 passed, 0 failed; swap 17,168, 6,455 and 4,317 cycles at 1, 3
       and 4 engines
   * - Done-crossing resets
     - core and TAP resets in TCK cycles 1, 2 and 3; the 0.6 ns fault fails
   * - Drop maps
     - drawn (``doc/images/trace_tile_1200_ir.png``,
       ``doc/images/trace_router_1200_ir.png``)
   * - Worst endpoints
     - failed in the clone on a quoting fault that left the grade's run and
       constraints names empty. Fixed in the commit after ``fbf9c33`` and
       rerun on the clone's sign-off runs: every list was written, within
       1.2 ps of sign-off's worst figures (top setup -33.8 against -34.9 ps)
   * - Hand-off views and read-backs
     - views written; every read-back passes but the top's SS model, which
       reads setup -71.2 ps at ``scan_in[5]`` against sign-off's -34.9 ps,
       since the model drops the false path through the tiles' ``scan_in``
       pins; open in the pending list


Worst endpoints of the grade's top
----------------------------------

From ``make worst-endpoints GRADE=1200`` on the clone's sign-off runs, in
functional mode. Every failing or near endpoint is a packet input. The
packet outputs and ``pkt_in_tready`` keep over 100 ps.

.. code-block:: text

   setup, SS
    -33.8 ps  pkt_in_tdata[28] -> u_rx.entry_data[28]
    -32.9 ps  pkt_in_tdata[27] -> u_rx.entry_data[27]
    -32.9 ps  pkt_in_tdata[28] -> u_rx.entry_data[92]
    -32.9 ps  pkt_in_tdata[5]  -> u_rx.entry_data[5]
    -32.9 ps  pkt_in_tdata[5]  -> u_rx.entry_data[69]
    -32.1 ps  pkt_in_tdata[30] -> u_rx.entry_data[94]
    -31.9 ps  pkt_in_tdata[27] -> u_rx.entry_data[91]
    -31.7 ps  pkt_in_tdata[30] -> u_rx.entry_data[30]
    -31.3 ps  pkt_in_tdata[35] -> u_rx.entry_data[99]
    -31.3 ps  pkt_in_tvalid    -> u_rx.in_ready
   hold, FF
      6.7 ps  pkt_in_tdata[15] -> u_rx.entry_data[79]
      6.9 ps  pkt_in_tdata[15] -> u_rx.entry_data[15]
      7.6 ps  pkt_in_tdata[50] -> u_rx.entry_data[50]
      7.8 ps  pkt_in_tdata[50] -> u_rx.entry_data[114]
      7.8 ps  pkt_in_tvalid    -> u_rx.count[1]
   hold, TT
     13.1 ps  pkt_in_tvalid    -> u_rx.outstanding[1]
     13.2 ps  pkt_out_tready   -> u_tx.read_beat[1]
     14.8 ps  pkt_in_tvalid    -> u_rx.count[1]

Release 1.1 from a clean clone
------------------------------

A second clean clone of ``fbf9c33`` beside the lock ran ``make layouts``
and ``make top-eco``. The tile's, the 1.0 top's and the ECO top's final
DEF and netlists, and both synthesized netlists, are byte for byte those of
the release 1.1 run of record 015. The pictures and the bump file that
those stages write matched the committed ones. Its GDS files carry their
write times.

The grade's commits changed files that release 1.1's sign-off reads (the
pending list and the recorded figures gained the grade's rows), so the
release's tile and ECO top were signed off again with ``--release`` in that
clone:

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_eco: 31 passed; not applicable: antenna,
     rebuilt, faults

Release 1.1 therefore still builds and signs off as it did. Its own checks
and views were not rerun in that clone, because no file that they read
changed in a way that reaches release 1.1: the grade's changes to them take
effect only under ``GRADE=1200``, and the SLVT cell models and views that
they now also read are not used by release 1.1's netlists.
