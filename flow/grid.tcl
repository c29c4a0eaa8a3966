# Tile taps and power grid

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/2_pins.odb

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The Benes crossings need the horizontal tracks of M4 and M6, so the
# rails are fed by vertical M5 straps through stacked vias, with nothing
# but those vias on M4. Sparse M6 straps join the M5 straps and are the
# tile's supply pins, which the top's M7 straps land on. The keep-out's
# obstructions cut every strap short of the sensor corner.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
foreach rail_layer $rail_layers {
  add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $feed_layer -width $feed_width -spacing $feed_spacing \
  -pitch $feed_pitch -offset $feed_offset
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -spacing $pin_strap_spacing \
  -pitch $pin_strap_pitch -offset $pin_strap_offset
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $feed_layer]
add_pdn_connect -grid core -layers [list $feed_layer $pin_strap_layer]
pdngen

write_db $build_dir/3_grid.odb
