Closure with margin
===================

Both levels had passed sign-off with power taken over the whole workload
run, with ``scan_en`` held by case analysis in every mode, and with flat
timing run at SS and FF only. This record covers the changes that close those
gaps and the whole runs that followed, at commit ``43f4924`` on the layouts
of records 010 and 011. No layout was rebuilt: every change below is in the
bench, the sign-off configuration or a mode of the constraints that layout
does not read.

Power at the peak window
------------------------

The workload run also writes sets and measures latency with the inputs
still, so its average lies below the peak workload of the specification.
The bench now prints two windows of the run:

* ``peak_start_ns`` to ``peak_end_ns`` (389 to 8,507 ns), the peak phase in
  which every processor output toggles while the engines route and load a
  random set. The top's power is taken over it.
* ``tile_peak_start_ns`` to ``tile_peak_end_ns`` (644 to 2,605 ns), the part
  of that phase in which tile 0 loads its own settings. The select's OK reply
  leaves when the repeat check ends, and engine 0 routes tile 0 first of its
  four tiles, each taking the same load and 7 x 256 table steps, so the
  window is the first quarter of the route. The bench prints::

      tile 0 loads its settings from cycle 683 to 2762 of a route ending at 9002

The tile's power and every feed-pattern variant use the tile window.

.. list-table:: Power and drop, whole run against peak window
   :header-rows: 1

   * - Level and feed
     - Power, whole run
     - Power, window
     - VSS, whole run
     - VSS, window
     - VDD, whole run
     - VDD, window
   * - tile, all M6 pins
     - 5.42 mW
     - 5.51 mW
     - 0.552%
     - 0.560%
     - 0.478%
     - 0.485%
   * - tile, pattern tiles_0_4
     - 5.42 mW
     - 5.51 mW
     - 0.573%
     - 0.581%
     - 0.478%
     - 0.485%
   * - tile, pattern tiles_1_5
     - 5.42 mW
     - 5.51 mW
     - 0.568%
     - 0.576%
     - 0.494%
     - 0.501%
   * - tile, pattern tiles_2_6
     - 5.42 mW
     - 5.51 mW
     - 0.552%
     - 0.560%
     - 0.501%
     - 0.508%
   * - tile, pattern tiles_3_7
     - 5.42 mW
     - 5.51 mW
     - 0.565%
     - 0.573%
     - 0.505%
     - 0.512%
   * - top
     - 122.8 mW
     - 123.9 mW
     - 1.126%
     - 1.127%
     - 0.983%
     - 0.984%

The tile's limit is 0.6% and the top's 1.8%. Every figure is met, but the
tile's worst pattern (tiles_0_4) is left with 0.019 points, so the grid
was not changed. The worst node stays at ``input_q[63]`` near the north rows
(26.757, 35.64 um), between the M6 pairs, fed along M5.

The peak phase raises the top's power by only 0.4%, because the SRAMs'
fixed 8 mW and 2 mW make up 85 mW of it, and the tiles' activity is the
same in both figures.
The top's whole run counted each tile at 5.42 mW, the tile's earlier
figure, because its power check ran before the tile's new run had ended
(123.2 mW, 1.127% on VSS). A run of the top's power and drop alone, once
the tile's run had ended, counted each tile at 5.51 mW and gives the
figures in the table.

Scan enable in shift mode
-------------------------

Shift mode now leaves ``scan_en`` free at both levels, with an input budget
of 4 ns at the top's port and 5 ns at the tile pin, against the 10 ns shift
clock. ``test_mode`` and, at the top, ``rst_n`` stay held as before. The tile's
timed endpoints rose from 12,544 to 15,657, the 3,113 scan-enable pins of its
scan flops. In the tile's sign-off, shift mode reads 2.862 ns of setup at SS
(set by the scan-out hops, not by ``scan_en``) and 12.6 ps of hold at FF,
the same hold as functional mode.
At the top, shift mode reads 258 ps of setup at SS (the BIST select bound
of one core period, as before) and 3.7 ps of hold at FF (the packet inputs,
as in functional mode). No scan-enable path is among the five worst of any
group in either level's reports.

Hold at every corner
--------------------

Flat timing now runs TT as well as SS and FF, in every mode. On the routed
layouts, with the layout tool's extraction, it reads:

.. list-table:: Flat timing, every mode
   :header-rows: 1

   * - Corner
     - Setup, func
     - Setup, shift
     - Hold, every mode
   * - SS
     - 29.6 ps
     - 238.4 ps
     - 22.0 ps
   * - TT
     - 138.1 ps
     - 474.3 ps
     - 14.1 ps
   * - FF
     - 195.0 ps
     - 602.8 ps
     - 4.4 ps

