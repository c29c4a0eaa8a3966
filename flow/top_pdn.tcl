# Trace router power grid

source [file join [file dirname [info script]] top_read.tcl]
source [file join [file dirname [info script]] top_bumps.tcl]

read_def $results/1_floorplan.def
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# M9 and M8 straps come in VDD and VSS pairs, one pair centred on every bump
# column (M9) and row (M8) and seven more between, so that each pad lands
# on both straps of its pair and the current spreads at an eighth of the
# bump pitch. A pair is two 1.6 um straps 1.2 um apart, and pdngen counts
# the offset to the centre of the pair's first strap. Pairs at a quarter
# of the bump pitch left the head, which draws far more current than the
# tiles, 6 mV of drop across the M8 and M9 spread alone.
set pair_width 1.6
set pair_spacing 1.2
set pair_pitch [expr {$bump_pitch / 8}]
proc pair_offset {first_line origin} {
  set first [expr {$first_line - ($::pair_width + $::pair_spacing) / 2 - $origin}]
  expr {$first - floor($first / $::pair_pitch) * $::pair_pitch}
}
set m9_offset [pair_offset [lindex [bump_lines $die_w] 0] $core_x0]
set m8_offset [pair_offset [lindex [bump_lines $die_h] 0] $core_y0]

# Top grid
# Cells take power from the M1 rails, doubled on M2 as the platform does,
# through vertical M5 straps. Sparse M6 straps join M5 to the M7 straps,
# which run at a fine pitch over the whole die and carry the supply from M8
# down to the top's own grid and to the tiles' M6 pins. The M6 straps take
# about 7% of the spine's M6 tracks, and the tiles block them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.4 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the vias apart
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45, and
# its V8 arrays break the GDS wire check, so both connections get a wider
# cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tile pins
# The tiles bring their supply up to horizontal M6 straps, which the top's
# M7 straps cross.
define_pdn_grid -name tiles -macro -cells trace_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM pins
# The fakeram supply pins are horizontal M4 bars, joined by the M5 straps
# that cross the macro.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram7_256x32} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_def $results/2_pdn.def
stage_note "power grid written to $results/2_pdn.def"
