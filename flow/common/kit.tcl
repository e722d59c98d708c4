# ASAP7 views and stage databases

# The FF corner ships two SIMPLE RVT views; the flow and sign-off take the 211120 one.
proc kit_libraries {platform vt corner} {
  set files {}
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${issue}.lib.gz
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  return $files
}

proc read_kit_lefs {platform vts} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc read_kit {platform vts corner} {
  read_kit_lefs $platform $vts
  foreach vt $vts {
    foreach lib [kit_libraries $platform $vt $corner] {
      read_liberty $lib
    }
  }
}

# several corners in one session, each corner named as in the kit (SS, FF, TT)
proc read_kit_corners {platform vts corners} {
  read_kit_lefs $platform $vts
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach lib [kit_libraries $platform $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc save_stage {dir top} {
  file mkdir $dir
  write_db $dir/$top.odb
  write_def $dir/$top.def
}

# cells, taps included, over the core
proc cell_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$area / (double([$core dx]) * [$core dy])}
}
