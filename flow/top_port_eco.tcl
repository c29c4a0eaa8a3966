# Trace router threshold-voltage ECO on the routed top of a speed grade: the plan

# The packet ports' first registers need hold delay at FF and TT inside the
# setup window at SS that their 520 ps budgets leave. Sign-off's derates
# act on the whole clock latency there, with no common-path credit at a
# port, so the window shrinks as the latency grows, and each RVT hold
# buffer costs about 3 ps of setup at SS for every picosecond of hold at FF.
# This stage swaps cells of the routed and filled top to the grade's
# fastest flavor. The flavors share footprints and pin shapes, so no cell
# moves and no wire changes:
# 1. the clock spine: the trunk, the tap buffers, the tile taps and the
#    balancing delay cells, which every register and tile pin shares, so
#    the latency and its derates shrink while the taps stay balanced;
# 2. cells on each packet-input path whose setup slack at SS is below the
#    setup target, one at a time in path order, each kept only while hold
#    through it stays at or above the hold target at every loaded corner,
#    then on paths still within 1 ps of failing setup while hold keeps
#    1 ps over the goal;
# 3. cells on each packet-input path short of the hold target, one flavor
#    slower while setup keeps its target, then on paths still within 1 ps
#    of the hold goal while setup keeps 1 ps;
# 4. delay cells, which top_eco.tcl adds on the routed database: one on
#    each packet-input path still short of hold, before the input that
#    leaves the most margin, with a hold buffer on the path swapped to the
#    fastest flavor first where only that makes room.
# Slack comes from the kit's extraction rules with the platform's via
# resistances, in functional mode. A path that keeps hold but no room for a
# delay cell short of the hold goal is named in the log, and one that
# misses hold stops the plan. This plan runs in OpenROAD itself, whose
# extraction is the one that sign-off runs: the layout tool's own extractor
# gave the routed top 9% more wire capacitance in all (19% on a packet
# input's net), and a first version of this plan run in the layout tool read
# hold at FF 3 ps above sign-off's and setup at SS 7 ps below. It reads
# the routed top as DEF (7_final.def, the final DEF as it stood before the
# swaps) and writes the swaps as a list, which top_port_eco_apply.tcl then
# makes on the routed database.

set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] top_libraries.tcl]

# Targets
# The fast flavor is SLVT. Setup at SS and hold at FF and TT keep a few
# picoseconds over sign-off's bar and the grade's 10 ps hold goal, since
# sign-off times one corner a session, with the reference register at that
# corner's mean, where this session loads all three and takes the one
# register nearest the mean at every corner. On the grade's routed top this
# session read the packet inputs within 0.3 ps of sign-off before the
# swaps, and within 0.3 ps after them.
set eco_flavor SL
set eco_setup_target 6
set eco_hold_target 13
set eco_hold_goal 10
read_def $results/7_final.def
read_constraints
set block [ord::get_db_block]

proc eco_fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

# Extract the routed wires and annotate every loaded corner
# The technology LEF gives cut layers no resistance; the platform's RC file
# gives them in kilohms. ASAP7 has one rule set, so every corner reads the
# same parasitics.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file $results/eco_extracted.spef
write_spef $spef_file
proc annotate {} {
  global corners spef_file
  foreach corner_name $corners {
    read_spef -corner $corner_name $spef_file
  }
}
annotate

# Read the constraints again on the extracted wires
# The port budgets count from the register at the mean clock arrival, which
# the constraints pick when they are read, as sign-off does after it has
# read the parasitics; the parasitics follow them, since a load set later
# is timed wrongly until the parasitics are read again.
read_sdc $sdc_file
annotate
report_corner_slack eco_before

# Give the worst slack from the packet inputs at each loaded corner
set packet_inputs [get_ports {pkt_in_tdata[*] pkt_in_tvalid pkt_in_tlast pkt_out_tready}]
proc port_slack {stage} {
  global corners packet_inputs
  foreach corner_name $corners {
    foreach kind {max min} {
      set worst {}
      foreach path [find_timing_paths -from $packet_inputs -path_delay $kind -corner $corner_name -group_path_count 1] {
        set worst [get_property $path slack]
      }
      if {$worst eq ""} {
        eco_fail "no $kind path from the packet inputs at $corner_name"
      }
      stage_note [format "eco: %s packet inputs %s %s %.1f ps" $stage $corner_name \
        [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
    }
  }
}
port_slack before

# Give the worst hold slack through pins over every loaded corner, or
# nothing where no hold path runs through them
proc hold_through {pins} {
  set worst {}
  foreach corner_name $::corners {
    foreach path [find_timing_paths -path_delay min -through $pins -corner $corner_name -group_path_count 1] {
      lappend worst [get_property $path slack]
    }
  }
  if {![llength $worst]} {
    return {}
  }
  tcl::mathfunc::min {*}$worst
}

# Give the same cell in the fast flavor, or nothing
proc fast_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $master _$::eco_flavor faster]} {
    return {}
  }
  set cell [lindex [get_lib_cells -quiet */$faster] 0]
  if {$cell eq ""} {
    eco_fail "no $faster for [$inst getName]"
  }
  return $cell
}
set swaps {}

