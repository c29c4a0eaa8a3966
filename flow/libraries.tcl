# Kit views for one corner

set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set lib_dir $platform_dir/lib/NLDM
foreach flavor $flavors {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
  }
}
