# Tile synthesis (gatesyn)
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out sdc
set rtl [lrange $argv 2 end]
set top trace_tile
file mkdir $out

set_thread_count 6

# Slow corner libraries, RVT first for the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar cells that layout can't use
# DFFHQx4 has no scan twin, scan flops and lockup latches are put in by the
# scan step, and the platform bars the xp sizes to keep pins apart.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register of the RTL under its name and polarity
# Sign-off's RTL comparison follows registers by name and can't follow
# joined, dropped or inverted ones, and the scan chains need every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
