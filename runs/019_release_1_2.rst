Release 1.2: the top's timing model, the release runs and a set-write miss
==========================================================================

Starting point
--------------

Record 018 left three items open on the grade: the top's SS timing model
read back -52.5 ps at ``scan_in[5]`` against sign-off's 3.4 ps, the grade
top's ``--release`` run had been stopped before its last checks, and the
grade top's GDS had not been rebuilt. The last CI run had also failed,
because the build machine's disk had filled while the bench compiled
(``No space left on device``). Old scratch build folders were removed, and
CI was run again on a clean clone with an empty home folder (below).

The top's timing model
----------------------

In functional mode the top's constraints drop every path through the
tiles' ``scan_in`` pins (``set_false_path -through``), and the model
writer leaves out exceptions with ``-through``. Each top ``scan_in`` port
feeds one tile's ``scan_in`` pin through a chain of hold buffers, so the
SS model gave those ports setup and hold arcs that sign-off never times.

Two ways of carrying the exception into the model were tried in the
layout tool's model session, on the grade top of record 018 at SS:

* Disabling timing at the tiles' ``scan_in`` pins left their checks in
  place. A report in the same session still ended at ``u_tile_3/scan_in[5]``
  and ``u_tile_0/scan_in[5]``, and the written model kept its
  ``setup_rising`` and ``hold_rising`` arcs on ``scan_in[5]``.
* A false path from the ``scan_in`` ports removed both arcs.

``flow/handoff_model.tcl`` now notes each false path that runs only
through pins while the constraints are read, and carries it to every input
port whose endpoints all lie among that exception's pins, so that both
forms drop the same paths. Each ``scan_in`` port reaches exactly one
endpoint, its tile's ``scan_in`` pin, and all eight are carried:

.. code-block:: text

   handoff model: a false path through 64 pins carried to 8 input ports:
     scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
     scan_in[6] scan_in[7]

Read-backs of the grade top's models, on record 018's layouts and sign-off
report, in ps (model, then sign-off):

.. list-table::
   :header-rows: 1

   * - Port path
     - SS before
     - SS after
     - TT after
     - FF after
   * - Input setup
     - -52.54 (``scan_in[5]``), 3.42
     - 3.12, 3.42
     - 81.56, 81.99
     - 123.30, 123.42
   * - Input hold
     - 31.45, 31.37
     - 31.45, 31.37
     - 18.86, 21.21
     - 11.73, 12.88 (inside the top)
   * - Output setup
     - 71.35, 71.52
     - 71.35, 71.52
     - 137.04, 137.11
     - 173.48, 173.78
   * - Output hold
     - 92.95, 93.23
     - 92.95, 93.23
     - 62.57, 62.49
     - 44.81, 45.09

Every read-back of the grade's views then passed, and ``make handoff-test``
showed each read-back refusing its planted fault. The same script on
release 1.1's layouts (record 015's ECO top, rebuilt in record 018) gave
the same worst port paths as the integration notes' table at every corner,
since the ``scan_in`` arcs were never its worst, and every read-back
passed. Release 1.1's models now have no arcs on ``scan_in``.

The grade top's release run
---------------------------

The grade top was signed off with ``--release`` on record 018's build
(layouts of ``e04b198``, whose later commits change no layout input), in
58 minutes at ``-j 8``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): rtl/probe_store.sv:102: '!read_any[m]'
             stuck at 1, in the logic of u_store.read_gnt
           note: survivor 30 (all): rtl/trace_tile.sv:116: tile_reset_n[0]
             stuck at 0 in 'active <= 1'b0;', in the logic of
             u_tile_5.g_stage[5].g_switch[101].g_cone.active
           note: survivor 93 (control): rtl/route_engine.sv:964:
             'send_left == 3'd0' inverted, in the logic of
             g_engine[0].u_engine.route_done
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen,
     antenna, rebuilt, faults

Every other check passed as well. Its figures equal the recorded ones
(setup 3.424 ps, hold 12.877 ps, 140.68 mW).

The clean-clone release run
---------------------------

A clean clone of ``6675bef`` (the model fix, with the open list emptied)
was placed beside the lock and ran ``make signoff-1200``, which builds both
grade levels from the sources to GDS, applies the top's ECO, signs both
off with ``--release`` and runs every own check and the hand-off views. It
ended with status 0 after 152 minutes, of which 17 were the layouts:

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen,
     antenna, rebuilt, faults
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed

