Release 1.2: the grade's release run at the head, and two survivors tried
=========================================================================

Starting point
--------------

Record 019 signed the grade off from a clean clone of ``6675bef``. Later
commits added ``make test-busy-write`` to the own checks, a smoke-test case
and documents, and the whole ``make signoff-1200`` had not been run on any
of them. Survivor 93 of the top's draw had been read, not tested, and the
stage-5 switch survivor had been tried in every tile, not in tile 5 alone
as sign-off draws it.

Two survivors on hand-made copies
---------------------------------

Both runs used copies of the RTL outside the repository. Record 019's
survivor table gives their results in full:

* Survivor 93 (``rtl/route_engine.sv:964``, ``send_left == 3'd0``
  inverted): the engine's unit test (``make test-engine``, which CI runs)
  failed 21 of its checks on the copy, first with
  ``engine 0 sends 119 words, 1 missing``, and passed all 2,476 on the
  unchanged RTL. The unit test judges the words four cycles after the last
  engine's ``route_done``, with grants withheld at random.
* Survivor 30 (``rtl/trace_tile.sv:116``, switch 101 of stage 5 held
  straight) in tile 5 alone, by a second tile module with the change
  instantiated as ``u_tile_5``: the smoke test's ``stage5_switch101`` case
  failed with four errors (``step 8777 is not routed by the new set`` to
  step 8780), and ``random1`` passed.

Sign-off's mutation check draws on the locked bench only, so it still
reports both as survivors.

The release run at the head
---------------------------

A clean clone of ``4896751`` was placed beside the lock and ran
``make signoff-1200``. It ended after 138 minutes with status 1 and
``signoff-1200: failed: own-checks``. The only make target that failed was
``test-busy-write``, the listed set-write miss, with its two errors:

.. code-block:: text

   busy write: after the early pkt_in_tlast: written map 00000008, set 3
     expected unwritten
   busy write: after the late pkt_in_tlast: written map 00000008, set 3
     expected unwritten

Both grade levels passed with ``--release``, with the lock compared:

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen,
     antenna, rebuilt, faults
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed

The 72 DEF, netlist, database, LEF and GDS files that the grade's layouts
write were each compared with those of record 019's clean clone, and all
72 are byte for byte the same. Of the 100 files of the hand-off views, 76
are the same, and the six SPEF files differ only in their ``*DATE`` line;
the other 18 that differ are logs. The figures are record 019's: top setup
3.424 ps at SS, hold 12.877 ps at FF and 21.205 ps at TT, 140.68 mW, drop
1.279%; tile setup 18.133 ps, hold 13.411 ps, 6.227 mW, drop 0.749%.

Every other own check of the run passed, at 0.833 ns where a bench fixes
the period, and each planted fault failed its check:

.. code-block:: text

   scan shift: 8 tile chains and 8 top chains, 0 wrong
   bist gate: SRAMs 0 to 5, done, fail 0
   reset x: no control output unknown after reset (RTL and final netlists)
   check_targets: 0 failed
   flat timing: every mode and corner met
   tile drop: every feed pattern passes
   unit test mbist: 719 passed, 0 failed
   crossing monitor: 7 done edges, core resets in cycles 111, TAP resets
     in cycles 111
   handoff: 35 views in build/handoff_1200, every read-back passed

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``4896751`` with no home folder passed in
633 seconds. A first trial, with the whole environment emptied but
``PATH``, stopped at the tile's synthesis, since the flow takes the kit's
location from the machine's ``FLOW_HOME``. That trial does not stand for a
CI run, whose environment keeps the machine's variables.

What was not run
----------------

* Release 1.1 was not built again. No file that its layouts or its
  sign-off read changed after ``b3d3fac``, whose clean clone rebuilt its
  17 DEF and netlist files byte for byte and signed both levels off with
  ``--release`` (record 019).
* The set-write miss stays open in both releases (record 019).
