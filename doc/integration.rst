Clingfish-VR integration notes
==============================

Clingfish-VR release 1.1 is the trace visibility router of the emulation
processor chip, built in ASAP7 as one hard macro (``trace_router``).
It contains eight identical hardened tiles (``trace_tile``) in two rows of
four, mirrored about a central spine, and a head at the west end that holds
the packet port, the test access port, the probe-set store and the route
engines with their six SRAMs.
The processor array abuts the north and south edges, the trace serializers
take the lanes on the east edge, and the host link and tester reach the west
edge.
What the ports do is given in the interface specification, and the design
itself in the implementation plan.

Measured figures stand in tables with a Run column, which names the sign-off
run or check that produced each one.
The runs are kept in the project's run records, and every figure comes from
the released layouts.
Release 1.1 is the top as the release's flow lays it out, with a hold ECO
on the routed database that adds 941 delay cells and moves no other cell,
clock buffer or pin (record 021).

Outline and placement
---------------------

The macro is a rectangle of 628.992 x 120.96 um with its origin at the lower
left corner, and you place it unrotated (R0), so that the tile rows face the
processor array to the north and south.
The core is inset by 1.08 um on every side.
Tiles route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only the
supply grid.

Each tile is 112.59 x 37.53 um.
Its outer long edge, where ``proc_data`` enters, lies 2.7 um inside the die
edge, and the 40.5 um spine between the rows carries the lanes to the east.
Tile columns are 118.368 um apart, which leaves 5.778 um between tiles.
The table gives each tile's lower left corner in the macro.

============  ===================  ===========  =============================
Instance      Lower left (um)      Orientation  ``proc_data`` bits
============  ===================  ===========  =============================
``u_tile_0``  159.408, 80.730      R0           0 to 255
``u_tile_1``  277.776, 80.730      R0           256 to 511
``u_tile_2``  396.144, 80.730      R0           512 to 767
``u_tile_3``  514.512, 80.730      R0           768 to 1023
``u_tile_4``  159.408, 2.700       MX           1024 to 1279
``u_tile_5``  277.776, 2.700       MX           1280 to 1535
``u_tile_6``  396.144, 2.700       MX           1536 to 1791
``u_tile_7``  514.512, 2.700       MX           1792 to 2047
============  ===================  ===========  =============================

The macro has 2,735 signal pins and the VDD and VSS grid.
Every ``proc_data`` pin sits on the die edge directly over the tile pin that
it feeds, so the wire from the processor array should arrive on M5 at the
pin's x position.
The lanes and the step tag leave east within the spine, the north row's
lanes above the south row's.
The east and west pins alternate between M4 and M6 on their own tracks
(0.096 um apart on M4, 0.128 um on M6).
The table groups the pins by bus, and the LEF gives every pin's exact
shape.

==============================================  =====  =====  ======  ====================  ================================
Pins                                            Side   Count  Layer   Span (um)             Pitch
==============================================  =====  =====  ======  ====================  ================================
``proc_data[1023:0]`` (tiles 0 to 3)            north  1,024  M5      x 161.388 to 615.084  0.384 um, 0.432 um at 56 places,
                                                                                            in index order west to east
                                                                                            over each tile
``proc_data[2047:1024]`` (tiles 4 to 7)         south  1,024  M5      same x as north       same as north
``trace_lane[255:0]`` (tiles 0 to 3)            east   256    M4, M6  y 64.528 to 80.172    M4 and M6 tracks
``trace_step[15:0]``                            east   16     M4, M6  y 59.532 to 61.456    M4 and M6 tracks
``trace_lane[511:256]`` (tiles 4 to 7)          east   256    M4, M6  y 40.848 to 56.652    M4 and M6 tracks
``scan_out[7:0]``                               west   8      M4, M6  y 39.852 to 40.236
``clk_core``                                    west   1      M4      y 60.492              on the spine centre line
``scan_en``, ``test_mode``                      west   2      M4, M6  y 62.316 and 62.352
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``  west   5      M4, M6  y 66.060 to 67.884
``rst_n``, ``scan_in[7:0]``                     west   9      M4, M6  y 69.008 to 81.040    ``rst_n`` at 69.008, ``scan_in``
                                                                                            from 80.656
