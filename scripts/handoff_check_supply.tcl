# Hand-off netlist supplies read back

set level $::env(HANDOFF_LEVEL)
set netlist $::env(HANDOFF_NETLIST)

proc fail {text} {
  puts "handoff supply: FAIL $::level: $text"
  exit 1
}

# Link the netlist with supplies to the LEF views alone
# No Liberty is read, because only the pins' use matters here, so the
# linker's note on every master without one is dropped.
suppress_message ORD 2011
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]

# Check that the block's own supply ports exist
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
foreach {use name} [array get supply_net] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$block findBTerm $name] eq "NULL"} {
    fail "$netlist has no $name port and net"
  }
}

# Check every supply pin of every instance
# A pin counts as a supply when its LEF gives it USE POWER or USE GROUND.
# Each master must have at least one of each, or a LEF without USE would
# pass unseen.
set checked 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? [$master getName] : "cells"}]
  set uses {}
  dict incr pins $kind 0
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    lappend uses $use
    incr checked
    dict incr pins $kind
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$pin ($use) is open"
    } elseif {[$net getName] ne $supply_net($use)} {
      lappend faults "$pin ($use) is on [$net getName], not $supply_net($use)"
    }
  }
  if {"POWER" ni $uses || "GROUND" ni $uses} {
    lappend faults "[$inst getName] ([$master getName]) has no pin with USE POWER and USE GROUND in its LEF"
  }
  dict incr instances $kind
}
if {!$checked} {
  fail "$netlist links no supply pin"
}

# Report each kind of instance
dict for {kind count} $instances {
  puts [format "handoff supply: %s: %-18s %6d instances, %6d supply pins" $level $kind $count [dict get $pins $kind]]
}
foreach fault [lrange $faults 0 19] {
  puts "handoff supply: $level: $fault"
}
puts "handoff supply: $level: $checked supply pins, [llength $faults] open or misconnected"
if {[llength $faults]} {
  fail "[llength $faults] supply pins are not on VDD and VSS"
}
puts "handoff supply: pass $level, every supply pin on VDD or VSS"