The lock check passed at both levels, and the record check compared every
figure with the rows that record 018's ``--record`` run wrote. The top's
figures are those of record 018: setup 3.424 ps at SS, hold 12.877 ps at
FF, 140.68 mW. Every file that the grade's layouts write is byte for byte
that of record 018's clean clone: the synthesized netlists, every DEF, the
tile's and the top's databases, the ECO's swap list, the final netlists
and both GDS files. The grade's GDS carries no write time, so the top's
GDS, whose rebuild record 018 had not checked, rebuilt as well.

The own checks of the same run, at 0.833 ns where a bench fixes the
period:

.. code-block:: text

   scan shift: 8 tile chains and 8 top chains with the final tiles, 0 wrong
   bist gate: SRAMs 0 to 5, done, fail 0
   reset x: no control output unknown after reset
   check_targets: 0 failed; tile utilization 50.6%, tile SLVT 0 of 12355,
     top SLVT 5499 of 51176 (10.7%), channels 5.778 um, keep-outs clear
   flat timing: every mode and corner met
   tile drop: every feed pattern passes, worst 0.778% (VSS)
   unit test mbist: 719 passed, 0 failed
   engines: swap cycles 17168, 6455, 4317 at 1, 3 and 4 engines
   crossing monitor: core and TAP resets in TCK cycles 1, 2 and 3
   handoff lib: pass trace_router SS, TT and FF; trace_tile SS, TT and FF
   handoff: 35 views in build/handoff_1200, every read-back passed

The planted faults of the scan, BIST, reset, layout-target, flat-timing and
done-crossing checks were each found. The top's three models, its
abstract and its GDS, and the tile's GDS, are byte for byte those of the
scratch run above.

A set-write miss
----------------

The three mutants above also survive release 1.1's top sign-off. To look
for a run that catches them, the mutated bench of the grade top's release
run was run with six seeds of seven tests each (``workload``, ``sets``,
``commands``, ``store``, ``traffic``, ``network``, ``random_start``).
None of the 126 runs caught a mutant. The ``traffic`` test at seed 1
failed for all three, and it fails the same way with no mutant at all:

.. code-block:: text

   BENCH FAIL at cycle 19186: status written map 0x000000fe, expected
     0x000000be

Of the ``traffic`` test at seeds 1 to 40, at 0.833 ns and at 0.943 ns on
the RTL alone, only seed 1 at 0.833 ns fails. A monitor of the command
port showed the case: a select of set 6, accepted, and then a set write to
set 6 of five data beats while set 6 is routed. The router replies
ERR_LENGTH, as the bench expects, but keeps set 6's written mark, where
the interface specification says that a set write with an early or late
``pkt_in_tlast`` leaves the set unwritten. A write that names the set
being routed is refused at its header, and its discard path replies
ERR_LENGTH for the wrong length without clearing the mark.

``tests/busy_write`` runs the case directly (``make test-busy-write``): a
whole write to the routed set gets ERR_SET_BUSY and keeps the mark, which
passes, and writes of five and of 66 data beats, each during a route of
its own, get ERR_LENGTH and keep the mark, which fails twice. A set being
checked never meets a set write, because the command port takes no command
until the select's reply, which comes when the check ends.
``make test-busy-write`` is one of the own checks, and stays out of
``make test``, which CI runs. The RTL was not changed. It is release 1.1's, which behaves the
same, and the grade must stay cycle for cycle the same as release 1.1, so
a fix belongs to both releases at once. The miss stands in the open list.

