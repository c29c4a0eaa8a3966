# Hand-off abstract read back

set level $::env(HANDOFF_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail {text} {
  puts "handoff lef: FAIL $::level: $text"
  exit 1
}

# Read the abstract with the kit's technology and the timing model
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the abstract holds no macro $level"
}
if {![$master isBlock]} {
  fail "$level is not a block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff lef: %s %.3f x %.3f um" $level [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Signal pins of the abstract and of the model must be the same
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  lappend lef_pins [$term getName]

  # Check that each pin reaches the outline
  set on_edge 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    fail "pin [$term getName] does not reach the outline"
  }
}
set cell [get_lib_cells */$level]
set lib_pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
set missing [lmap name $lib_pins { if {$name in $lef_pins} continue; set name }]
set extra [lmap name $lef_pins { if {$name in $lib_pins} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  fail "pins only in the model: [join [lrange $missing 0 9] {, }]; pins only in the abstract: [join [lrange $extra 0 9] {, }]"
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "supply pins are {$supplies}, not VDD and VSS"
}
puts "handoff lef: [llength $lef_pins] signal pins match the model, supplies $supplies"

# Layers that must be blocked whole, and keep-outs drawn on each
foreach layer $::env(HANDOFF_BLOCKED) {
  set whole 0
  set keep_outs 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set whole 1
    } elseif {[$box dx] == 10 * $dbu && [$box dy] == 10 * $dbu} {
      incr keep_outs
    }
  }
  if {!$whole} {
    fail "$layer is not blocked over the whole block"
  }
  if {$keep_outs != $::env(HANDOFF_KEEPOUTS)} {
    fail "$layer shows $keep_outs sensor keep-outs, not $::env(HANDOFF_KEEPOUTS)"
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ni $::env(HANDOFF_BLOCKED) && [[$box getTechLayer] getType] eq "ROUTING"} {
    fail "the abstract blocks [[$box getTechLayer] getName], which the chip may use"
  }
}
puts "handoff lef: pass, $::env(HANDOFF_BLOCKED) blocked whole with $::env(HANDOFF_KEEPOUTS) keep-outs each"
