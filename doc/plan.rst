Clingfish-VR implementation plan
================================

Clingfish-VR is the trace visibility router of the emulation processor chip.
It takes 2048 processor outputs from the processor array and drives 512 trace
lanes and a 16-bit step tag to the trace serializers every cycle.
You choose which processor output each lane watches by loading a probe set
through the packet port, and the router switches to it at run time.

The router is built in ASAP7 for 1.06 GHz (``clk_core`` at 0.943 ns) as eight
identical hardened tiles (``trace_tile``) under a top (``trace_router``).
Each tile registers 256 processor outputs and routes them through a 256-port
Benes network whose first 64 outputs are its trace lanes.
The top holds the probe-set store, the route engines that compute the switch
settings, the packet port, the trace output pipeline, and the memory BIST
behind an IEEE 1149.1 test access port.

The ports, packet formats and registers are given in the interface
specification (doc/interface.rst).
This document describes how the design works and derives its sizes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``trace_tile``
     - tile
     - input rank, Benes network, centre rank, output rank, shadow and active settings
   * - ``pkt_rx``, ``pkt_tx``
     - top
     - command parsing, reply building, back-pressure
   * - ``probe_store``
     - top
     - two 256x256 SRAMs with the set-write buffer and the store arbiters
   * - ``route_engine``
     - top, ``ENGINES`` copies
     - repeat check, permutation load and fill, looping algorithm, settings words
   * - ``route_ctrl``
     - top
     - command sequencing, tile shares, settings bus arbiters, swap issue, BIST grant
   * - ``cfg_fanout``, ``swap_fanout``
     - top
     - registered settings buses and swap pipeline along the spine
   * - ``trace_pipe``
     - top
     - three spine ranks from the tiles' lanes to the east edge
   * - ``step_counter``
     - top
     - free-running 16-bit step count and its delayed copy for ``trace_step``
   * - ``jtag_tap``, ``mbist_ctrl``
     - top
     - TAP with IDCODE, BYPASS and BIST registers, March C- at ``clk_core``
   * - ``sram_256x256``, ``sram_256x32``
     - top
     - SRAM wrappers with the BIST multiplexer
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both
     - clock gate, two-flop synchronizer, reset synchronizer

Benes network
-------------

Each tile contains a 256-port Benes network of 2x2 switches in 15 stages of
128 switches.
The network is defined recursively.
A subnetwork of *n* ports has an input stage of *n*/2 switches, an upper and
a lower child of *n*/2 ports, and an output stage of *n*/2 switches.
Input switch *j* takes local inputs 2\ *j* and 2\ *j*\ +1, sends its upper
output to input *j* of the upper child and its lower output to input *j* of
the lower child.
Output switch *k* takes output *k* of the upper child and output *k* of the
lower child and drives local outputs 2\ *k* and 2\ *k*\ +1.
A switch set to 0 is straight (input 0 to output 0), and set to 1 is crossed.

Level *s* of the recursion (0 to 7) has 2\ :sup:`s` subnetworks of
*n* = 256/2\ :sup:`s` ports.
Subnetwork *b* of level *s* has children 2\ *b* (upper) and 2\ *b*\ +1
(lower) at level *s*\ +1.
Its input stage is stage *s* and its output stage is stage 14-\ *s*.
Local switch *j* of subnetwork *b* is switch *b*·(*n*/2)+\ *j* of its stage.
Level 7 has subnetworks of two ports, which are the 128 switches of the
centre stage 7.

The wires between stages are numbered by position.
Subnetwork *b* of level *s* occupies positions *b*·\ *n* to
*b*·\ *n*\ +\ *n*\ -1, so its upper child starts at *b*·\ *n* and its lower
child at *b*·\ *n*\ +\ *n*/2.

Only network outputs 0 to 63 drive trace lanes, so the tile builds only their
fan-in cone.
All 128 switches of stages 0 to 7 exist, with only output 0 of each centre
switch used.
Stage 8 has 64 switches (local switch 0 of each level-6 subnetwork, output 0
only), and stages 9 to 14 have 32 switches each (in stage 14-\ *s*, local
switches 0 to 32/2\ :sup:`s`\ -1 of each subnetwork of level *s*).
That is 1280 stored setting bits.
Settings of switches outside the cone are accepted and dropped.