``pkt_in_*``                                    west   67     M4, M6  y 74.768 to 91.500
``pkt_out_*``                                   west   67     M4, M6  y 102.636 to 113.868
==============================================  =====  =====  ======  ====================  ================================

Power
-----

The router has one supply domain, VDD and VSS at 0.7 V, and no power pads or
ring of its own.
C4 bumps on a 50 um square grid, VDD and VSS alternating, are its only feed
points, and the chip must place them at these sites:

* 13 columns at x = 14.496 + 50\ *c* um (*c* = 0 to 12) and 3 rows at
  y = 10.48, 60.48 and 110.48 um, 39 bumps in all, each with a 16 um pad.
* A bump is VDD where *c* plus its row number (0 to 2, from the south) is
  even, and VSS otherwise, which gives 20 VDD and 19 VSS bumps.
* Each bump lands on the M9 straps of its net that lie wholly under its pad.
  The macro draws no bump or pad shapes.

The grid carries the current down from the bumps as follows.

=======  ===========  ========================  ===================  =================================================
Layer    Direction    Width                     Pitch                Role
=======  ===========  ========================  ===================  =================================================
M9       vertical     1.6 um, pairs 1.2 um      6.25 um a pair       a pair centred on each bump column and seven
                      apart                                          between, across the whole die
M8       horizontal   1.6 um, pairs 1.2 um      6.25 um a pair       a pair centred on each bump row and seven between
                      apart
M7       vertical     0.544 um                  2.7 um               down to the tiles' M6 pins and the top's grid
M6       horizontal   0.288 um                  10.8 um              the top's spine and head (tile M6 pins inside
                                                                     tiles, four pairs at 8.64 um)
M5       vertical     0.12 um                   2.7 um (tile 5.4)    cell supply from the M1 and M2 rails
=======  ===========  ========================  ===================  =================================================

The specification limits static drop to 3% of the supply at 1.25 times the
peak workload's power, which is 2.4% at the workload's own power.
The router takes all of it, measured from ideal sources at the bump sites:
0.6% inside each tile and 1.8% from the bumps to the tile pins and the top's
cells.
Any drop ahead of the bumps (package and C4) is therefore outside this
budget, and the chip must hold every bump at the nominal supply within its
own budget.
The power is averaged over the peak window of the workload run, in which
every processor output toggles while the engines route and load a set
(389 to 8,507 ns for the router).
A tile's figure is taken over the part of that window in which tile 0 loads
its own settings (644 to 2,605 ns), and the tile's drop is checked with the
top's bumps feeding it in each of the four tile column patterns.

============================================  ==================================  ===============================
Figure                                        Value                               Run
============================================  ==================================  ===============================
Peak power, whole router                      123.5 mW (176 mA at 0.7 V)          top sign-off, record 021
Of which SRAMs and tiles                      86.1 mW (tiles 8 x 5.51 mW)         top sign-off, record 021
Peak power, one tile                          5.51 mW (7.9 mA)                    tile sign-off, record 021
Drop, top, VSS and VDD                        1.128% (7.90 mV) and 0.972%         top sign-off, record 021
                                              (6.80 mV), both at engine 0's
                                              table SRAMs
Drop, tile, all pins fed, VSS and VDD         0.560% (3.92 mV) and 0.485%         tile sign-off, record 021
                                              (3.40 mV)
Drop, tile, worst feed pattern of the top     0.581% VSS (tiles 0 and 4), 0.512%  tile sign-off variants,
                                              VDD (tiles 3 and 7)                 record 021
Sum of the worst top and tile drops           1.71% VSS and 1.48% VDD against     record 021
                                              2.4%, so 2.14% and 1.86% at 1.25
                                              times the power against 3%
