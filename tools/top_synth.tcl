# Top synthesis (gatesyn)
# Run as: gatesyn tools/top_synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out sdc
set rtl [lrange $argv 2 end]
set top trace_router
file mkdir $out

set_thread_count 4

# Slow corner libraries, RVT first for the units, the SRAMs last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar cells that layout can't use
# As in the tile, but the reset synchronizer and the TAP keep their
# asynchronous flops, and the TAP's falling-edge tdo flop its own cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n trst_n}

# The tiles are hardened apart and stay instances with their RTL ports
read_rtl -top $top -blackbox trace_tile {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
