# Kit views for one corner, or for several

# A stage that repairs at several corners names them in corners before it
# sources this file; every other stage takes the one corner of CORNER.
if {![info exists corners]} {
  set corners SS
  if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
  }
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set lib_dir $platform_dir/lib/NLDM
foreach corner_name $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $corner_name]
  }
  foreach flavor $flavors {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_name}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_name}_nldm_${date}.lib.gz
    }
  }
}