============================================  ==================================  ===============================

The SRAM power counts each macro's Liberty power plus 8 mW (256x256) or
2 mW (256x32), so it rests on a typical-only model and is an estimate.

Clocks
------

``clk_core`` runs at 1.06 GHz (943 ps) in operation and at 10 ns in scan
shift.
``tck`` runs at 25 MHz (40 ns).
The two are asynchronous, and every crossing between them goes through a
two-flop synchronizer, so you need not relate their phases.

``clk_core`` enters on the spine's centre line and drives a balanced trunk
along the spine.
Each tile column's two tile clock pins hang one trunk stage ahead of the
spine registers, so that the tile's own insertion delay leaves its registers
close behind the top's.
The SRAM clock pins have leaf buffers of their own beside the nearest
registers.

Every port budget counts from the reference point, the mean clock arrival at
the top's own port registers.
The Liberty models give each port's timing against the macro's ``clk_core``
pin with the tree inside, so a chip-level timer needs no reference point,
but the budgets and the SDC views count from it.
Your neighbouring logic must therefore be clocked at the reference latency
behind the macro's ``clk_core`` pin (for ``tck``, behind ``tck``).
If a neighbour's registers are clocked later than the reference, the
difference comes off its setup budget into the router (380 ps for
``proc_data``, 520 ps for the packet inputs) and adds to the hold that its
capture from the router (``trace_lane``, ``trace_step``, the packet outputs)
must meet.
If they are clocked earlier, the same amount moves the other way.
Every budget assumes a minimum delay of 0 from the reference point.
An input must therefore not change before the reference edge, and a
receiving register outside must need no hold time after it.
The router meets its own hold with an 8 ps uncertainty on top of that.
Release 1.1 adds a delay cell (``eco_hold_*``, an ``HB1xp67``) ahead of
every input-port load that held less than 14 ps at FF or TT on the routed
top, and ahead of the one register path under 10 ps, 941 cells in all:
791 processor inputs of the tiles, 120 ``pkt_in_tdata`` registers, 19 loads
of ``pkt_out_tready``, six of ``pkt_in_tvalid``, three ``pkt_in_tlast``
registers, ``tdi`` into the TAP's instruction register and one scan hop in
engine 0.
Where a register had no setup to spare for the cell, the cell stands before
a gate input on the same hold path instead, which is the case for seven
``pkt_out_tready`` loads and two ``pkt_in_tvalid`` loads.
Every input-port path holds at least 10.6 ps at FF (``pkt_in_tdata`` into
``u_rx.entry_data``) and 21.5 ps at TT (``proc_data`` into ``u_tile_0``)
beyond the 0 ps budget, so an input may still change up to that long
before the reference edge.
The worst setup at SS, 35.2 ps from ``pkt_out_tready`` into
``u_tx.out_data[38]``, runs through one of the cells.
Note that ``proc_data`` is captured inside the tiles, whose registers lie
41 to 60 ps (SS) behind the top's mean.
Sign-off times those paths through the tiles' timing models against the
same reference point, so you still match only the reference point.

The insertion delays below are nominal, without the 5% on-chip variation
derate, and were read with the timer on the sign-off layouts and their SPEF.
The reference points and the skew are the figures of sign-off's clocks
check, from which the budgets count.

============================================  ==============  ==============  ==============  ==============================
Figure, ps from the ``clk_core`` pin          SS              TT              FF              Run
============================================  ==============  ==============  ==============  ==============================
Reference point, top (743 port registers)     528.5           386.1           304.8           top sign-off, record 021
Top registers, mean                           542.0           395.5           311.9           top sign-off, record 021
Top registers, min to max                     523.2 to 560.2  381.3 to 410.4  300.2 to 324.3  top sign-off, record 021
Tile clock pins in the top                    378.2 to 396.9  278.2 to 289.2  218.9 to 226.5  top sign-off, record 021
Tile registers in the top, tile means added   582.9 to 601.5  419.0 to 430.0  324.5 to 332.1  top and tile sign-off,
                                                                                              record 021
