# one PHY read, one PHY write and one controller pin, timed in the partition alone or flat

set mode func
set corner $::env(CORNER)
set level $::env(LEVEL)
set report_dir $::env(CHECKS_DIR)
set pins {phy_dfi_rddata[0] phy_dfi_wrdata[0] mc_dfi_wrdata[0]}

if {$level eq "flat"} {
  source flow/checks/flat_design.tcl
  set places {}
  foreach copy $copies {
    foreach pin $pins {
      lappend places $copy $pin [get_pins $copy/$pin]
    }
  }
} else {
  # The partition's SDC picks its clock offsets by sign-off's corner name.
  set ::env(SIGNOFF_CORNER) $corner
  set platform $::env(PLATFORM_DIR)
  source flow/common/kit.tcl
  read_kit $platform {R L SL} $corner
  read_def $::env(CHAN_FINAL)/jannu_chan.def
  read_spef $::env(CHAN_SPEF_$corner)
  set ::clock_tree_built 1
  read_sdc constraints/jannu_chan/func.sdc
  set_propagated_clock [all_clocks]
  set places {}
  foreach pin $pins {
    lappend places alone $pin [get_ports $pin]
  }
}

set out [open $report_dir/port_compare_${level}_$corner.txt w]
foreach {copy pin object} $places {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -through $object] 0]
    if {$path eq ""} {
      error "no $check path through $copy/$pin"
    }
    puts $out [format "%s %s %s %s %.2f %s %s" $level $copy $pin $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