Settings words
^^^^^^^^^^^^^^

A tile takes its settings as 30 words of 64 bits.
Word address 2\ *g*\ +\ *h* holds stage *g*, half *h*, and bit *i* of the word
is the setting of switch 64\ *h*\ +\ *i* of that stage.

Tile pipeline and swap
----------------------

The tile has four ranks.

.. list-table::
   :header-rows: 1

   * - Rank
     - Flops
     - Place
   * - input rank
     - 256
     - outer edge, on ``proc_data``
   * - centre rank
     - 128
     - after stage 7, output 0 of each centre switch
   * - output rank
     - 64
     - inner edge, on ``trace_lane``
   * - settings input rank
     - 71
     - inner edge, on ``cfg_valid``, ``cfg_addr``, ``cfg_data`` and ``cfg_swap``

Every stored setting has a shadow flop and an active flop.
A settings write loads one shadow word one cycle after it arrives, through a
clock gate enabled by the decoded address.
The registered swap enables the clock gate of every active group for one
cycle, so every active flop loads its shadow on the same edge.
A write and a swap that arrive in the same cycle take effect together: the
active flops load the shadow contents from before the write.
A reset loads 0 into every active flop, so that after reset lane *k* of a tile
watches its input *k*.
Shadow flops are not reset.

Stages 0 to 7 use the active settings between the input rank and the centre
rank, and stages 8 to 14 between the centre rank and the output rank.
The sample that sits in the centre rank when the active settings change is
routed with old settings in its first half and new settings in its second
half.
Its lanes are undefined, and the swap reply names the step after it.

Latency
-------

A sample on ``proc_data`` in step *k* is captured by the tile's input rank,
passes the centre rank and the output rank, then three ``trace_pipe`` ranks
along the spine, the last at the east edge.
It leaves on ``trace_lane`` six cycles later, together with
``trace_step`` = *k*.
Every lane passes the same six registers, so the latency is equal on every
lane.
The specification allows 13 cycles, so seven more ranks can be added where
timing needs them.

Route engine
------------

A route engine computes the settings of its share of tiles.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
   * - 1
     - tiles 0-7
     -
     -
     -
   * - 2
     - tiles 0-3
     - tiles 4-7
     -
     -
   * - 3
     - tiles 0-2
     - tiles 3-5
     - tiles 6-7
     -
   * - 4
     - tiles 0-1
     - tiles 2-3
     - tiles 4-5
     - tiles 6-7

An engine works through its tiles in increasing order.
It has two 256x32 SRAMs, the forward table (input to output) and the inverse
table (output to input).

Repeat check
^^^^^^^^^^^^

A select first checks every tile's part of the set for a repeated source
index.
Each engine checks its own tiles, one entry per cycle into a 256-bit used map,
about 64 cycles a tile.
Routing starts only when every engine has passed all its tiles.

Permutation load
^^^^^^^^^^^^^^^^

The tile's permutation *p* maps each network output *o* to the input *p*\ [*o*]
that it carries.
Outputs 0 to 63 carry the set's 64 entries of the tile (lane *o* watches input
*p*\ [*o*]).
Outputs 64 to 255 carry the unselected inputs in increasing order.

At level 0 each table word holds the entries of ports 2\ *j* and 2\ *j*\ +1 in
bits 7:0 and 15:8 of word *j*.
The inverse word *j* is {*p*\ [2\ *j*\ +1], *p*\ [2\ *j*]}.
The forward word *j* is {*f*\ [2\ *j*\ +1], *f*\ [2\ *j*]}, where
*f*\ [*i*] is the output that carries input *i*.

The SRAMs have no write mask, and a selected input's forward entry is known
only from the lane that names it.
The load therefore runs in two passes.

1. Scatter (64 cycles): for each lane *o* in order, the engine writes *o* to
   the forward SRAM at address *p*\ [*o*], sets bit *p*\ [*o*] of the used map,
   and writes the inverse words of lanes 0 to 63 as pairs complete.
2. Gather (192 cycles): for each input pair *j* in order, the engine reads
   back the scratch entries of the selected inputs 2\ *j* and 2\ *j*\ +1, takes
   the unselected ones from a running count (64 plus the number of unselected
   inputs below), and writes forward word *j*.
   Word *j* lies below the scratch addresses still to be read, so nothing is
   overwritten before it is read.
   The inverse fill words 32 to 127 are written in the same pass.