SRAM clock pins in the top                    549.0 to 569.9  400.6 to 415.8  315.8 to 327.2  top sign-off, record 021
Skew at the top port registers (limit 47.2)   9.7             6.4             4.5             top sign-off, record 021
Reference point, tile (1,682 port registers)  193.7           134.1           101.1           tile sign-off, record 021
Tile registers from the tile pin, mean        204.7           140.8           105.6           tile sign-off, record 021
Tile registers from the tile pin, min to max  196.1 to 218.6  133.8 to 152.5  98.6 to 116.3   tile sign-off, record 021
``tck`` reference point, top                  110.9           79.0            61.2            top sign-off, record 021
============================================  ==============  ==============  ==============  ==============================

Resets
------

The router has two active-low resets, ``rst_n`` for the ``clk_core`` domain
and ``trst_n`` for the TAP.
Their behaviour is specified in the Resets section of the interface
specification, and this section only summarizes it.
The specification sets no order between them, so you can assert and release
them in any order, provided that each meets its minimum length.

=============  ====================================  =========================================================
Reset          Minimum length                        What it alone does
=============  ====================================  =========================================================
``rst_n``      16 ``clk_core`` cycles, with the      clears the core domain. Every tile's lane *k* watches its
               clock running                         input *k*, all probe sets are unwritten, no route, a BIST
                                                     run is aborted, the step counter restarts at 0. The TAP is
                                                     untouched.
``trst_n``     2 ``tck`` cycles (80 ns)              puts the TAP in Test-Logic-Reset with IDCODE and clears
                                                     MBIST_CTRL. The core sees the start bit fall within three
                                                     ``clk_core`` cycles, which aborts a BIST run and clears
                                                     done and fail, and is otherwise unaffected.
=============  ====================================  =========================================================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, and the tiles see it through a registered fanout.
``pkt_in_tready`` and ``pkt_out_tvalid`` stay low while the release travels
to every unit, and a command beat offered in the first cycle in which
``pkt_in_tready`` is high is taken.
For the first nine cycles after ``rst_n`` rises, ``trace_lane`` is undefined
and ``trace_step`` is 0, and the tenth cycle carries step 0.
When ``rst_n`` rises close to a ``clk_core`` edge, this takes one cycle longer.
Hold ``tms`` high while ``trst_n`` rises, because the release is not timed
against ``tck``.
After a core reset alone, the BIST controller ignores a start bit until it
has seen it low, so a start bit held across the reset requests no run.
A start bit that rises within three ``clk_core`` cycles after ``rst_n`` rises
is ignored too, and one that rises within five may be.
An ignored start bit must fall and rise again to request a run.
With ``test_mode`` high, ``rst_n`` bypasses the synchronizer and reaches the
registers directly.

Test
----

Test access port
^^^^^^^^^^^^^^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
Test-Logic-Reset loads IDCODE.
Registers shift towards bit 0, so the least significant bit leaves on
``tdo`` first, and ``tdo`` changes on the falling edge of ``tck``.
``tms`` and ``tdi`` have 10 ns of input delay and ``tdo`` 10 ns of output
delay from the ``tck`` reference point.

=========  ==============  ==========================================================================
Code       Instruction     Data register
=========  ==============  ==========================================================================
0x1        IDCODE          32 bits, 0x1C1F5001
0x8        MBIST_CTRL      5 bits: bit 0 start, bits 4:1 SRAM number, updated on the rising ``tck``
                           edge that leaves Update-DR
0x9        MBIST_STATUS    6 bits, read only, loaded at Capture-DR: bit 0 done, bit 1 fail, bits 5:2
                           SRAM number of the run
others     BYPASS          1 bit
=========  ==============  ==========================================================================

Memory BIST
^^^^^^^^^^^

