Clingfish-VR interface specification
====================================

This document gives what you see at the ports of ``trace_router`` and
``trace_tile``: signals, clocks and resets, the packet formats, the
registers that the packets and the test access port reach, and the outcome
wherever two requests meet on one resource.
Numbers are decimal unless written as hexadecimal (0x...).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``proc_data``
     - in
     - 2048
     - ``clk_core``
     - bit 256\ *t*\ +\ *i* is input *i* of tile *t*
   * - ``trace_lane``
     - out
     - 512
     - ``clk_core``
     - bit 64\ *t*\ +\ *k* is lane *k* of tile *t*
   * - ``trace_step``
     - out
     - 16
     - ``clk_core``
     - step tag of the sample on ``trace_lane``
   * - ``pkt_in_tdata``, ``pkt_in_tvalid``, ``pkt_in_tlast``
     - in
     - 64, 1, 1
     - ``clk_core``
     - command stream
   * - ``pkt_in_tready``
     - out
     - 1
     - ``clk_core``
     - command stream ready
   * - ``pkt_out_tdata``, ``pkt_out_tvalid``, ``pkt_out_tlast``
     - out
     - 64, 1, 1
     - ``clk_core``
     - reply stream
   * - ``pkt_out_tready``
     - in
     - 1
     - ``clk_core``
     - reply stream ready
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port, 40 ns
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk_core``
     - scan chains

