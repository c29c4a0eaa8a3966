# Trace router floorplan

source [file join [file dirname [info script]] top_read.tcl]

read_verilog $::env(TOP_NETLIST)
link_design trace_router
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Round up to a whole number of steps
proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Find the one instance whose name matches a pattern
proc instance_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Sizes
# Rows are 0.27 um and sites 0.054 um. Tile columns start on a multiple of
# 0.432 um, which is a whole number of sites and of M5 tracks, so that the
# tile's own pin tracks line up with the top's.
set row 0.27
set column_step 0.432
lassign [master_size trace_tile] tile_w tile_h
lassign [master_size fakeram7_256x256] store_w store_h
lassign [master_size fakeram7_256x32] table_w table_h

# Margins and channels
# The outer tile edge sits 2.7 um inside the die: a 1.08 um core margin and
# five rows for the processor output port buffers above a one-row halo.
# Tile columns are 5.4 um apart, which leaves no rows between them.
set edge 2.7
set core_margin 1.08
set channel 5.4
set east_margin 2.7
set macro_halo 2.16

# Spine height
# The widest cross-section of the spine carries about 600 east-west wires:
# 528 trace wires at the east end, or the settings words still on their way
# west of it (70 for each tile further east), plus swap, reset and scan
# hops. M4 and M6 give 36.5 tracks per micron, and half of them are left to
# the spine's own cells and pin access, so the wires need 33 um. The spine
# registers (three trace ranks, the bus ranks) take about four more at
# half density, which gives 40.5 um, or 150 rows.
set spine 40.5

# Head width
# From west to east: the packet port, TAP and BIST controller beside their
# pins, store SRAM 0 facing east, the store logic, store SRAM 1 facing
# west, then each engine's forward SRAM facing east, its table-step logic
# and its inverse SRAM facing west. Every macro keeps a halo for pin access
# and the macro grid.
set port_zone 12.96
set store_zone 16.2
set table_zone 27.0
set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {u_fwd_ram} [$inst getName]]} {
    incr engines
  }
}
set engine_columns [expr {($engines + 1) / 2}]
set store_x0 [grid_up [expr {$port_zone + $macro_halo}] $column_step]
set store_x1 [grid_up [expr {$store_x0 + $store_w + 2 * $macro_halo + $store_zone}] $column_step]
set engine_x [grid_up [expr {$store_x1 + $store_w + 2 * $macro_halo}] $column_step]
set engine_pitch [grid_up [expr {2 * $table_w + 4 * $macro_halo + $table_zone}] $column_step]
set head [expr {$engine_x + $engine_columns * $engine_pitch}]