The BIST runs March C- on one SRAM a run, at ``clk_core``, so the core clock
must run and ``rst_n`` must be released.
SRAMs 0 and 1 are the probe store, 2 and 3 engine 0's forward and inverse
tables, and 4 and 5 engine 1's.
To test one SRAM:

1. Load MBIST_CTRL and shift in the SRAM number with the start bit set.
2. Load MBIST_STATUS and repeat Capture-DR until done reads 1.
3. Read fail and check that the SRAM number is the one you asked for.
4. Write MBIST_CTRL with the start bit clear, which clears done and fail,
   before the next run.

A run is granted only when the router is idle, and while it runs, set
writes, selects and swaps get a BUSY reply.
It overwrites the SRAM, so afterwards every probe set is marked unwritten and
must be loaded again.
The active settings, and so the trace lanes, are not affected.

=================================================  ================================  ======================================
Figure                                             Value                             Run
=================================================  ================================  ======================================
Start to done read back, each of the six SRAMs     within 3,224 ``clk_core`` cycles  BIST check on the final top netlist,
                                                   (3.04 us), 6 status polls         record 021
Result, each of the six SRAMs                      done, fail 0, own SRAM number     BIST check on the final top netlist,
                                                                                     record 021
=================================================  ================================  ======================================

Scan
^^^^

The router has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``.
Chain *k* runs through chain *k* of tiles 0, 1, 2, 3, 7, 6, 5 and 4, then
through the top's own segment, which ends in a rising-edge flop beside the
port.
Each tile chain ends in a lockup latch, so every chain holds eight, and none
of them adds a shift cycle.

Shift mode has ``scan_en`` and ``test_mode`` at 1, ``rst_n`` held high and
``clk_core`` at 10 ns.
Clock gates then pass the clock and the SRAMs are held disabled.
``scan_in`` has 2 ns of input delay and ``scan_out`` 2 ns of output delay
from the reference point.
``test_mode`` is static in each mode.
``scan_en`` is 0 in operation and changes only at the shift rate, and no
at-speed capture may follow the last shift edge.
The tester must change ``scan_en`` no earlier than a ``clk_core`` edge and
no later than 4 ns after it, measured at the reference point.
Sign-off's shift mode leaves ``scan_en`` free with that budget and times
its tree to every scan-enable pin, in the tiles and in the top, at SS, TT
and FF. The tile allows 5 ns at its own pin.
The worst shift-mode figures are 375 ps of setup at SS (the BIST select
path, not ``scan_en``) and 10.6 ps of hold at FF (``pkt_in_tdata[10]`` into
``u_rx.entry_data[74]``, as in functional mode).

=========================  ================================================  ===========  ==================================
Chain                      Flops (lockup latches not counted)                Inverting    Run
=========================  ================================================  ===========  ==================================
0, 1, 2, 4, 6              4,180                                             no           scan shift check, record 021
3, 5                       4,181                                             yes          scan shift check, record 021
7                          4,173                                             yes          scan shift check, record 021
Tile chains 0 to 6         385 each                                          yes          scan shift check, record 021
Tile chain 7               384                                               no           scan shift check, record 021
=========================  ================================================  ===========  ==================================

A full load takes 4,181 shift cycles, 41.8 us at 10 ns.
An inverting chain delivers the complement of what was shifted in.

Sensor keep-outs
----------------

Each tile has a 10 x 10 um keep-out at its outer east corner, where the chip
places that tile's voltage and temperature sensor.
The router has no cells and no metal below M8 in these squares, at either
level, and its M5 to M7 straps stop at their edges.
Its M8 and M9 straps pass over them.
The sensor may use the layers below M8 inside its square, but the chip's
own metal over the router, the wires to the sensors included, must stay
above M8.

=======================  ======================  ======================
Tiles                    x (um)                  y (um)
=======================  ======================  ======================
0 and 4                  261.998 to 271.998      108.26 to 118.26 (0),
                                                 2.70 to 12.70 (4)