# 1. The clock spine
set spine 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_(trunk|tap|tile_tap|delay)_} $name]} {
    continue
  }
  set cell [fast_cell $inst]
  if {$cell eq ""} {
    continue
  }
  lappend swaps [list $name [[$inst getMaster] getName] [get_property $cell name]]
  replace_cell [get_cells $name] $cell
  incr spine
}
stage_note "eco: $spine clock spine cells swapped to the $eco_flavor flavor"

# Read the constraints again on the new spine, whose mean register moved
read_sdc $sdc_file
annotate
port_slack spine

# 2. Cells on the packet-input paths short of setup
# Each round first takes the short paths' cells as names, since a swap
# retimes the design and leaves earlier path objects stale.
set path_swaps 0
set refused_count 0
# A first pass keeps the targets. Where a path is then still within 1 ps of
# failing setup, a second pass swaps on it while hold keeps 1 ps over
# the goal.
foreach {setup_floor hold_floor} [list $eco_setup_target $eco_hold_target 1 [expr {$eco_hold_goal + 1}]] {
  set refused [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set short_paths {}
    foreach path [find_timing_paths -from $packet_inputs -path_delay max -corner SS \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_floor] {
      if {[get_property $path slack] >= $setup_floor} {
        continue
      }
      # From the register back to the port: the logic next to the register
      # gains more setup for the hold that it gives up than a hold buffer
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
      lappend short_paths $cells
    }
    set changed 0
    foreach cells $short_paths {
      foreach name $cells {
        if {[dict exists $refused $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
          continue
        }
        set cell [fast_cell $inst]
        if {$cell eq ""} {
          continue
        }
        set old [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        replace_cell [get_cells $name] $cell
        set hold [hold_through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        if {$hold ne "" && $hold < $hold_floor} {
          replace_cell [get_cells $name] $old
          dict set refused $name 1
          continue
        }
        lappend swaps [list $name [get_property $old name] [get_property $cell name]]
        incr path_swaps
        set changed 1
        # One swap a path in each round, so that the next round sees its gain
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  set refused_count [expr {$refused_count + [dict size $refused]}]
}
stage_note "eco: $path_swaps cells on the packet-input paths swapped to the $eco_flavor flavor, $refused_count kept for hold"

# 3. Cells on the packet-input paths short of hold
# The faster clock spine moves the reference register too, and a few
# packet registers then hold less at FF than the target. A cell on such a
# hold path in a fast flavor (SLVT or LVT) goes one flavor slower, kept
# only while setup through it stays at or above the setup target at SS.
# Give the worst setup slack through pins at SS, or nothing
proc setup_through {pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -through $pins -corner SS -group_path_count 1] {
    lappend worst [get_property $path slack]
  }
  if {![llength $worst]} {
    return {}
  }
  tcl::mathfunc::min {*}$worst
}
set slower_flavor {SL L L R}
set hold_swaps 0
set held_count 0
# A first pass keeps the targets. Where a path is then still within 1 ps of
# the hold goal, a second pass swaps on it while setup keeps 1 ps.
foreach {hold_floor setup_floor} [list $eco_hold_target $eco_setup_target [expr {$eco_hold_goal + 1}] 1] {
  set held [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set short_paths {}
    foreach corner_name [lrange $corners 1 end] {
      foreach path [find_timing_paths -from $packet_inputs -path_delay min -corner $corner_name \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_floor] {
        if {[get_property $path slack] >= $hold_floor} {
          continue
        }
        set cells {}
        foreach point [lreverse [get_property $path points]] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
        lappend short_paths $cells
      }
    }
    set changed 0
    foreach cells $short_paths {
      foreach name $cells {
        if {[dict exists $held $name]} {
          continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
          continue
        }
        if {![regexp {^(.*)_(SL|L)$} $master -> base flavor]} {
          continue
        }
        set slower [lindex [get_lib_cells -quiet */${base}_[dict get $slower_flavor $flavor]] 0]
        if {$slower eq ""} {
          continue
        }
        set old [lindex [get_lib_cells -quiet */$master] 0]
        replace_cell [get_cells $name] $slower
        set setup [setup_through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        if {$setup ne "" && $setup < $setup_floor} {
          replace_cell [get_cells $name] $old
          dict set held $name 1
          continue
        }
        lappend swaps [list $name [get_property $old name] [get_property $slower name]]
        incr hold_swaps
        set changed 1
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  set held_count [expr {$held_count + [dict size $held]}]
}
stage_note "eco: $hold_swaps cells on the packet-input hold paths swapped one flavor slower, $held_count kept for setup"
port_slack after
report_corner_slack eco_after

# 4. Delay cells on the packet-input paths still short of hold
# A swap cannot lift a path whose cells all carry a setup path too, such as
# pkt_in_tlast into u_rx.in_ready, which shares its last gates with the
# setup path from pkt_in_tvalid. Each such path gets one delay cell before
# a cell input on it, its register's input included, where the cell lifts
# hold to the target and leaves the setup target at SS through that input;
# of the inputs and cells that fit, the one with the larger of the two
# margins least is taken, and a cell placed on a path lifts every path
# through it. HB1xp67 in RVT took 16 ps at FF and 33 ps at SS on the
# release's routed top; the faster flavors are scaled from it by their
# Liberty delays at a light load.
set hold_cells {
  HB1xp67_ASAP7_75t_R 16.0 33.0
  HB1xp67_ASAP7_75t_L 13.4 25.5
  HB1xp67_ASAP7_75t_SL 11.7 21.1
}

# Every short path to an endpoint counts, since paths from two ports can
# reach one register through different gates (pkt_in_tlast and
# pkt_in_tvalid into u_rx.in_ready).
set hold_paths [dict create]
foreach corner_name [lrange $corners 1 end] {
  foreach path [find_timing_paths -from $packet_inputs -path_delay min -corner $corner_name \
    -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $eco_hold_target] {
    set slack [get_property $path slack]
    if {$slack >= $eco_hold_target} {
      continue
    }
    set inputs {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend inputs [get_full_name $pin]
    }
    if {![dict exists $hold_paths $inputs] || $slack < [dict get $hold_paths $inputs]} {
      dict set hold_paths $inputs $slack
    }
  }
}
set endpoints [lsort -unique [lmap {inputs slack} $hold_paths {lindex $inputs 0}]]

# Give the input pin and cell with the best least margin over the targets,
# or over 1 ps of setup and 11 ps of hold, for a path of a given hold slack
# through the input pins, or nothing where none fits
proc pick_delay {inputs slack} {
  global eco_setup_target eco_hold_target eco_hold_goal hold_cells
  set setups [dict create]
  foreach pin $inputs {
    set setup [setup_through [get_pins $pin]]
    if {$setup ne ""} {
      dict set setups $pin $setup
    }
  }
  set best {}
  foreach {setup_floor hold_floor} [list $eco_setup_target $eco_hold_target 1 [expr {$eco_hold_goal + 1}]] {
    set best_margin {}
    dict for {pin setup} $setups {
      foreach {cell gain cost} $hold_cells {
        set margin [expr {min($setup - $cost - $setup_floor, $slack + $gain - $hold_floor)}]
        if {$margin >= 0 && ($best_margin eq "" || $margin > $best_margin)} {
          set best [list $pin $cell $gain $setup]
          set best_margin $margin
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $best
}

# Give the worst hold slack over every loaded corner of the paths through
# pins that end elsewhere than at a given endpoint pin, or nothing
proc hold_through_except {pins endpoint} {
  set worst {}
  foreach corner_name $::corners {
    foreach path [find_timing_paths -path_delay min -through $pins -corner $corner_name \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[get_full_name [get_property $path endpoint]] eq $endpoint} {
        continue
      }
      lappend worst [get_property $path slack]
      break
    }
  }
  if {![llength $worst]} {
    return {}
  }
  tcl::mathfunc::min {*}$worst
}
set delays [dict create]
set short_paths [lsort -real -index 0 [lmap {inputs slack} $hold_paths {list $slack $inputs}]]
foreach short_path $short_paths {
  lassign $short_path slack inputs
  set endpoint [lindex $inputs 0]

  # Skip a path that a cell placed for another one lifts far enough
  set lifted {}
  foreach pin $inputs {
    if {[dict exists $delays $pin]} {
      set lifted [lindex [dict get $delays $pin] 1]
    }
  }
  if {$lifted ne ""} {
    if {$slack + $lifted < $eco_hold_goal + 1} {
      eco_fail [format "a path to %s (%.1f ps of hold) gains only %.1f ps from the delay cell on it" $endpoint $slack $lifted]
    }
    continue
  }

  # Take the input and cell with the best least margin over the targets,
  # or where none fits, over 1 ps of setup and 11 ps of hold
  set best [pick_delay $inputs $slack]

  # Where none fits, a hold buffer on the path in RVT or LVT goes to SLVT
  # first: it gives back about 2.5 ps of setup at SS for each picosecond of
  # hold at FF that it takes, where a delay cell costs 1.8, so the pair can
  # fit a window that the delay cell alone can't. The delay cell goes
  # before that buffer's input, which every path through the buffer
  # shares, and the swap stands only where the cell then fits and leaves
  # each of those paths 1 ps over the hold goal.
  if {$best eq "" && $slack < $eco_hold_goal} {
    foreach pin $inputs {
      set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
      if {![string match hold* $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB)\S*_(R|L)$} $master]} {
        continue
      }
      set cell [fast_cell $inst]
      set old [lindex [get_lib_cells -quiet */$master] 0]
      replace_cell [get_cells $name] $cell
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set others [hold_through_except $output $endpoint]
      set swapped_slack [hold_through [get_pins $endpoint]]
      set setup [setup_through [get_pins $pin]]
      if {$swapped_slack ne "" && $setup ne ""} {
        foreach {setup_floor hold_floor} [list $eco_setup_target $eco_hold_target 1 [expr {$eco_hold_goal + 1}]] {
          set best_margin {}
          foreach {delay_cell gain cost} $hold_cells {
            set margin [expr {min($setup - $cost - $setup_floor, $swapped_slack + $gain - $hold_floor)}]
            if {$others ne "" && $others + $gain < $eco_hold_goal + 1} {
              continue
            }
            if {$margin >= 0 && ($best_margin eq "" || $margin > $best_margin)} {
              set best [list $pin $delay_cell $gain $setup]
              set best_margin $margin
            }
          }
          if {$best ne ""} {
            break
          }
        }
      }
      if {$best ne ""} {
        lappend swaps [list $name [get_property $old name] [get_property $cell name]]
        stage_note [format "eco: %s to %s, for a delay cell on the path to %s" $name [get_property $cell name] $endpoint]
        set slack $swapped_slack
        break
      }
      replace_cell [get_cells $name] $old
    }
  }

  # A path that meets hold and has no room stays as it is, named where it
  # misses the goal; one that misses hold stops the ECO
  if {$best eq "" && $slack >= $eco_hold_goal} {
    stage_note [format "eco: a path to %s keeps %.1f ps of hold, with no room for a delay cell on it" $endpoint $slack]
    continue
  }
  if {$best eq "" && $slack >= 0} {
    stage_note [format "eco: short of the hold goal: a path to %s keeps %.1f ps of hold, with no room for a delay cell on it" $endpoint $slack]
    continue
  }
  if {$best eq ""} {
    eco_fail [format "a path to %s (%.1f ps of hold) has no input with setup slack for a delay cell" $endpoint $slack]
  }
  lassign $best pin cell gain setup
  dict set delays $pin [list $cell $gain [format "%.1f" $slack] [format "%.1f" $setup] $endpoint]
}
stage_note "eco: [dict size $delays] delay cells for [dict size $hold_paths] packet-input paths to [llength $endpoints] endpoints short of hold"
set out [open $results/eco_holds.tsv w]
puts $out "pin\tcell\thold_ps\tsetup_ss_ps\tendpoint"
foreach pin [lsort [dict keys $delays]] {
  lassign [dict get $delays $pin] cell gain slack setup endpoint
  puts $out [join [list $pin $cell $slack $setup $endpoint] "\t"]
}
close $out
stage_note "eco: [dict size $delays] delay cells listed in $results/eco_holds.tsv"

# List the swaps
set out [open $results/eco_swaps.tsv w]
puts $out "instance\tfrom\tto"
foreach swap $swaps {
  puts $out [join $swap "\t"]
}
close $out
file delete $spef_file
stage_note "eco: [llength $swaps] swaps listed in $results/eco_swaps.tsv"
