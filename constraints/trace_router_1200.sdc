# Trace router constraints, 1.2 GHz grade

# The mode comes from the sign-off run (func, shift or mbist). Synthesis and
# layout read the file without one and time func with scan_en left free, so
# that the enable gets a buffer tree and shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Units are ps and fF, as the ASAP7 libraries give them.

# Core clock
set core_period 833
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test clock
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Widen the SRAMs' derate to 10%, because their Liberty is a typical view
# only.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test modes
if {$mode in {func mbist}} {
  # Hold the scan enable and the test mode low: in functional operation the
  # tester ties both to 0, and shift is timed in its own mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # Hold only the test mode low in layout. It selects the reset bypass,
  # which sign-off times nowhere, since shift holds rst_n high.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Hold the test mode high, which selects the reset bypass of the core's
  # reset synchronizer. Leave scan_en free: it is the test enable of every
  # clock gate and gates the SRAM enables in both SRAM wrappers, and so its
  # tree is timed to every scan flop against the shift clock, as the tester
  # drives it between shifts.
  set_case_analysis 1 [get_ports test_mode]

  # Hold rst_n high while the chains shift. With test_mode high it bypasses
  # the reset synchronizer into every core register, and a tester keeps the
  # reset released during shift, so that path carries no transition.
  set_case_analysis 1 [get_ports rst_n]
}

# BIST path to the SRAMs
if {$mode eq "mbist"} {
  # Put every SRAM on its BIST path: set each select register of the BIST
  # controller to 1 at its output pin, so that the value reaches the
  # multiplexer of every SRAM wrapper and only the BIST arms are timed. A
  # run owns one SRAM at a time, but the six wrappers share no path, so
  # selecting all of them at once times each one as in its own run. The
  # register keeps its polarity, so a QN output carries the complement.
  set select_registers {}
  foreach cell [all_registers -cells] {
    if {[string match {u_mbist?bist_sel*} [get_full_name $cell]]} {
      lappend select_registers $cell
    }
  }
  foreach pin [get_pins -of_objects $select_registers -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] eq "QN"} {
      set_case_analysis 0 $pin
    } else {
      set_case_analysis 1 $pin
    }
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every delay counts from the mean clock arrival at the top's registers,
# which is the ideal edge before the tree. The specification's budgets stay
# in picoseconds at the grade's period, since the neighbours' paths and the
# wire across the die set them. Ports that the specification gives no
# figure get 40% of their clock's period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
if {[info exists ::top_reference_pin]} {
  # Take the reference register from the caller when the tiles are read as
  # netlists, because their registers would pull the mean away from the
  # top's own.
  set core [list -clock clk_core -reference_pin [get_pins $::top_reference_pin]]
}
set test [at_mean_arrival tck]
set core_share [expr {0.4 * $core_period}]

set proc_in $core_share
set trace_out $core_share
set packet_io $core_share
set scan_io $core_share
if {$mode ne "shift"} {
  set proc_in 380
  set trace_out 470
  set packet_io 520
}
if {$mode eq "shift"} {
  set scan_io 2000
}

# Processor outputs
set_input_delay {*}$core -max $proc_in [get_ports {proc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {proc_data[*]}]

# Trace lanes and step tag
set trace_ports [get_ports {trace_lane[*] trace_step[*]}]
set_output_delay {*}$core -max $trace_out $trace_ports
set_output_delay {*}$core -min 0 $trace_ports

# Packet ports
set packet_inputs [get_ports {pkt_in_tdata[*] pkt_in_tvalid pkt_in_tlast pkt_out_tready}]
set packet_outputs [get_ports {pkt_in_tready pkt_out_tdata[*] pkt_out_tvalid pkt_out_tlast}]
set_input_delay {*}$core -max $packet_io $packet_inputs
set_input_delay {*}$core -min 0 $packet_inputs
set_output_delay {*}$core -max $packet_io $packet_outputs
set_output_delay {*}$core -min 0 $packet_outputs

# Scan chains and test controls
set_input_delay {*}$core -max $scan_io [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_io [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $core_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
if {$mode in {func mbist}} {
  # Drop the scan hops into the tiles while scan_en is held low. Each hop
  # starts at the previous tile's lockup latch on the falling edge, and with
  # scan_en low a tile's scan_in reaches no register and no output: the
  # tile's equivalence proof against its RTL, which never reads scan_in,
  # holds scan_en at 0 and leaves scan_in free. Shift mode times the hops.
  set_false_path -through [get_pins {u_tile_*/scan_in[*]}]
}
if {$mode eq "flow"} {
  # Give scan_en ten core periods in layout. It changes only while the
  # clock runs at the 10 ns shift period, since no test launches from the
  # last shift at speed, and at the core period its fanout to every scan
  # flop would be repaired into long buffer chains. Sign-off's shift mode
  # backs this: it leaves scan_en free and times it at 10 ns with the port
  # budget above, at the slow and the fast corner.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  # Give the scan hops into the tiles ten core periods in layout as well.
  # They carry data only in shift, where sign-off times them at 10 ns, and
  # func and mbist drop them (above). At 0.833 ns the hops from a tile's
  # lockup latch on the falling edge across the spine missed by up to
  # 117 ps at placement and would only be buffered for it. Their hold check
  # stays at the launch edge.
  set_multicycle_path -setup 10 -to [get_pins {u_tile_*/scan_in[*]}]
  set_multicycle_path -hold 9 -to [get_pins {u_tile_*/scan_in[*]}]
}

# Test access port
# tdo is launched on the falling edge of tck and sampled outside on the
# rising edge, so its 10 ns leave the TAP the other 10 ns of the cycle.
set_input_delay {*}$test -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Crossings between the core and test clocks
# Bound every path from tck to clk_core to one core period and drop its
# hold check. Each one ends at a sync_2ff first stage (the BIST start) or at
# a register that takes qualified data (the BIST select) only at the
# synchronized rising start, two core cycles after the data is stable, so
# the bound keeps the data ahead of its strobe.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# Bound every path from clk_core to tck likewise. Each one ends at the first
# stage of the TAP's done synchronizer or at the MBIST_STATUS capture, whose
# fail and SRAM number bits are stable while done is high: a core reset
# clears the synchronized done at once, before the BIST controller clears
# them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Asynchronous resets
# rst_n clears the core's reset synchronizer and the TAP's one on tck at
# once, and each releases it through its two flops, so bound its assertion
# to one core period and drop the hold and removal checks, which the
# synchronizers make safe.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP registers directly. Its release is not timed against
# tck either: the tester holds tms high while trst_n rises, as the standard
# asks, and the TAP then stays in Test-Logic-Reset whichever tck edge comes
# first. Bound its assertion to one core period like rst_n.
set_max_delay 833 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
