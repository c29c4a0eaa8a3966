# Hold endpoints of the routed top

# Report progress and stop on a fault
fconfigure stdout -buffering line

proc eco_note {text} {
  puts "== eco endpoints: $text"
}

proc eco_fail {text} {
  puts "eco endpoints: FAIL $text"
  exit 1
}

# Read the settings
foreach name {ECO_CORNER SIGNOFF_MODE ECO_NETLIST ECO_SPEF ECO_SDC ECO_TILE_VIEWS ECO_SLACK_PS ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
set corner $::env(ECO_CORNER)
set mode $::env(SIGNOFF_MODE)
set run "$mode $corner"
set bound $::env(ECO_SLACK_PS)

# Collect one library set of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
foreach sram {fakeram7_256x256 fakeram7_256x32} {
  lappend libs $lib_dir/$sram.lib
}
lappend libs $::env(ECO_TILE_VIEWS)/trace_tile_$corner.lib

set inputs [concat $libs [list $::env(ECO_NETLIST) $::env(ECO_SPEF) $::env(ECO_SDC)]]
foreach file $inputs {
  if {![file readable $file]} {
    eco_fail "$run: input $file is missing"
  }
}

# Link the routed netlist with its parasitics
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
if {[catch {link_design trace_router} message]} {
  eco_fail "$run: trace_router does not link: $message"
}
read_spef $::env(ECO_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  eco_fail "$run: the annotation report cannot be read"
}
eco_note "$run: [llength [get_cells *]] instances, $bare drivers without parasitics"

# Read the constraints on the built tree
set_operating_conditions -analysis_type on_chip_variation
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# List every hold endpoint under the bound, with its setup slack and the
# cell inputs of its hold path, nearest the endpoint first
# Copy each path's figures before asking for setup, because a new search
# frees the paths. Setup here is the same corner's, so the slow corner's
# run gives the figure that a delay cell spends.
proc path_inputs {path_end} {
  set inputs {}
  foreach point [lreverse [lrange [get_property $path_end points] 0 end-1]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend inputs [get_full_name $pin]
  }
  return $inputs
}
set rows {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound] {
  lappend rows [list [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack] [path_inputs $path_end]]
}

# Add the pins of a given list, such as those that an earlier list found,
# endpoints and the cell inputs on their hold paths alike
if {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""} {
  set listed [lsort -unique [lmap row $rows {lindex $row 0}]]
  set channel [open $::env(ECO_PINS)]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    if {$name eq "" || [string match "#*" $name] || $name eq "endpoint"} {
      continue
    }
    lappend names $name {*}[lindex $fields 4]
  }
  close $channel
  foreach name [lsort -unique $names] {
    if {[lsearch -exact -sorted $listed $name] >= 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      eco_fail "$run: listed pin $name is not in the netlist"
    }
    set path_end [lindex [find_timing_paths -path_delay min -through $pin] 0]
    if {$path_end eq ""} {
      eco_fail "$run: no hold path runs through $name"
    }
    lappend rows [list $name [get_full_name [get_property $path_end startpoint]] [get_property $pin slack_min] {}]
  }
}
set report $::env(ECO_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# hold endpoints under $bound ps, $run"
puts $out "endpoint\tstartpoint\thold_ps\tsetup_ps\tpath_inputs"
set count 0
foreach row $rows {
  lassign $row name start hold inputs
  set setup [get_property [get_pins $name] slack_max]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%s" $name $start $hold $setup [join $inputs " "]]
  incr count
}
close $out
eco_note [format "%s: worst hold %.2f ps, worst setup %.2f ps" $run [worst_slack -min] [worst_slack -max]]
puts "eco endpoints: done $run $count endpoints under $bound ps in $report"
