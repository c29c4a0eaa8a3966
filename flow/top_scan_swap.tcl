# Trace router scan flop swap

source [file join [file dirname [info script]] top_read.tcl]

read_def $results/2_pdn.def

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Find the flops on the rising edge of clk_core
# Walk the clock net forward through clock gates and buffers. The TAP's
# flops run on tck and stay out of the chains, and an inverter on the way
# would make a falling-edge flop, which no chain may take.
set core_flops {}
set nets [list [list [[$block findBTerm clk_core] getNet] 0]]
set seen {}
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend nets [list [[$inst findITerm GCLK] getNet] $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {^DFFHQNx[0-9]_} $master] && $pin eq "CLK" && !$inverted} {
      lappend core_flops $inst
    }
  }
}
stage_note "scan swap: [llength $core_flops] rising-edge flops on clk_core"

# Replace each flop by its scan twin
# The twin has the same D, CLK and QN pins and polarity, so the flop keeps
# its name and nets and takes scan_en on SE. SI stays open until the chains
# are stitched by location. The first stage of a synchronizer keeps its
# plain cell, so that no chain ends on it or carries its unsettled output.
set swapped 0
set kept 0
foreach inst $core_flops {
  set name [$inst getName]
  if {[regexp {_sync\.stage1\$} $name]} {
    incr kept
    continue
  }
  regexp {^(DFFHQNx[0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size flavor
  set twin [$db findMaster "[dict get $scan_flops $size]_ASAP7_75t_$flavor"]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
stage_note "scan swap: $swapped flops now scan flops, $kept synchronizer first stages kept"

write_def $results/2_scan.def
stage_note "scan flops written to $results/2_scan.def"
