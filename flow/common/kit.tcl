# ASAP7 views and stage databases

proc read_kit {platform vts corner} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
        read_liberty $lib
      }
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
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
