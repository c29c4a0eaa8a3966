# Trace tile constraints, 1.2 GHz grade

# The mode comes from the sign-off run (func or shift). Synthesis and layout
# read the file without one and time func with scan_en and test_mode left
# free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Units are ps and fF, as the ASAP7 libraries give them.

# Core clock
set period 833
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test modes
if {$mode eq "func"} {
  # Hold scan_en and test_mode low, as the top drives them in functional
  # operation. Shift paths are timed in their own mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Hold test_mode high and leave scan_en free, so that the scan enable
  # tree is timed to every scan flop against the shift clock.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every delay counts from the reference point of the tile: the mean clock
# arrival at the tile's registers, which the top's tree makes equal to the
# mean arrival at its own registers. Before the tree that is the ideal edge.
# The budgets are the release's in picoseconds wherever the top's side is
# set by wire, buffers and clock to output, which do not shrink with the
# period, so the tile's own side loses the whole 110 ps.
#
#   skew   = 15 ps   residual offset between tile and top mean arrivals
#   cycle  = 833 - 30 (setup uncertainty) = 803 ps, register to register
#
# proc_data (outer edge, input rank). The top's 380 ps, its port buffer
# (about 25 ps) and the skew: 420 ps max, so the tile keeps 383 ps. The
# early side is -10 ps, as in the release.
#
# cfg_valid, cfg_addr, cfg_data, cfg_swap, rst_n (inner edge). The top's
# spine register, the wire to the pin and the skew take 450 ps, so the tile
# keeps 803 - 450 = 353 ps for its input buffer, its reset and enable trees
# and setup. Early: 0 ps.
#
# trace_lane (inner edge, output rank). The spine wire, its buffer, the
# first trace_pipe rank's setup and the skew take 450 ps, so the tile keeps
# 353 ps for clock to output and its path to the pin. Early: 0 ps.
#
# scan_en, test_mode (inner edge). 450 ps like the settings inputs. In
# shift mode the tile takes 5 ns of the 10 ns shift period, as in the
# release. The flow's own view gives scan_en ten core periods, as the top's
# does (see below).
#
# scan_in, scan_out. In shift mode each chain hop gets 2 ns each way. In
# func mode the lockup latch that ends the previous chain launches on the
# falling edge, now at 416.5 ps, so scan_in arrives at about
# 416.5 + 50 (latch) + 40 (tile path) + 60 (spine hop) = 567 ps. scan_out
# leaves the same way, and the top needs the hop and the next tile's path
# to its first flop, taken as 250 ps as in the release.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Processor outputs
set_input_delay {*}$outside -max 420 [get_ports {proc_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {proc_data[*]}]

# Settings and reset from the spine
set spine_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_swap rst_n}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Trace lanes to the spine
set_output_delay {*}$outside -max 450 [get_ports {trace_lane[*]}]
set_output_delay {*}$outside -min 0 [get_ports {trace_lane[*]}]

# Test controls
set test_max 450
if {$mode eq "shift"} {
  set test_max 5000
}
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $test_max $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
if {$mode eq "flow"} {
  # Give scan_en ten core periods in layout. It changes only while the
  # clock runs at the 10 ns shift period, and at 0.833 ns its fanout to
  # every scan flop missed by 30 ps at placement and would be repaired into
  # a tree far faster than shift needs. Sign-off's shift mode times it at
  # 10 ns with the 5 ns budget above, at the slow and the fast corner.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Scan chains
set scan_in_max 567
set scan_out_max 250
if {$mode eq "shift"} {
  set scan_in_max 2000
  set scan_out_max 2000
}
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