Looping algorithm
^^^^^^^^^^^^^^^^^

The engine then sets the switches level by level, from level 0 (256 ports) to
level 6 (4 ports).
At level *s* the tables are read from bank *s* mod 2 (address bit 7) and the
next level's tables are written to the other bank.

At level *s* ≥ 1, word *P*·\ *n*\ +\ *x* of a bank holds entry *x* of the
upper child (bits 7:0) and of the lower child (bits 15:8) of parent
subnetwork *P* at level *s*-1, where *n* is the child's size.
Entries are local port numbers.

A loop starts at the lowest input switch *j*\ :sub:`0` of the level that is
still unset, taken from a priority encoder on the registered map of set
switches.
That switch is set straight, so its local input *a* = 2\ *j*\ :sub:`0` goes to
the upper child.
Then the engine alternates two table steps, one per cycle.

* Forward step: read *o* = *f*\ [*a*].
  Output switch *o*/2 is set to *o* mod 2, so that *o* comes from the upper
  child.
  The partner output *o* xor 1 must come from the lower child, and its
  address goes to the inverse SRAM in the same cycle.
* Inverse step: read *a'* = *p*\ [*o* xor 1].
  Input switch *a'*/2 is set to 1 - (*a'* mod 2), so that *a'* goes to the
  lower child.
  If *a'*/2 is *j*\ :sub:`0`, the loop is closed and the restart select
  presents the next unset switch's forward address in the same cycle.
  Otherwise the partner input *a* = *a'* xor 1 goes to the upper child and its
  address goes to the forward SRAM.

Each step sets one switch and finds two entries of the next level's tables.
A path from input *a* to output *o* through the upper child gives
*f*\ :sub:`upper`\ [*a*/2] = *o*/2 and *p*\ :sub:`upper`\ [*o*/2] = *a*/2.
Both entries of a next-level word become known in the same loop iteration, so
the words are written whole, in the cycles in which their SRAM is not read.
Words still pending when a loop closes drain through a one-word queue for
each SRAM into the free cycles of the next loop, so a new loop costs no
cycle.

At level 6 the children are the centre switches, which are set directly from
the level's results: centre switch 2\ *b* (upper child of subnetwork *b*)
is set when the path through it connects its input 0 to its output 1 or its
input 1 to its output 0, and likewise the lower child 2\ *b*\ +1.
No table is written at level 6.

Every level takes 256 steps: a subnetwork of *n* ports has *n*/2 input and
*n*/2 output switches, and each step sets one of them.
Sets whose lanes watch a contiguous block of inputs close a loop every two
steps, 128 loops at a level, which is the case that the free restart serves.

Settings buffer
^^^^^^^^^^^^^^^

The settings of a level collect in a 384-bit buffer: 128 bits of the input
stage, 128 of the output stage, and at level 6 also 128 of the centre stage.
At the end of a level the buffer is copied to a send register, and its four
words (six at level 6) leave on the row's settings bus while the next level
runs.
A tile takes 30 words.

Swap time
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - repeat check
     - about 64 a tile
   * - load (scatter and gather)
     - about 260 a tile
   * - looping, 7 levels of 256 steps
     - 1,792 a tile, plus a few at each level end
   * - tile total after the check
     - about 2,100

An engine with *t* tiles takes about *t* · 2,164 cycles.
With two engines a full route takes about 8,700 cycles, against the
specification's 21,000/``ENGINES`` = 10,500.
With one engine it takes about 17,300 (limit 21,000), with three 6,500
(limit 7,000) and with four 4,300 (limit 5,250).

The table-step loop
^^^^^^^^^^^^^^^^^^^

The table step is the engine's critical loop: SRAM clock-to-output, byte
select, partner bit, address mapping, restart select, BIST multiplexer and
setup, in one 943 ps cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - ps at SS
   * - SRAM clock-to-output, typical view plus 10% derate
     - 240
   * - byte select and partner bit
     - 60
   * - loop-closed compare and restart select
     - 110
   * - address mapping
     - 60
   * - BIST multiplexer
     - 30
   * - wire
     - 60
   * - SRAM address setup
     - 55
   * - uncertainty
     - 30
   * - total
     - 645