Each survivor was then read against the RTL and tried on a copy of the
RTL with the change made by hand:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
   * - 0, ``!read_any[m]`` stuck at 1
     - Both engines would be granted one SRAM in the same cycle. With two
       engines, engine *e* routes tiles 4\ *e* to 4\ *e* + 3 and reads
       only SRAM *e*, which holds those tiles' parts, so no request
       collides. ``tests/engines/run.sh`` at ``ENGINES`` = 4 on the changed
       copy failed 4 of its 5 runs (``lanes of step 9019 ... 132 of 512
       differ``), and passed all 5 at ``ENGINES`` = 2. ``make test-engines``
       is that better test, but sign-off draws its mutants at the default
       of two engines.
   * - 93, ``send_left == 3'd0`` inverted
     - ``route_done`` would rise on the first cycle in ``ROUTE_END``, where
       ``send_left`` is still 5 or 6. ``route_ctrl`` completes a route only
       when every engine is done and every settings word is granted and
       delivered, so at the top only engine 0's return to idle comes a few
       cycles early. The smoke test on a copy with the change in every
       engine passed, with the same 8,588 route cycles. The engine's own
       unit test (``make test-engine``) judges each engine's words four
       cycles after the last engine's ``route_done``, with grants withheld
       at random: on a copy with the change, run later, it failed 21 of
       its checks (first ``engine 0 sends 119 words, 1 missing``), and on
       the unchanged RTL it passed all 2,476. That test is the better one;
       the locked bench, which sign-off's draw uses, cannot see the change.
   * - 30, a tile reset stuck at 0 in one switch's active setting
     - Switch 101 of stage 5 in tile 5 would stay straight after every swap.
       In the reference model, 58 of 300 random tile permutations set that
       switch, and in 3 of them a live lane depends on it, so random sets
       seldom reach it. The new case ``stage5_switch101`` gives every tile a
       set that crosses it with a lane depending on it, and the smoke test
       now also runs that case (``make test-smoke``). On a copy with the
       switch held straight in every tile, the smoke test failed with that
       case (``step 8777 is not routed by the new set``) and passed with
       ``random1``.

The tile's sign-off, in both releases, reports three survivors of its
own, each in one switch: the centre switch 44 held straight
(``rtl/trace_tile.sv:130``), the shadow of switch 106 of stage 6 stuck at 0
(line 111), and ``stage_in[1281]`` stuck at 1 in the first multiplexer of
switch 0 of stage 5 (line 127). The tile's unit test (``make test-tile``),
which routes random settings words through every switch, failed on a copy
with each of them made by hand (366, 461 and 553 of about 5,300 lane
checks), and on a copy with survivor 30's switch held straight (455). It
passes on the RTL. Sign-off's tile draw counts only the locked bench,
whose routed sets reach single deep switches seldom.

All six stay listed in the README.

Both grade levels were signed off again with ``--release`` on that
clone's build at ``b3d3fac``, whose open list holds the set-write row:

.. code-block:: text

   SIGNOFF PASS trace_tile_1200: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_1200: 30 passed; not applicable: frozen,
     antenna, rebuilt, faults

Continuous integration
----------------------

``.ci/run`` on clean clones with an empty home folder passed on
``68a1870`` in 12 minutes, on ``68c297e`` in 9.5 and on ``fc67381``, with
the smoke test's second case, in 12.4.

Release 1.1
-----------

A clean clone of ``68a1870`` beside the lock ran ``make layouts`` and
``make top-eco`` in 4 minutes. The tile's, the 1.0 top's and the ECO
top's DEF and netlists at every stage that writes them, and both
synthesized netlists (17 files), are byte for byte those of record 015's
release run. The open list, which release 1.1's sign-off reads, had
changed since record 018, so both release levels were signed off again
with ``--release`` in that clone. The open row's text changed once more
after it, so a second clean clone, of ``b3d3fac``, did the same again in
70 minutes, with the same 17 files byte for byte and the same results:

.. code-block:: text

   SIGNOFF PASS trace_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS trace_router_eco: 31 passed; not applicable: antenna,
     rebuilt, faults

The own checks of release 1.1 were not run again in those clones.
``test-busy-write`` is now one of the own checks of both releases and
fails, so ``make signoff`` and ``make signoff-1200`` on commits after
``68a1870`` end with their own checks failed on that listed miss. Neither
was run as a whole on those commits.

What was not run
----------------

* Survivor 93 was not proved unobservable at the top; it was read, and the
  engine's unit test was run on a hand-made copy of it. The new smoke case
  was first tried on a copy with the switch held straight in every tile.
  A later run tried it on a copy with the switch held straight in tile 5
  alone, as sign-off's mutant is (a second tile module with the change,
  instantiated as ``u_tile_5``): ``stage5_switch101`` failed with four
  errors (``step 8777 is not routed by the new set`` to step 8780), and
  ``random1`` passed. Sign-off's draw, which counts only the locked bench,
  still reports all three as survivors.
