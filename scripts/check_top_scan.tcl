# Trace router scan chain check

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file build/trace_router/3_3_detailed_place.def
if {[info exists ::env(TOP_SCAN_DEF)]} {
  set def_file $::env(TOP_SCAN_DEF)
}
set tile_order {0 1 2 3 7 6 5 4}
set scan_chains 8
set max_fanout 24

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_top_scan: pass  $text"
  } else {
    puts "check_top_scan: FAIL  $text"
    incr failures
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Plant a broken hop to show that the check finds it
# The test target cuts the SI of one scan flop loose.
if {[info exists ::env(TOP_SCAN_FAULT)]} {
  set planted 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr planted
      if {$planted == 500} {
        [$inst findITerm SI] disconnect
        puts "check_top_scan: fault planted at [$inst getName]/SI"
        break
      }
    }
  }
}

# Scan sinks reached from a net through buffers
# A sink is a scan flop's SI, a tile's scan_in pin or a scan_out port.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq "trace_tile" && [string match scan_in* $pin]} {
        lappend sinks [list tile "[$inst getName]/$pin"]
      }
    }
  }
  return $sinks
}

# Walk each chain from its input port
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tiles {}
  set flops {}
  set end {}
  set broken {}
  while {$end eq {}} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan sinks on net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      set end $sink
    } elseif {$kind eq "tile"} {
      if {[llength $flops] > 0} {
        set broken "tile $sink after the top's flops"
        break
      }
      if {![regexp "^u_tile_(\[0-7\])/scan_in\\\[$chain\\\]\$" $sink -> tile]} {
        set broken "chain enters $sink"
        break
      }
      lappend tiles $tile
      set net [[[$block findInst u_tile_$tile] findITerm "scan_out\[$chain\]"] getNet]
    } else {
      if {[dict exists $chained [$sink getName]]} {
        set broken "[$sink getName] is in two chains"
        break
      }
      dict set chained [$sink getName] $chain
      lappend flops $sink
      set net [[$sink findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set broken "chain stops at $sink"
      break
    }
  }
  if {$broken ne {}} {
    result 0 "chain $chain broken after tiles {$tiles} and [llength $flops] top flops: $broken"
    continue
  }
  result [expr {$tiles eq $tile_order}] "chain $chain runs through tiles $tiles"
  result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends at $end"
  set last [lindex $flops end]
  result [expr {$last ne {} && ![regexp {_sync\.stage1\$} [$last getName]]}] \
    "chain $chain: top segment of [llength $flops] flops, last [expr {$last eq {} ? {none} : [$last getName]}]"
}

# Every scan flop sits in a chain
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
}
result [expr {$scan_flops > 0 && $loose == 0}] "$scan_flops scan flops, $loose outside every chain"

# No synchronizer first stage is a scan flop
set sync_first 0
foreach inst [$block getInsts] {
  if {[regexp {_sync\.stage1\$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr sync_first
  }
}
result [expr {$sync_first == 0}] "$sync_first synchronizer first stages in the chains"

# scan_en reaches every scan flop through a buffer tree
set enable_loads 0
set widest 0
set depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr enable_loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set level $next
  incr depth
}
result [expr {$enable_loads == $scan_flops && $widest <= $max_fanout}] \
  "scan_en reaches $enable_loads of $scan_flops SE pins, $depth levels, widest fanout $widest"

if {$failures > 0} {
  puts "check_top_scan: $failures failed"
  exit 1
}
puts "check_top_scan: all passed"