The remaining 300 ps covers hold buffers on the SRAM address pins.
The logic is placed between its two SRAMs.

Settings transport and swap
---------------------------

Each tile row has a registered settings bus along its half of the spine
(valid, tile, address, 64 data bits).
A round-robin arbiter on each row bus takes words from the engines that serve
that row, and holds a word until it is granted.
``route_ctrl`` counts the words granted and delivered, and issues the swap
only when every word of the accepted route has reached its tile.
The swap leaves ``route_ctrl`` through a pipeline of the same depth to every
tile, so it lands on the same edge in all eight.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 0.943 ns (1.06 GHz); 10 ns in scan shift
     - every register but the TAP's, all SRAMs
   * - ``tck``
     - 40 ns (25 MHz)
     - the TAP

The two clocks are asynchronous.
The BIST start bit enters the core through ``sync_2ff``, and the SRAM number
travels with it as qualified data that is stable before start rises.
The done bit comes back through a two-flop synchronizer in the TAP, and fail
and the SRAM number of the run are stable before done rises.
A core reset clears that synchronizer at once, before the BIST controller
clears fail and the number, and a ``reset_sync`` of its own on ``tck``
releases it.

``rst_n`` is asserted asynchronously and released through ``reset_sync``.
Every register of the ``clk_core`` domain takes a synchronous reset from a
registered copy of its output: one register for the head's units, two along
the spine for the step counter, the settings fanout and the swap pipeline,
and two for the tiles.
No path from the ``rst_n`` pin therefore reaches past the synchronizer's
neighbours in the head.
Only the stream ports take the synchronizer's output itself, so that
``pkt_in_tready`` and ``pkt_out_tvalid`` fall as soon as the reset is
asserted.
The command port opens three cycles after the release, once every unit is
out of reset.
The minimum length of 16 cycles covers the synchronizer (2 cycles), the tile
fanout (2), one clock edge at every register, the BIST start synchronizer (2)
and the six-cycle trace pipeline, with margin.
``trst_n`` resets the TAP asynchronously.
Its minimum length of two ``tck`` cycles lets the core domain see the start
bit fall, which takes at most three ``clk_core`` cycles, long before the
reset ends.
With ``test_mode`` high, ``reset_sync`` passes ``rst_n`` straight through, so
that scan controls the reset.

The ``clk_core`` tree starts at the west pin on the spine's centre line.
Its trunk is a binary tree over six taps (the store zone, the table-step
zone and the four tile columns), each branch point midway across the taps
that it feeds, so every tap lies about as far from the pin as the
easternmost.
The trunk runs on double-width, double-spacing wires with a BUFx16f at
least every 100 um.
A tile's registers lie about 180 ps (SS) behind its clock pin, so each
column's two tile pins hang on their own tap one trunk stage ahead of the
column tap, and the spine registers need only a shallow tree.
Delay buffers in front of the early taps bring every tap's mean register
arrival, a tile's pins counted with their insertion delay, to that of the
latest at SS and FF.
The SRAM clock pins hang on the leaf net of the nearest register, and
``tck`` has a small tree of its own in the head.
The latency at the registers is about 640 ps at SS.

Scan and test
-------------

The design has three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``clk_core`` at 10 ns
   * - ``mbist``
     - functional, with the SRAMs on the BIST multiplexers

Each tile has eight scan chains, stitched by location after a first global
placement, each ending in a lockup latch.
The top has eight chains.
Chain *k* runs from ``scan_in``\ [*k*] through chain *k* of tiles 0, 1, 2, 3,
7, 6, 5 and 4, east along the north row and back west along the south row,
then through the top's own segment to ``scan_out``\ [*k*].
Every tile chain enters and leaves at the west end of the tile's inner edge,
so each hop spans one tile column, and the top's segment ends each chain in a
rising-edge flop beside the port.
Clock gates pass the clock while ``scan_en`` is high, and the SRAMs are held
disabled in shift mode.
In func and mbist the hops into the tiles are false paths: with ``scan_en``
low a tile's ``scan_in`` reaches no register and no output, which the tile's
equivalence proof against an RTL that never reads ``scan_in`` shows.
Shift mode times them.
The scan ports stand in the RTL, with the tile's ``scan_out`` tied low, so
that the hardened views and the RTL have the same ports.