1 and 5                  380.366 to 390.366      same
2 and 6                  498.734 to 508.734      same
3 and 7                  617.102 to 627.102      same
=======================  ======================  ======================

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``, where ``LEVEL`` is ``trace_tile`` or
``trace_router``.
You integrate ``trace_router``, and the tile's views serve a flat check or a
change inside the tile.

===========================  ==========================================================================================
File                         Content and how it was made
===========================  ==========================================================================================
``LEVEL.gds``                routed and filled layout. The top's has the eight tiles merged in. The SRAMs are the kit's
                             abstract macros with no layout inside, so you must merge the real SRAM layouts.
``LEVEL.lef``                abstract. The top's obstructs M1 to M7 over the whole outline and shows the tiles' sensor
                             keep-outs, and M8 and M9 carry the block's grid as supply pins.
``LEVEL_CORNER.lib``         timing models at SS, TT and FF, each written in a session of its own from the functional
                             SDC without ``set_driving_cell``. The top's rest on a typical-only SRAM model and are
                             estimates.
``LEVEL.v``, ``LEVEL_pg.v``  final netlist, without and with the VDD and VSS connections
``LEVEL_CORNER.spef``        parasitics at SS, TT and FF, the extraction corners of sign-off
``LEVEL_MODE_CORNER.sdc``    constraints of the modes func and shift, and at the top mbist, at each corner. Each file
                             stands alone, with the port delays resolved to numbers from that corner's reference point
                             and every exception given with its reason.
===========================  ==========================================================================================

Sign-off times setup and hold at all three corners, and SS is 0.63 V at
100 C.

What was not checked
^^^^^^^^^^^^^^^^^^^^

``make handoff`` reads each view back once, and ``make handoff-test`` shows
every read-back failing on a planted fault.
A timing model is read back in a netlist of its own, with the functional SDC
of its corner and nothing else of the block, and its worst port paths must
agree with sign-off's within 3 ps.
Where sign-off's worst path of a check lies inside the block, the model can't
show it, and its own worst port path must then be no worse.
The results on the layouts of release 1.1 (record 021) were:

=====================================  ======================================================================
Read-back                              Result
=====================================  ======================================================================
LEF with the GDS, by KLayout           both levels pass. The pins of the LEF and the GDS agree (2,737 at the
                                       top and 413 in the tile, supplies included), and the outlines match.
LEF with the SS, TT and FF Liberty,    both levels pass at every corner. The LEF and each model have the same
by the layout tool                     signal pins (2,735 at the top, 411 in the tile) and the supplies VDD
                                       and VSS. The top's LEF blocks M1 to M7 over the whole outline with the
                                       eight keep-outs drawn on each layer.
Each timing model with its corner's    both levels pass at every corner, each run with one corner loaded. The
functional SDC, by the timer           worst port paths agree with sign-off within 1.9 ps at the top and
                                       1.2 ps in the tile. The tile's worst hold paths lie inside it, and
                                       its model's worst input hold is 1.3 to 4.8 ps above them.
Each SDC with the netlist and SPEF     every mode and corner of both levels reads without a warning and
alone, by the timer                    leaves no endpoint unconstrained. Setup and hold slacks agree with
                                       sign-off within 0.70 ps at the top and 0.001 ps in the tile.
Each ``_pg.v`` linked to the LEF       both levels pass. Every pin that the LEFs mark ``USE POWER`` or
views, by the layout tool              ``USE GROUND`` is on VDD or VSS, 105,638 at the top (52,805 cells,
                                       six SRAMs and eight tiles) and 24,870 in the tile (12,435 cells).
=====================================  ======================================================================

The top's models of release 1.1 against sign-off, in ps. Sign-off's worst
hold lies on an input port at every corner, so each model's worst input
hold is compared with it directly.

