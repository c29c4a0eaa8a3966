Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time, by reading, once the
specification was drafted.
Each row gives a failing case that was shown against the plan, what was
changed, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A set whose lanes watch inputs 0 to 63 makes the filled permutation the
       identity, so every loop closes after two steps, 128 loops at each of 7
       levels. At one or two cycles a restart, two engines need over 11,500
       cycles against 10,500.
     - high
     - The restart costs no cycle: a priority encoder on the registered map of
       set switches gives the next start before the loop closes, and a
       one-word queue per SRAM drains pending words. Budget from the worst
       case, about 2,100 cycles a tile.
     - Engine unit test ``route_engine_tb`` (identity, block-shifted,
       reversed, random sets; steps and cycles asserted); bench runs
       ``workload`` and ``sets`` (figures ``swap_cycles``, ``table_steps``
       and ``table_cycles``); ``tests/engines`` and ``make test-rules`` at
       ``ENGINES`` = 1, 3 and 4
   * - R2
     - Level-0 forward words hold two entries and the SRAM has no write mask.
       For lane 0 watching input 7 with input 6 unselected, the load knows
       the forward entry of 6 only after that of 7.
     - medium
     - The forward SRAM first holds a scratch lane map, then an in-order pass
       writes whole words. The load takes about 260 cycles.
     - ``route_engine_tb``: both level-0 tables against the model for the
       cases lane *k* to input *k* xor 1, lane 0 to input 7, identity and
       random, with the load's cycle count asserted
   * - R3
     - Level 6 sets stages 6, 7 and 8 (384 bits) in a 256-bit buffer, and a
       free restart lets level 1 write a bit of stage 13 one cycle after level
       0 set the same bit position of stage 14, before that word has left.
     - medium
     - A 384-bit collect buffer is copied to a send register at each level
       end. A tile takes 30 words.
     - ``route_engine_tb``: every settings word (tile, address, data)
       against the model; every bench run checks that after every swap every
       lane shows its selected input, and run ``network`` carries a lane over
       every network wire that a route can use
   * - R4
     - At ``ENGINES`` = 4 two engines serve the north row and can drive its
       settings bus in the same cycle, so words are lost. At 3 the shares
       cross rows.
     - high
     - A round-robin arbiter on each row bus holds words until granted, and
       the words delivered are counted before a swap. The share of every
       engine count is stated in the plan.
     - ``tests/engines`` (runs ``sets``, ``workload``, ``store``, ``bist``)
       and ``make test-rules`` at ``ENGINES`` = 3 and 4, checking every lane
       after each swap
   * - R5
     - Set 7 repeats an index only in tile 2. Engines that route as they check
       would write six tiles, and the swap would put set 7 on six tiles and
       the old set on two.
     - high
     - Every tile is checked before any routing. A swap is taken only after a
       complete, accepted route, otherwise it gets an error reply and no swap
       pulse.
     - Bench run ``commands``: repeats only in tile 2 and only in tile 7,
       select and swap back to back, the swap rejected and the lanes kept on
       the old set
   * - R6
     - A packet write completes a store word in the cycle in which an engine
       reads the same SRAM, so one access is lost. A rewrite of the set being
       routed gives a route that mixes old and new parts.
     - high
     - A fixed-priority arbiter on each store SRAM serves engine reads first
       and holds packet writes under back-pressure. A write to the set being
       checked or routed gets ERR_SET_BUSY.
     - Bench run ``store``: writes to the routed set and to every other set
       at many offsets of a route, each set checked afterwards
   * - R7
     - BIST started in mid-route overwrites the tables, so the engine loops on
       all-zero entries and the command stream blocks. A core reset alone with
       the start bit held high starts BIST again.
     - high
     - BIST starts only on a rising start bit and only when the router grants
       the SRAMs while idle. Commands that need the SRAMs get BUSY during
       BIST, and all sets are unwritten afterwards.
     - Bench runs ``bist`` (BIST requested in a route) and ``bist_fault``
       (core reset with start held high); the bench watchdog requires every
       reply within twice the route time
   * - R8
     - BIST select, done and fail crossed through separate synchronizers, so
       done could be read with a stale fail, or start could arrive a cycle
       before select.
     - medium
     - Select is qualified by the synchronized start, and fail is stable
       before done rises.
     - ``mbist_tb`` phase sweeps and bench runs ``bist``, ``bist_fault``,
       ``resets`` and ``crossings`` at four phases between ``tck`` and
       ``clk_core``; sign-off's crossings check at both levels
   * - R9
     - Sizing the tile for 50% at first synthesis gives about 58% with scan
       flops and 65 to 75% with hold buffers and the clock tree.
     - high
     - Utilization is measured on the routed tile (cells and taps over the
       core). The first outline is the synthesized area times 1.35 over 0.5,
       confirmed on the placed scan netlist.
     - The floorplan check in CI on the placed tile, and the utilization
       script on the routed tile
   * - R10
     - The SRAM load for IR adds the specified 8 mW and 2 mW to each macro's
       Liberty power, so the head is judged at about 42 mW instead of 24 mW.
     - medium
     - No change. The over-count makes the check harsher, never easier, and
       the exact subtraction depends on how the workload gates each SRAM.
     - The top's IR run record lists each SRAM's power beside the specified
       figure

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A core reset alone clears the start synchronizer. If the TAP still
       holds start high, the core sees a rising start after the reset and
       runs BIST.
     - high
     - After a core reset the BIST controller ignores start until it has seen
       it low.
     - ``mbist_tb`` and bench run ``bist_fault``: core reset alone with start
       held high
   * - S2
     - Port budgets that count from the clock port leave out the clock
       insertion delay, which breaks hold on the 2,048 processor inputs.
     - high
     - Every port budget counts from the mean clock arrival at the port
       registers, and the tile is constrained with its budgets derived from
       the top's.
     - Sign-off timing (``sdc``, ``clocks``, ``slack``) at both levels
   * - S3
     - BIST granted in the middle of a set write overwrites the beats already
       stored, and the write then completes with an OK reply.
     - high
     - BIST is granted only when no set write is open and no store write is
       pending, and new set writes get BUSY from the grant on.
     - Bench run ``bist``: set write paused across a BIST request
   * - S4
     - A TAP reset during BIST clears start, but the run goes on, and a new
       start for another SRAM can then report the first SRAM's result.
     - high
     - A synchronized low start aborts a run and clears done and fail. The
       SRAM number is captured at each accepted start and reported with the
       result.
     - ``mbist_tb`` and bench run ``bist_fault``: TAP reset during BIST, then
       a run on another SRAM
   * - S5
     - The outcome of a select during a route was not defined.
     - medium
     - A select during a check or a route gets BUSY and leaves that route
       unchanged. An accepted select drops a complete route that has not been
       swapped in.
     - Bench run ``sets``: select during a route, then swap