Power
-----

C4 bumps on a 50 um square grid, VDD and VSS alternating, are the only feed
points.
M9 and M8 straps run through the bump columns and rows and carry the die's
current, and M7 straps at a finer pitch take it down to the tiles' M6 pins and
to the top's own grid.
The Benes crossings need the horizontal tracks of M4 and M6, so both levels
feed their cells mainly through vertical M5 straps, and the tile's sparse M6
straps form its power pins.
Straps stop at each sensor keep-out, and the cells around it are fed from the
sides.

The specification limits the static drop to 3% at 1.25 times the peak
workload's power.
Static drop scales with current, so that is 3% / 1.25 = 2.4% at the
workload's own power, which is what sign-off measures.
It is shared as 0.6% inside the tile and 1.8% from the bumps to the tile pins
and the top's cells.
The top is judged from the real bump sites, with each tile drawing its own
run's power and each SRAM its Liberty power plus 8 mW (256x256) or 2 mW
(256x32).
Power is taken over the peak phase of the bench's workload run, in which
every processor output toggles while the engines route a set and load it.
The tile's window is the part of that phase in which tile 0 loads its own
settings, and the bench prints both windows.
The tile is judged once for each distinct pattern of top-grid feed points
over an instance, mirroring included.

Tile port budgets
-----------------

Every tile budget counts from the tile's reference point, the mean
``clk_core`` arrival at the tile's registers.
The top's clock tree must make that equal to the mean arrival at the top's own
registers, within 15 ps.
A register-to-register cycle leaves 943 - 30 = 913 ps after the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Max
     - Min
     - Derivation
   * - ``proc_data``
     - outer
     - 420 ps
     - -10 ps
     - the top's 380 ps at its port, which lies right over the tile pin, plus
       about 25 ps for the top's port buffer and wire, plus 15 ps of skew;
       the minimum is the buffer at FF (8 ps) less the skew
   * - ``cfg_*``, ``cfg_swap``, ``rst_n``
     - inner
     - 450 ps
     - 0
     - spine registers beside the tile column: clock to output, spine wire
       and skew; the tile keeps 463 ps for its input buffers, enable and
       reset trees and setup
   * - ``trace_lane``
     - inner
     - 450 ps
     - 0
     - the first ``trace_pipe`` rank on the spine: wire, buffer, setup and
       skew; the tile keeps 463 ps for clock to output and its path to the pin
   * - ``scan_en``, ``test_mode``
     - inner
     - 450 ps
     - 0
     - static in each mode, timed like the settings so that ``scan_en`` gets a
       buffer tree
   * - ``scan_in``
     - inner
     - 650 ps (func), 2 ns (shift)
     - 0
     - in func mode the previous chain's lockup latch launches on the falling
       edge: 472 + 50 (latch) + 40 (tile path) + 60 (spine hop) = 622 ps
   * - ``scan_out``
     - inner
     - 250 ps (func), 2 ns (shift)
     - 0
     - the hop and the next tile's path to its first flop, about 120 ps

Sizes
-----

Cells are counted at the first synthesis of each level, with registers kept
by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate in the specification
     - First synthesis
     - Registers
   * - ``trace_tile``
     - 26,000
     - 8,240
     - 3,079 (1,280 shadow, 1,280 active, 519 rank and settings input)
   * - ``trace_router`` (own logic, ``ENGINES`` = 2)
     - 15,000
     - 31,283
     - 8,594

The top's count includes about 7,200 inverters that restore the true output
of the kit's flip-flops, which have only an inverted output.
Each route engine costs about 7,400 cells at the top (21,775 cells with one
engine), so three engines would take the top to about 36,500 cells.

