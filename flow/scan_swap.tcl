# Scan flop swap

source flow/trace_tile.cfg
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/3_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace each flop by its scan twin
# The scan twin has the same D, CLK and QN pins and the same polarity, so
# the flop keeps its name and nets and takes scan_en on SE. SI stays open
# until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([RL])$} $master_name -> size flavor]} {
    continue
  }
  set twin [$db findMaster "[dict get $scan_flops $size]_ASAP7_75t_$flavor"]
  set name [$inst getName]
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
puts "scan swap: $swapped flops now scan flops"

# Hold the supplies on the new cells
global_connect

write_db $build_dir/4_scan.odb