=============  ==================  ==================  ==================
Port path      SS model, sign-off  TT model, sign-off  FF model, sign-off
=============  ==================  ==================  ==================
Input setup    34.96, 35.23        146.47, 145.99      202.56, 202.47
Input hold     34.35, 34.34        21.97, 21.52        10.26, 10.60
Output setup   148.08, 148.15      230.02, 230.88      275.24, 277.09
Output hold    121.62, 121.80      78.52, 79.14        54.08, 54.39
=============  ==================  ==================  ==================

The following were not checked:

* No model was compared arc by arc with the netlist. The read-back compares
  only the worst port path of each check.
* The timing models cover functional mode only. Shift and mbist were read
  back with the netlist and SPEF alone.
* The timing model leaves out the top's exceptions that use ``-through`` or
  ``-to``, so its arcs on those paths may be tighter than sign-off's. The
  one false path that runs only through pins, at the tiles' ``scan_in``
  pins in functional mode, is carried to the top's ``scan_in`` ports,
  since each of them reaches only its tile's pin. The read-back leaves out
  the SDC lines that name the block's pins or cells (the SRAM derate and
  that false path).
* The ``_pg.v`` netlists leave out the fill and tap cells, which have no
  signal pin, so their supply pins were not read back. Sign-off's grid
  check found every supply pin of the final layout on its net.
* The copied GDS was not run through DRC or LVS again. It is a copy of the
  final layout, with the tiles merged in, that sign-off's DRC and LVS read.
* The LEF was not compared with the GDS by LVS, because LVS from a LEF view
  gives false opens.
* The SRAM timing views are typical only. Sign-off widens their derate to
  10%, and every path through an SRAM, including the top's timing models, is
  an estimate.
* The kit has no LVS deck. Sign-off traced the GDS metal to the cells' pins
  without extracting devices, and at the top it traced the tiles to their
  pins only.
* The top's DRC deck ran on 164 of the die's 819 windows.
* The kit has no antenna rules, so antennas were not checked.
* The three SPEF corners come from one set of RC rules, and the files of
  each level are identical.
* The power omits glitches, because the activity comes from a simulation
  without cell delays.
* No ATPG patterns or fault coverage are delivered. Only the chains' shift
  was simulated.

The 1.2 GHz grade
-----------------

Release 1.2 is the same router built for a ``clk_core`` of 0.833 ns, as the
speed grade specification describes.
It takes the same place as release 1.1: the outline, the tile placement,
the bump sites, the keep-outs and every pin are the same. The grade's
floorplan places each signal pin from a table of release 1.1's pins,
and a check compares the routed top with it (record 022).
Everything above holds for the grade except what this section gives.
The grade's tile is signed off at 0.833 ns (record 021), and so is the
grade's top (record 023).

``make handoff GRADE=1200`` writes the grade's views into
``build/handoff_1200/LEVEL/`` with the same file names as the release's.
The grade's Liberty models are those of its own layouts at 0.833 ns.
The grade's top holds 6,877 SLVT cells, counted by instance name: 2,699
of its 2,721 port buffers, 3,403 repair and hold buffers, 723 logic cells,
and the 52 cells of the clock spine (trunk, taps, tile taps and balancing
delay cells), which the top's threshold-voltage ECO made SLVT (records 022
and 023).

======================================  ========================  ==========================  ==============================
Figure                                  Release 1.1               1.2 GHz grade               Run
======================================  ========================  ==========================  ==============================
``clk_core`` period                     0.943 ns                  0.833 ns                    constraints
Setup at SS, top, func and mbist        35.2 ps                   0.8 ps                      top sign-off, records 021
                                                                                              and 023
Hold at FF, top, every mode             10.6 ps                   11.0 ps (goal 10 ps)        top sign-off, records 021
                                                                                              and 023
Hold at TT, top, every mode             21.5 ps                   20.7 ps                     top sign-off, records 021
                                                                                              and 023
Setup at SS and hold at FF, tile        46.8 ps and 12.6 ps       18.1 ps and 13.4 ps         tile sign-off, record 021
SLVT share, tile and top                0% and 0%                 0% and 12.9%                ``make targets``, records
                                                                                              021 and 023
