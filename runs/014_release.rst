Release 1.0
===========

Release 1.0 is commit ``762e128``. It keeps the layouts of records 010 and
011, and the changes since record 013 are in the documents, the reports
and the ``make signoff`` target, which now judges the release bars
(``signoff run --release``, nothing open) and writes the ten-worst lists.

Release runs in the working checkout
------------------------------------

Both levels were run with ``--release`` in the working checkout, on the
content of ``762e128``, where the lock lies beside the project and is
compared.

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 66 minutes on 8 threads when run alone. Its power check
counted each tile at the 5.51 mW of the tile's own run, so the top's
figures equal the separate power and drop run of record 013.

.. list-table:: Release figures, both levels
   :header-rows: 1

   * - Figure
     - ``trace_tile``
     - ``trace_router``
   * - Setup, func, SS
     - 46.8 ps
     - 31.9 ps
   * - Hold, func, FF
     - 12.6 ps
     - 3.7 ps
   * - Hold, func, TT
     - 25.0 ps
     - 13.5 ps
   * - Setup, shift, SS
     - 2,861.7 ps
     - 258.3 ps
   * - Power, peak window
     - 5.51 mW
     - 123.9 mW
   * - Drop, VSS and VDD
     - 0.560% and 0.485%
     - 1.127% and 0.984%
   * - Timed endpoints
     - 15,657
     - 73,623
   * - Die area
     - 4,225.5 um2
     - 76,082.9 um2

Clean clone
-----------

``make signoff`` ran in a fresh clone of ``762e128`` with an empty build
folder. It rebuilt both layouts, which came out with the same final DEF
and netlist as the signed-off ones byte for byte, ran the release sign-off
of the tile and then of the top, and ran every own check, the drop maps,
the ten-worst lists and the hand-off views. It ended with exit 0 after
135 minutes 39 seconds (8 sign-off threads). For its first half hour the
working checkout's top run shared the machine.

.. code-block:: text

   SIGNOFF PASS trace_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing: pass func  SS setup wns    29.6 ... hold wns   22.0
   flat timing: pass func  TT setup wns   138.1 ... hold wns   14.1
   flat timing: pass func  FF setup wns   195.0 ... hold wns    4.4
   flat timing: every mode and corner met
   bist gate: SRAM 0: done after 6 polls, within 3224 core cycles, fail 0, run of SRAM 0
   reset x: no control output unknown after reset
   targets: all met
   tile drop: every feed pattern passes
   worst endpoints: done trace_router func FF hold 3.88 ps
   handoff: 35 views in build/handoff, every read-back passed

The scan shift passed on every chain of both final netlists, every planted
fault of the own checks failed its check, and the tile's feed patterns
read 0.581% (tiles 0 and 4), 0.576%, 0.560% and 0.573% on VSS, as in
record 013. The top's drop map was drawn again from this run.

What was not run or not checked
-------------------------------

* The clone lies outside the folder that holds the lock, so sign-off's
  lock check had nothing to compare there (N/A). The working checkout's
  release runs above compared it and passed.
* Every item in the integration notes' list of what was not checked
  stands.