The TT hold of 14.1 ps agrees with sign-off's 13.5 ps at TT within 1 ps,
and both analyses find the same worst path, ``tdi`` to
``u_tap.ir_shift[3]``, followed by the packet inputs. The -17 ps
that a one-off check read at TT before record 010 was not seen again on these
layouts. That check was not kept, so its cause (most likely views or
parasitics of an earlier tile) could not be traced arc by arc. The tile's
TT view (written in a session of its own, from constraints without
``set_driving_cell``) and the tile netlist with its parasitics now give the
same TT hold within the figures above.

Worst endpoints
---------------

Sign-off's reports list five endpoints of each group, so ``make
worst-endpoints`` lists ten. It times the netlist that sign-off timed, with
sign-off's parasitics of each corner and the project's constraints, on
OpenSTA, one level and corner a session. Its worst slack agrees with
sign-off's within 0.2 ps in every case (tile 46.79, 12.56 and 25.02 ps, the
same; top 31.84 against 31.90 ps at SS, 3.88 against 3.70 ps at FF, 13.46
against 13.46 ps at TT). The layout tool's timer, given the same inputs, put
output-port paths with a reference-pin delay 17 to 52 ps and some
multi-input arcs (OA332x1, AO32x1) about 10 ps away from sign-off's, so the
script runs on OpenSTA. Flat timing stays on the layout tool's timer. On
OpenSTA it read 30.5 ps of setup and 22.4 ps of hold at SS (layout tool
29.6 and 22.0 ps), 244.9 ps of shift-mode setup at SS (238.4 ps) and
14.3 ps of hold at TT (14.1 ps). Each run took about 6 minutes, though,
and the functional run at TT stopped in its path listing with a Tcl error
(can't read "stapoint"), so it was not adopted.

Tile, functional mode (instance suffixes left out):

.. code-block:: text

   setup, SS
     46.8 ps  scan_in[4] -> g_stage[2].g_switch[32].g_cone.shadow/SI
     47.5 ps  scan_in[1] -> g_stage[8].g_switch[64].g_cone.shadow/SI
     56.3 ps  scan_in[2] -> g_stage[6].g_switch[66].g_cone.shadow/SI
     57.9 ps  scan_in[3] -> g_stage[3].g_switch[32].g_cone.active/SI
     58.2 ps  rst_n      -> g_stage[0].g_switch[9].g_cone.active/D
     58.2 ps  rst_n      -> g_stage[0].g_switch[6].g_cone.active/D
     59.2 ps  rst_n      -> g_stage[0].g_switch[8].g_cone.active/D
     59.4 ps  rst_n      -> g_stage[0].g_switch[5].g_cone.active/D
     59.8 ps  rst_n      -> g_stage[0].g_switch[7].g_cone.active/D
     61.3 ps  rst_n      -> g_stage[1].g_switch[68].g_cone.active/D
   hold, FF
     12.6 ps  g_stage[0].g_switch[2].active   -> g_stage[2].g_switch[96].active/SI
     13.7 ps  g_stage[1].g_switch[13].active  -> g_stage[2].g_switch[101].active/SI
     13.9 ps  g_stage[1].g_switch[3].active   -> g_stage[0].g_switch[2].shadow/SI
     14.4 ps  g_stage[1].g_switch[15].active  -> g_stage[2].g_switch[72].active/SI
     14.8 ps  g_stage[1].g_switch[4].active   -> g_stage[2].g_switch[98].active/SI
     15.3 ps  g_stage[11].g_switch[1].active  -> g_stage[11].g_switch[1].shadow/SI
     15.6 ps  g_stage[5].g_switch[101].shadow -> g_stage[6].g_switch[104].active/SI
     15.7 ps  g_stage[11].g_switch[0].active  -> cfg_swap_q/SI
     15.7 ps  g_stage[0].g_switch[4].active   -> input_q[10]/SI
     15.8 ps  g_stage[4].g_switch[54].active  -> g_stage[3].g_switch[62].active/SI
   hold, TT
     25.0 ps  g_stage[0].g_switch[2].active   -> g_stage[2].g_switch[96].active/SI
     25.3 ps  g_stage[1].g_switch[3].active   -> g_stage[0].g_switch[2].shadow/SI
     26.5 ps  g_stage[8].g_switch[122].shadow -> g_stage[9].g_switch[120].active/SI
     26.6 ps  g_stage[1].g_switch[13].active  -> g_stage[2].g_switch[101].active/SI
     26.7 ps  g_stage[0].g_switch[4].active   -> input_q[10]/SI
     27.5 ps  g_stage[1].g_switch[15].active  -> g_stage[2].g_switch[72].active/SI
     27.8 ps  g_stage[1].g_switch[4].active   -> g_stage[2].g_switch[98].active/SI
     27.9 ps  g_stage[11].g_switch[1].active  -> g_stage[11].g_switch[1].shadow/SI
     28.2 ps  cfg_data[21]                    -> cfg_data_q[21]/D
     28.3 ps  g_stage[8].g_switch[74].shadow  -> g_stage[8].g_switch[76].active/SI

The tile's setup is set by the scan inputs, whose 650 ps budget counts from
the reference register while the capture flop is clocked 33 ps earlier and
the input buffer and three hold buffers take 123 ps, and then by the reset's
450 ps budget and its 270 ps fanout into the synchronous-reset gates. Its
hold is set by scan hops between neighbouring flops, where only the
clock-to-QN of the first (42 ps at FF) covers a capture clock 19 ps later
on another gate's branch, the 8 ps uncertainty and the flop's hold time.
``cfg_data[21]`` is the only port path among them, with a 0 ps early budget
covered by the input buffer and its hold buffers.

Top, functional mode, the core clock's groups and the test clock's worst:

.. code-block:: text

   setup, SS
     31.8 ps  pkt_in_tvalid  -> u_rx.count[1]
     34.3 ps  pkt_out_tready -> u_tx.read_place
     37.8 ps  pkt_in_tvalid  -> u_rx.in_ready
     39.7 ps  pkt_out_tready -> u_tx.out_data[8]
     40.3 ps  pkt_out_tready -> u_tx.reply_sent
     40.6 ps  pkt_out_tready -> u_tx.out_data[14]
     40.8 ps  pkt_out_tready -> u_tx.out_data[1]
     40.8 ps  pkt_out_tready -> u_tx.out_data[0]
     40.9 ps  pkt_out_tready -> u_tx.out_data[6]
     41.2 ps  pkt_out_tready -> u_tx.out_data[13]
    207.6 ps  rst_n          -> pkt_in_tready             (max delay)
    258.3 ps  u_tap.mbist_select[2] -> u_mbist.bist_sel[5] (max delay)
   hold, FF
      3.9 ps  pkt_in_tdata[63] -> u_rx.entry_data[63]
      4.2 ps  pkt_in_tdata[63] -> u_rx.entry_data[127]
      4.7 ps  pkt_in_tdata[37] -> u_rx.entry_data[37]
      4.8 ps  pkt_in_tdata[24] -> u_rx.entry_data[88]
      5.1 ps  pkt_in_tdata[46] -> u_rx.entry_data[46]
      5.2 ps  pkt_in_tdata[42] -> u_rx.entry_data[42]
      5.2 ps  pkt_in_tdata[4]  -> u_rx.entry_data[68]
      5.2 ps  pkt_in_tdata[4]  -> u_rx.entry_data[4]
      5.3 ps  pkt_in_tdata[37] -> u_rx.entry_data[101]
      5.3 ps  pkt_in_tdata[34] -> u_rx.entry_data[98]
      7.2 ps  tdi              -> u_tap.ir_shift[3]        (tck)
   hold, TT
     13.5 ps  tdi              -> u_tap.ir_shift[3]        (tck)
     18.0 ps  pkt_in_tdata[63] -> u_rx.entry_data[63]
     18.8 ps  pkt_in_tdata[63] -> u_rx.entry_data[127]
     19.1 ps  pkt_in_tdata[24] -> u_rx.entry_data[88]
     19.2 ps  pkt_in_tdata[37] -> u_rx.entry_data[37]
     19.4 ps  pkt_in_tdata[46] -> u_rx.entry_data[46]
     19.6 ps  pkt_in_tdata[4]  -> u_rx.entry_data[4]
     19.6 ps  pkt_in_tdata[4]  -> u_rx.entry_data[68]
     19.7 ps  pkt_in_tdata[37] -> u_rx.entry_data[101]
     19.7 ps  pkt_in_tdata[42] -> u_rx.entry_data[42]
     19.8 ps  pkt_in_tdata[46] -> u_rx.entry_data[110]

The top's setup is set by the packet ports' 520 ps budgets into the stream
registers, which are clocked about 84 ps ahead of the reference register
and carry two hold buffers (77 ps) on each path. Its FF hold is set by the
packet inputs, whose budget allows 0 ps from the reference point, while
``u_rx.entry_data`` is clocked 48 ps behind it and needs 8 ps of
uncertainty and 8 ps of hold time: the port buffer, three hold buffers and
one AO32 gate (67 ps) are all that cover it. At TT the test clock's
``tdi`` input, with a 0 ps budget and only an input buffer and one gate,
comes first. Each hold endpoint above is a port path.

What was not done, and what would be tried next
-----------------------------------------------

* The top's FF hold margin was not widened. The cheap fix is a hold repair
  margin on the packet inputs alone (about 10 ps more, one or two delay
  buffers on each of 67 port nets), which needs the top's route and sign-off
  again. It was not run here.
* Only functional mode was listed ten deep. The BIST mode's worst figures
  equal the functional ones in sign-off (31.9 ps and 3.7 ps), and shift
  mode's worst setup at the top is 258 ps.
* The tile's worst feed pattern keeps 0.019 points of drop. Widening the M5
  straps between the M6 pairs at the north rows, where the worst node lies,
  is the next step if the power rises.
* ``make signoff`` was not run from a clean clone after these changes.