Power at the peak window, tile          5.51 mW                   6.23 mW                     tile sign-off, record 021
Power at the peak window, top           123.5 mW                  141.8 mW                    top sign-off, records 021
                                                                                              and 023
Drop, tile, worst feed pattern          0.581% (limit 0.6%)       0.778% (limit 0.8%)         ``make tile-ir-feeds``,
                                                                                              records 021 and 023
Drop, top                               1.128% (limit 1.8%)       1.285% (limit 1.6%)         top sign-off, records 021
                                                                                              and 023
Top scan chains, flops                  4,180 (0, 1, 2, 4, 6),    the same as release 1.1     scan shift check, records
                                        4,181 (3, 5), 4,173 (7)                               021 and 023
Top scan chains, inverting              3, 5 and 7                3, 5 and 7                  scan shift check, records
                                                                                              021 and 023
BIST start to done read back            3,224 cycles, 6 polls     3,122 cycles (2.60 us),     BIST check on the final top
                                                                  5 polls                     netlist, records 021 and
                                                                                              023
======================================  ========================  ==========================  ==============================

The top's power at the peak window counts each SRAM at its Liberty power
plus the grade's 9.1 mW (256x256) or 2.3 mW (256x32), so it is an estimate.

The packet inputs are the grade's tightest paths.
At 0.833 ns they keep 283 ps of the cycle after their 520 ps budget, and
sign-off's derates act on the whole clock latency at a port, since a port's
budget counts from the reference register with no common-path credit.
The grade's top keeps 0.8 ps of setup at SS on them (``pkt_in_tdata[19]``
into ``u_rx.entry_data[19]``) and at least 11.0 ps of hold at FF with the
0 ps early budget (``pkt_in_tdata[63]`` into ``u_rx.entry_data[63]``), so
an input that arrives later than the 520 ps budget, or more than 11 ps
earlier than the clock edge, is not covered.
The top's threshold-voltage ECO made its clock spine SLVT, and the
reference register's late arrival at SS is 473.2 ps.
The tile pins are fed from the same spine and keep their balance with the
top's taps.
The ECO's last step put 10 delay cells (``HB1xp67`` in RVT or SLVT) on the
packet-input paths that were still short of hold, where setup left room
for them, three of them after a hold buffer on the path went to SLVT.
A hold re-master after it, timed one corner a session as sign-off times
it, gave 68 hold buffers on the packet-input paths another buffer or delay
cell of their footprint or a narrower one (mostly ``HB2xp67`` in SLVT) and
18 gates on them another flavor, which lifted hold at FF from 7.0 ps to
11.0 ps (record 023).
The other budgets (``proc_data``, ``trace_lane``, ``trace_step``, JTAG and
scan) are met as in the release.

The grade's top models have the same limits as the release's. The layout
tool writes them timing each input of a gate alone, as sign-off does; by
default it times the inputs that one signal drives as switching together,
which left the models' output setup at ``pkt_in_tready`` 3.1 to 5.4 ps and
their input hold 3.0 to 3.4 ps under sign-off's (record 023). Release
1.1's models are written as they were signed off. The grade's read-back,
in ps:

=============  ==================  ==================  ==================
Port path      SS model, sign-off  TT model, sign-off  FF model, sign-off
=============  ==================  ==================  ==================
Input setup    0.62, 0.81          80.98, 81.10        121.38, 121.31
Input hold     36.61, 34.96        20.75, 20.74        10.98, 11.02
Output setup   74.33, 74.61        133.82, 134.03      166.40, 166.59
Output hold    80.36, 80.63        54.78, 54.93        40.07, 40.16
=============  ==================  ==================  ==================

At SS sign-off's worst hold is a register path inside the top, which the
model can't show; its worst port path, on ``pkt_out_tready``, holds more.

In functional mode the top's ``scan_in`` ports have no timing arcs,
because the only paths from them end at the tiles' ``scan_in`` pins, which
functional mode drops.