Changes after the first placement
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Scan chains that run through tiles 0 to 7 in order hop 440 um from
       tile 3 at the east end of the north row to tile 4 at the west end of
       the south row, and 500 um from tile 7 back to ``scan_out`` at the west
       edge. The first placement missed the clock by 916 ps on these hops.
     - medium
     - The chains snake through tiles 0, 1, 2, 3, 7, 6, 5 and 4, every tile
       chain enters and leaves at the west end of the tile's inner edge, and
       the top's segment ends each chain beside ``scan_out``.
     - Top placement timing (run record of the top's scan placement) and the
       top's chain check; the scan shift simulation of every chain on the
       final netlists (``make scan-shift-top``)
   * - P2
     - The core reset reached every register of the top in the same cycle as
       it left the synchronizer, across 600 um, and the first placement missed
       the clock by 130 ps to the far end of the spine.
     - medium
     - Every unit takes a registered copy of the reset, with two registers
       along the spine. The minimum reset length of 16 cycles covers them.
     - Top placement timing; bench runs ``resets`` and ``random_start``

Changes at closure
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Power and drop were taken over the whole workload run, which also
       writes sets and measures latency with the inputs still, so both sat
       below the peak workload of the specification. The tile stood at
       0.573% of its 0.6% at its worst feed pattern.
     - medium
     - The top's power is taken over the peak phase of the workload run, and
       the tile's over the window in which tile 0 loads its own settings
       while every input toggles. The bench prints both windows.
     - Whole sign-off of both levels and the tile's four feed-pattern runs
       (closure run record)
   * - C2
     - Every sign-off mode held ``scan_en`` by case analysis, so the
       scan-enable tree was timed nowhere, and the layout's ten-period
       multicycle on ``scan_en`` had no backing.
     - medium
     - Shift mode leaves ``scan_en`` free at both levels, with a 4 ns input
       budget at the top and 5 ns at the tile pin against the 10 ns shift
       clock, so setup and hold to every scan-enable pin are timed at SS and
       FF.
     - Shift mode of the whole sign-off of both levels (closure run record)

Review of the 1.2 GHz speed grade
---------------------------------

The speed grade's plan was reviewed once, before its design work, by a
reviewer who had the requirements, the implementation plan, the grade's plan
and the release's documents and run records.
The grade's plan was changed for every finding, and the speed grade
specification holds the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A 30 ps setup goal on top of the 30 ps uncertainty leaves a 773 ps
       cycle. As built in the release, the packet inputs then miss by 108 ps,
       the tile's reset path (405 ps in a 323 ps share) by 82 ps, and the
       tile's scan inputs, which keep about 20 ps at 803 ps, fall under the
       goal.
     - high
     - The grade is signed off at sign-off's own margins (30 ps uncertainty,
       5% OCV) with no setup goal above them. Every budget counts against
       803 ps, and the shortfalls that remain are stated (packet inputs up to
       78 ps, tile reset path 52 ps). The hold goals of 10 ps at FF and TT
       stay.
     - Sign-off's slack and clocks checks of ``trace_router_1200`` and
       ``trace_tile_1200`` at SS in every mode; the grade's first placed
       runs in run record 016, with each listed path's slack
   * - G2
     - At 0.833 ns the packet inputs fail as built. ``pkt_in_tlast`` (70.7 ps
       of setup, 7.7 ps of hold at FF in release 1.0) and ``pkt_in_tdata``
       (93.8 ps, 3.9 ps) come out 39 and 16 ps short, and release 1.1's delay
       cells (16 ps at FF, 33 ps at SS) would make them about 72 and 49 ps
       short. The least logic before the port registers alone leaves hold
       under the goal, because the early budget is 0 ps.
     - high
     - Every packet endpoint is listed, and each packet input gets a window
       at its first register, setup at SS within 283 ps and hold at FF at
       least the register's hold time plus 8 ps of uncertainty and the 10 ps
       goal. The port registers are placed at the west pins, their clock
       arrives within 41.7 ps of the reference point, and the flow's own
       repair adds the hold delay inside the setup window. Three closure
       attempts by repair settings left the window short (record 016),
       because sign-off's derates act on the whole clock latency at a port.
       A threshold-voltage ECO on the routed top then puts the shared clock
       spine in SLVT, which shortens that latency, and swaps single cells on
       the packet-input paths within both targets (record 018).
     - Sign-off's slack and clocks checks of ``trace_router_1200`` at SS;
       the ten worst endpoints of each group at SS, TT and FF
       (``make worst-endpoints GRADE=1200``), with every packet port listed
       in the grade's closure record 017; each path's slack in run records
       016 and 018, with the ECO's trial layouts timed by sign-off
   * - G3
     - The SRAM's part of the table step does not shrink with the clock. It
       takes 240 ps clock to output (218 ps in its typical-only view plus the
       10% derate) and 50 ps of setup, and its 50 ps hold applies at FF too.
       The 645 ps chain that left 300 ps for hold buffers on the SRAM address
       pins leaves 158 to 188 ps at 0.833 ns, while LVT and SLVT launch flops
       need more hold delay there, which costs about twice as much at SS.
     - medium
     - The grade's budget counts 240 ps and 50 ps, carries the 645 ps chain
       over, and bounds the delay of the hold buffers on the SRAM address
       pins at SS.
     - The table-step paths at SS and the SRAM address pins' hold at FF in
       run record 016
   * - G4
     - The bench asserts the done-crossing resets 0, 42 and 85 core cycles
       after the done edge, which at 0.943 ns fall in the first three TCK
       cycles of the transfer. At 0.833 ns they fall at 0, 35.0 and 70.8 ns,
       so with some TCK phases the third TCK cycle is never hit. The
       project's own benches (gate-level BIST, reset check, BIST unit test,
       engine-count runs) fix 0.943 ns.
     - medium
     - The grade's crossing runs use TCK phases (``+tck_phase_ps``) that put
       the resets in each TCK cycle of the done transfer, and the own benches
       take the grade's period. The locked bench is unchanged.
     - The grade's crossing runs in ``designs/trace_router_1200.json`` and
       ``designs/trace_tile_1200.json``, with phases from the bench's notes;
       the own benches run at 0.833 ns
   * - G5
     - The routed tile stands at 50.6% in a band of 49% to 51% with a fixed
       outline, so about 15.5 um\ :sup:`2` (some 200 small buffers) is all
       that the grade's sizing and hold repair can add, and nothing said what
       happens once it is used up.
     - medium
     - Threshold-voltage swaps, which cost no area, come first. The 10 ps hold
       goal needs less hold delay than the release's 12.6 ps at FF. The added
       area is tracked at placement, and a routed tile outside the band is
       listed as a miss with the outline kept.
     - ``make targets GRADE=1200`` (utilization on the routed grade tile);
       the placed area in each grade run record
