# Trace tile constraints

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
set period 943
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
# The top may miss that balance by up to 15 ps (skew below), and each
# budget leaves the tile's own side about half the cycle or more.
#
#   skew   = 15 ps   residual offset between tile and top mean arrivals
#   cycle  = 943 - 30 (setup uncertainty) = 913 ps, register to register
#
# proc_data (outer edge, input rank). The top gives the processor outputs
# 380 ps at its port, and its pin lies right over the tile pin, so only the
# top's port buffer (about 20 ps at SS into a 4 fF pin and a few microns of
# wire) and the skew come on top: 380 + 25 + 15 = 420 ps max. The early
# side is the top's 0 ps, plus at least 8 ps of that buffer at FF, less the
# skew: about -7 ps, taken as -10 ps.
#
# cfg_valid, cfg_addr, cfg_data, cfg_swap, rst_n (inner edge). Each comes
# from a register of the top on the spine beside the tile column (the last
# settings bus rank, the swap pipeline, the reset synchronizer's spread).
# The top's side is clock to output, the spine wire to the pin, and the
# skew, budgeted at 450 ps, so the tile keeps 913 - 450 = 463 ps for its
# input buffer, its reset and enable trees and setup. Early: the top's
# clock to output at FF (about 25 ps) less the skew, taken as 0 ps.
#
# trace_lane (inner edge, output rank). The lanes go to the first
# trace_pipe rank on the spine. The top's side is the spine wire, its
# buffer and that rank's setup, plus the skew, budgeted at 450 ps, so the
# tile keeps 463 ps for clock to output and its path to the pin. Early: the
# top's hold margin is covered by its own wire, taken as 0 ps.
#
# scan_en, test_mode (inner edge). Static in functional operation; layout
# times them like the settings inputs, 450 ps, so that scan_en gets a
# buffer tree. In shift mode scan_en changes between shifts at 10 ns. The
# top gives its port 4 ns and its own tree to the tile pin takes well under
# 1 ns, so the tile takes half the shift period, 5 ns.
#
# scan_in, scan_out. In shift mode the top gives each chain hop 2 ns each
# way, at 10 ns. In func mode the hop carries no data, since scan_en is 0,
# but it is still timed: the lockup latch at the end of the previous chain
# launches on the falling edge, half a cycle late, so scan_in arrives at
# about 472 + 50 (latch) + 40 (tile path) + 60 (spine hop) = 622 ps, taken
# as 650 ps. scan_out leaves the same way; the top needs the hop and the
# next tile's path to its first flop, 60 + 60 = 120 ps, taken as 250 ps.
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

# Scan chains
set scan_in_max 650
set scan_out_max 250
if {$mode eq "shift"} {
  set scan_in_max 2000
  set scan_out_max 2000
}
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