``scan_en`` and ``test_mode`` are static in functional operation.
In scan test, ``scan_en`` changes only while ``clk_core`` runs at the 10 ns
shift period, and no at-speed capture follows the last shift edge.
The tester must change it no earlier than a ``clk_core`` edge and no later
than 4 ns after it, measured at the reference point of the port budgets (the
mean clock arrival at the top's port registers).
Sign-off's shift mode times the ``scan_en`` tree to every scan flop with
that budget at SS and FF, and the tile takes 5 ns at its pin.

Both streams follow AXI4-Stream: a beat moves on a rising edge of
``clk_core`` at which ``tvalid`` and ``tready`` are both high.

Trace output
------------

The router samples ``proc_data`` on every rising edge of ``clk_core``.
The step counter counts these edges from 0 after reset, wrapping at 65536.
The sample taken in step *k* appears on ``trace_lane`` six cycles later, with
``trace_step`` = *k*.
Lane 64\ *t*\ +\ *k* carries ``proc_data``\ [256\ *t*\ +\ *e*], where *e* is
entry 64\ *t*\ +\ *k* of the active probe set.
There is no back-pressure.

After a core reset every tile routes its input *k* to its lane *k*, so
``trace_lane``\ [64\ *t*\ +\ *k*] = ``proc_data``\ [256\ *t*\ +\ *k*].
For the first nine cycles after ``rst_n`` rises, ``trace_lane`` is undefined
and ``trace_step`` is 0, and the tenth cycle carries step 0.
When ``rst_n`` rises close to a ``clk_core`` edge, this takes one cycle longer.

A swap changes all 512 lanes on the same step.
The swap reply gives the step tag *N* of the first sample that is routed
wholly by the new set.
Samples of steps *N*-2 and earlier are routed wholly by the old set, and the
lanes of step *N*-1 are undefined.

Commands
--------

A command is one packet on the command stream, ended by ``pkt_in_tlast``.
Its first beat is the header.
The router carries out one command at a time, in order, and starts each once
it has formed the reply to the one before.
Meanwhile its input buffer takes up to two beats of the commands that follow.
The command rules below apply at the moment a command starts.

.. list-table:: Command header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode
   * - 55:48
     - tag, returned in the reply
   * - 44:40
     - set number (0 to 31)
   * - others
     - ignored

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Command
     - Beats
     - Job
   * - 0x01
     - set write
     - 65
     - writes probe set *s*: the header, then 64 data beats
   * - 0x02
     - select
     - 1
     - checks set *s* and routes it into the tiles' shadow settings
   * - 0x03
     - swap
     - 1
     - makes the routed set active in all tiles on one step
   * - 0x04
     - status
     - 1
     - reads the router's state

A probe set holds 512 source indices, one for each lane.
Data beat *d* (0 to 63) of a set write holds entries 8\ *d* to 8\ *d*\ +7,
entry 8\ *d*\ +\ *m* in bits 8\ *m*\ +7 to 8\ *m*.
Entry 64\ *t*\ +\ *k* is the input of tile *t* (0 to 255) that lane *k* of tile
*t* watches.
Within a tile, no two lanes may watch the same input.

Replies
-------

Every command gets exactly one reply packet, and replies leave in command
order.
Replies wait while ``pkt_out_tready`` is low.
The router holds at most two replies; while both places are full it takes no
new command beat.

.. list-table:: Reply first beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode of the command
   * - 55:48
     - tag of the command
   * - 47:40
     - status code
   * - 39:0
     - payload, 0 unless stated

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - OK
     - done as asked
   * - 0x01
     - ERR_OPCODE
     - unknown opcode; the packet was discarded
   * - 0x02
     - ERR_LENGTH
     - ``pkt_in_tlast`` came on the wrong beat; the packet was discarded up to
       its last beat
   * - 0x03
     - ERR_SET_BUSY
     - set write to the set being checked or routed; the data was discarded
   * - 0x04
     - ERR_REPEAT
     - select of a set that repeats an index within a tile
   * - 0x05
     - ERR_NO_ROUTE
     - swap with no complete, accepted route since the last swap
   * - 0x06
     - ERR_UNWRITTEN
     - select of a set that is not written
   * - 0x07
     - BUSY
     - memory BIST owns the SRAMs, or a select arrived during a check or a
       route

The reply to a status read that gets OK is three beats, and every other
reply is one beat.

.. list-table:: Reply payloads
   :header-rows: 1

   * - Command
     - Status
     - Payload
   * - select
     - ERR_REPEAT
     - bits 2:0 the lowest tile with a repeat, bits 15:8 the index at the
       first lane of that tile that repeats an earlier lane
   * - swap
     - OK
     - bits 15:0 step tag *N* of the first sample routed wholly by the new set
   * - status
     - OK
     - see below

.. list-table:: Status reply
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 39:35
     - active set (the set of the last swap)
   * - 0
     - 34:30
     - selected set (the set of the last accepted select)
   * - 0
     - 29
     - a swap has taken place since reset
   * - 0
     - 28:26
     - route state: 0 idle, 1 checking, 2 routing, 3 ready, 4 rejected, 5 BIST
   * - 0
     - 25:22
     - number of route engines
   * - 0
     - 15:0
     - step tag *N* returned by the last swap
   * - 1
     - 31:0
     - written map, bit *s* set when set *s* is written
   * - 1
     - 63:32
     - cycles of the last complete route, from the select's acceptance to the
       last settings word's delivery
   * - 2
     - 31:0
     - table steps of the last complete route, over all engines
   * - 2
     - 63:32
     - table cycles of the last complete route: for each loop, the cycles from
       its first table read to its last, both included, summed over loops and
       engines

Command rules
-------------

Set write
^^^^^^^^^

An accepted set write first marks the set unwritten.
The router stores the data four beats to an SRAM word, and marks the set
written when its last data beat, with ``pkt_in_tlast``, is stored.
It then replies OK.
A command whose ``pkt_in_tlast`` comes on the wrong beat gets ERR_LENGTH in
every state, ahead of ERR_SET_BUSY and BUSY.
A set write so ended leaves its set unwritten.

A set write that names the set being checked or routed gets ERR_SET_BUSY.
Its data is discarded, and the set keeps its data and its written mark.
A set write to any other set, the active one and a routed one included, goes
ahead during a route.
The engines' reads of the store come first, and a set write waits for a free
SRAM cycle with ``pkt_in_tready`` low.

Select
^^^^^^

A select of an unwritten set gets ERR_UNWRITTEN.
A select during a check or a route gets BUSY, whether or not its set is
written, and leaves that check or route unchanged.
Otherwise the router accepts the select, drops any complete route that has
not been swapped in, and checks every tile's part of the set for a repeated
index.
If any tile repeats an index, the reply is ERR_REPEAT, the route state
becomes rejected, and no shadow setting changes.
If no tile does, the reply is OK, and the engines route the set into the
tiles' shadow settings.
The route is complete when every settings word has reached its tile.
The route state is then ready.

Swap
^^^^

A swap in the ready state makes the routed set active in all tiles on one
step, and replies OK with the step tag *N*.
A swap that arrives during a route waits for the route to complete, then acts
as in the ready state.
Commands behind it wait until its reply.
A swap in any other state gets ERR_NO_ROUTE and changes nothing: after a
rejected select, after a previous swap with no select since, and after reset.

Status
^^^^^^

A status read is answered in every state, BIST included.

Memory BIST
-----------

The BIST tests one SRAM a run with March C- (about 10 x 256 SRAM cycles at
``clk_core``).
You start it through the TAP.

.. list-table:: SRAM numbers
   :header-rows: 1

   * - Number
     - SRAM
   * - 0
     - probe store, tiles 0 to 3
   * - 1
     - probe store, tiles 4 to 7
   * - 2\ *e*\ +2
     - forward table of engine *e*
   * - 2\ *e*\ +3
     - inverse table of engine *e*

A rising start bit requests a run.
The request waits until the router is idle: no check, route or waiting swap,
no set write open and no store write pending.
Set writes sent back to back keep the request waiting, so you must pause the
command stream to start a run.
From the grant on, set writes, selects and swaps get BUSY, and their data is
discarded.
When the run ends, every set is marked unwritten and any complete route that
has not been swapped in is dropped, because the SRAMs were overwritten.
The route state is then idle.
The active settings in the tiles, and so the trace lanes, are unaffected.

The start bit must fall and rise again to request another run.
A falling start bit aborts a run, or a request that waits, and clears done and
fail.
A run aborted after its grant also marks every set unwritten, drops a
complete route that has not been swapped in, and leaves the route state idle.
A start bit with an SRAM number above the last SRAM (5 with two engines)
requests nothing.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
Test-Logic-Reset loads IDCODE.
Test-Logic-Reset reached through ``tms`` also clears MBIST_CTRL, at the first
rising ``tck`` edge spent in that state.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x1C1F5001
   * - 0x8
     - MBIST_CTRL
     - 5 bits: bit 0 start, bits 4:1 SRAM number
   * - 0x9
     - MBIST_STATUS
     - 6 bits, read only: bit 0 done, bit 1 fail, bits 5:2 SRAM number of the
       run
   * - 0xF and others
     - BYPASS
     - 1 bit

Data and instruction registers shift towards bit 0: ``tdi`` enters at the
most significant bit and bit 0 leaves on ``tdo``, so the least significant bit
comes out first.
MBIST_CTRL takes its new value on the rising ``tck`` edge that leaves
Update-DR, not on the falling edge within it as IEEE 1149.1 has it, and
reads back its value at Capture-DR. No port shows the difference.
MBIST_STATUS is loaded at Capture-DR.
Done, fail and the SRAM number of the run read 0 until a run ends, and fail is
stable whenever done is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 ``clk_core`` cycles
     - everything in the ``clk_core`` domain: tiles (active settings to
       straight), packet port, route control and engines, step counter and
       trace pipeline, BIST controller
   * - ``trst_n``
     - 2 ``tck`` cycles (80 ns)
     - the TAP: state Test-Logic-Reset, instruction IDCODE, MBIST_CTRL to 0

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, and the tiles see it through a registered fanout.
While ``rst_n`` is low and for the cycles in which its release travels to
every unit, ``pkt_in_tready`` and ``pkt_out_tvalid`` are low.
A command beat offered in the first cycle in which ``pkt_in_tready`` is high
is taken.
A core reset marks every set unwritten, aborts a BIST run, and leaves no route.
It sets the status reply's active set, selected set, swap flag and *N* to 0.

A core reset alone leaves the TAP as it is.
After it, the BIST controller ignores the start bit until it has seen the bit
low, so a start bit that stays high across the reset requests no run.
A start bit that rises within three ``clk_core`` cycles after ``rst_n``
rises is ignored too, and one that rises within five may be.
An ignored start bit must fall and rise again to request a run.

A TAP reset alone clears the start bit.
The core domain sees it fall within three ``clk_core`` cycles, which aborts a
running BIST run and clears done and fail.
The core domain is otherwise unaffected.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top
   * - ``proc_data``
     - in
     - 256
     - processor outputs
   * - ``trace_lane``
     - out
     - 64
     - network outputs 0 to 63, from the output rank
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 64
     - shadow settings write: word ``cfg_addr`` (stage ``cfg_addr``/2, half
       ``cfg_addr`` mod 2)
   * - ``cfg_swap``
     - in
     - 1
     - swap pulse
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

A sample on the tile's ``proc_data`` at edge *E* appears on its
``trace_lane`` after edge *E*\ +2.
A write at edge *E* (``cfg_valid`` high) loads its shadow word at edge
*E*\ +1.
A swap at edge *E* loads every active setting at edge *E*\ +1, and the sample
captured at edge *E* is the mixed one.
Word addresses 30 and 31 are ignored.