``ENGINES`` stays at 2.
That gives the six SRAMs of the specification (two store SRAMs and two table
SRAMs for each engine), and no engine count brings the cell total near the
specification's estimate of about 223,000: two engines give about 145,000
routed cells (eight tiles of about 12,400, and the top's 45,400), and four
would add about 15,000 cells and four SRAMs.
The estimates are therefore corrected to the measured sizes, with no logic
added or removed to reach a figure.

.. list-table:: Corrected planned sizes
   :header-rows: 1

   * - Level
     - Planned cells
   * - ``trace_tile``
     - 8,300 synthesized, about 12,400 routed with scan, tree, repair and
       hold buffers
   * - ``trace_router`` own logic
     - 31,000 synthesized
   * - whole router
     - about 145,000 routed, six SRAMs

Floorplan
---------

The die is a rectangle of 628.992 x 120.96 um.
The spine runs along its centre line from west to east between the two tile
rows, and widens at its west end into a head that spans the die's full
height.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Derivation
   * - tile
     - 112.59 x 37.53 um (3:1)
     - first synthesized area 1,367.8 um\ :sup:`2` times 1.41 for scan,
       repair, tree and hold buffers (measured on the first routed tile),
       over 50%, gives 3,857 um\ :sup:`2` of core; with a 1.08 um core
       margin that is 112.59 x 37.53 um
   * - channel between tile columns
     - 5.778 um
     - 5.4 um rounded up to the 0.432 um grid that lines the tiles' pin tracks
       up with the top's; the specification allows 10 um
   * - outer edge margin
     - 2.7 um
     - a 1.08 um core margin and five rows for the processor output port
       buffers above a one-row halo
   * - spine
     - 40.5 um (150 rows)
     - about 600 east-west wires at its widest (528 trace wires, or the
       settings words of the tiles further east, plus swap, reset and scan
       hops) on half the tracks of M4 and M6 (36.5 tracks per um) need 33 um,
       and the spine registers about four more at half density
   * - head
     - 159.408 um wide
     - port and TAP zone 12.96 um, the two 33.25 um store SRAMs facing each
       other across a 16.2 um store zone, and one engine column with both
       engines' table SRAMs facing each other across a 27 um table-step
       zone, each macro with a 2.16 um halo

Tile *t* sits in column *t* mod 4 from the west, with columns starting at
x = 159.4, 277.8, 396.1 and 514.5 um.
Tiles 0 to 3 face north with their outer edge 2.7 um below the die's north
edge, and tiles 4 to 7 are their mirror image about the spine (MX).
Each ``proc_data`` pin sits directly over its tile pin, and the trace lanes
and ``trace_step`` leave on the east edge within the spine.
Store SRAM 0 (MY) and SRAM 1 (R0) sit on the centre line with their pins
towards the store logic.
Engine 0's forward (MY) and inverse (R0) SRAMs sit in the north half and
engine 1's (R180 and MX) in the south half, pins facing their table-step
logic.
Each tile's sensor keep-out, 10 x 10 um at its outer east corner, holds no
cells and no metal below M8 at both levels.

The routed tile is held to 50% utilization within one point either way,
which is about one row of the outline.
When a routed pass lands outside that band, the outline is corrected from
the routed area and the flow is run again.

The tile's power grid has M1 rails doubled on M2, vertical M5 straps at a
5.4 um pitch that carry the current, and four pairs of horizontal M6 straps
at an 8.64 um pitch, centred in its core height with 4.5 um above and below,
that form its power pins.
The top adds M5 straps at 2.7 um, sparse M6 straps in the spine, M7 straps at
2.7 um, and pairs of 1.6 um M8 and M9 straps every 6.25 um, one pair centred
on each bump row and column of the 50 um grid.
Each bump feeds every strap of its net that lies wholly under its 16 um
pad.

RTL freeze
----------

The RTL is frozen at commit ``26343fb``, the last change to ``rtl/``.
Both releases are built from it.
The two changes after the earlier freeze at ``32616af`` each mend a fault
that a directed test showed against the interface specification:

* ``3c99ce3``: a set write refused with ERR_SET_BUSY or BUSY whose
  ``pkt_in_tlast`` came on the wrong beat got ERR_LENGTH but kept its set's
  written mark (``make test-busy-write``).
* ``26343fb``: an MBIST_STATUS capture soon after a core reset could read
  done with the fail bit and SRAM number already cleared (``make test-bist``).

The change at ``32616af`` drives the reply stream from one output register
loaded by registered pointers, because the first routed top failed setup at
SS from ``pkt_out_tready`` into the reply queue's beat registers.
Any later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded with it.