# Die
set die_w [grid_up [expr {$head + 4 * $tile_w + 3 * $channel + $east_margin}] $column_step]
set die_h [grid_up [expr {2 * $edge + 2 * $tile_h + $spine}] $row]
set spine_y0 [expr {$edge + $tile_h}]
set spine_y1 [expr {$die_h - $edge - $tile_h}]
stage_note "die $die_w x $die_h um, head $head um, spine $spine_y0 to $spine_y1 um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Tile t sits in column t mod 4 from the west. Tiles 0 to 3 face north with
# their outer edge near the die's north edge, and tiles 4 to 7 are their
# mirror image about the spine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trace_tile"} {
    continue
  }
  if {![regexp {u_tile_([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected tile instance [$inst getName]"
  }
  set x [expr {$head + ($index % 4) * [grid_up [expr {$tile_w + $channel}] $column_step]}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation MX -exact
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "floorplan: found [dict size $tiles] tiles"
}

# Store SRAMs
# Both sit on the die's centre line, pins towards the store logic between
# them. SRAM 0 holds the north row's sets and SRAM 1 the south row's.
set store_y [expr {round(($die_h - $store_h) / 2 / $row) * $row}]
place_macro -macro_name [[instance_named {u_store.u_ram_0.u_macro$}] getName] \
  -location [list $store_x0 $store_y] -orientation MY
place_macro -macro_name [[instance_named {u_store.u_ram_1.u_macro$}] getName] \
  -location [list $store_x1 $store_y] -orientation R0

# Table SRAMs
# Each engine's forward and inverse SRAMs face each other across its
# table-step logic. Even engines take the north half and odd ones the south
# half, mirrored, each centred in its half beside the row it serves.
for {set engine 0} {$engine < $engines} {incr engine} {
  set x_forward [expr {$engine_x + ($engine / 2) * $engine_pitch}]
  set x_inverse [grid_up [expr {$x_forward + $table_w + 2 * $macro_halo + $table_zone}] $column_step]
  set half [expr {$die_h / 2}]
  set forward [instance_named "g_engine\\W+$engine\\W+u_engine.u_fwd_ram.u_macro\$"]
  set inverse [instance_named "g_engine\\W+$engine\\W+u_engine.u_inv_ram.u_macro\$"]
  if {$engine % 2 == 0} {
    set y [expr {round(($half + ($half - $table_h) / 2) / $row) * $row}]
    place_macro -macro_name [$forward getName] -location [list $x_forward $y] -orientation MY
    place_macro -macro_name [$inverse getName] -location [list $x_inverse $y] -orientation R0
  } else {
    set y [expr {round((($half - $table_h) / 2) / $row) * $row}]
    place_macro -macro_name [$forward getName] -location [list $x_forward $y] -orientation R180
    place_macro -macro_name [$inverse getName] -location [list $x_inverse $y] -orientation MX
  }
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Sensor keep-outs
# Block every top layer below M8 and all placement over the 10 x 10 um at
# each tile's outer east corner, where the tile's sensor sits.
set keep_out 10.0
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set x1 [microns [$box xMax]]
  set x0 [expr {$x1 - $keep_out}]
  if {$index < 4} {
    set y1 [microns [$box yMax]]
    set y0 [expr {$y1 - $keep_out}]
  } else {
    set y0 [microns [$box yMin]]
    set y1 [expr {$y0 + $keep_out}]
  }
  set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  odb::dbBlockage_create $block {*}$rect
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rect
  }
}

# Rows and taps
# A one-row vertical halo keeps the rows between the die edge and the
# tiles, and the horizontal halo leaves no usable row piece in the
# channels.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $row \
  -row_min_width 5.0

# Processor output pins
# Each proc_data bit gets a pin on the die edge right over the tile pin that
# it feeds, on the same layer, so the port wire is a few microns long.
dict for {index inst} $tiles {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^proc_data\[([0-9]+)\]$} $name -> bit]} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$index < 4 ? $die_h : 0.0}]
    place_pin -pin_name "proc_data\[[expr {256 * $index + $bit}]\]" -layer $layer \
      -location [list $x $y] -force_to_die_boundary
  }
}

# Clock pin
# clk_core enters on the spine's centre line, where its trunk starts.
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_h / 2}]] -force_to_die_boundary

# Other pins
# Trace lanes and the step tag leave east within the spine's height, the
# north row's lanes above the south row's. Packet, JTAG, scan and reset
# pins enter west.
set spine_mid [expr {$die_h / 2}]
set north_lanes {}
set south_lanes {}
for {set lane 0} {$lane < 256} {incr lane} {
  lappend north_lanes "trace_lane\[$lane\]"
  lappend south_lanes "trace_lane\[[expr {$lane + 256}]\]"
}
set_io_pin_constraint -pin_names $north_lanes -region right:[expr {$spine_mid + 1.0}]-[expr {$spine_y1 - 0.5}]
set_io_pin_constraint -pin_names $south_lanes -region right:[expr {$spine_y0 + 0.5}]-[expr {$spine_mid - 1.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports {trace_step[*]}] { get_name $port }] \
  -region right:[expr {$spine_mid - 1.0}]-[expr {$spine_mid + 1.0}]
set west_ports [get_ports {pkt_* tck tms tdi trst_n tdo rst_n scan_* test_mode}]
if {[info exists ::env(TOP_PIN_TABLE)] && $::env(TOP_PIN_TABLE) ne ""} {
  # A grade keeps release 1.1's pins: each pin not placed above gets the
  # layer, box and status that the table gives, as release 1.1's floorplan
  # placed it.
  set table [open $::env(TOP_PIN_TABLE)]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the pin table names $name, which the netlist lacks"
    }
    if {[llength [$bterm getBPins]]} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    incr placed
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
      error "floorplan: pin [$bterm getName] is not in the pin table"
    }
  }
  stage_note "$placed pins placed from $::env(TOP_PIN_TABLE)"
} else {
  set_io_pin_constraint -pin_names [lmap port $west_ports { get_name $port }] -region left:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

write_def $results/1_floorplan.def
stage_note "floorplan written to $results/1_floorplan.def"
