# what an ECO round changed: cells added, removed or given another master

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set masters [$inst getName] $master
  }
  return $masters
}

proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

proc write_eco_report {file title before slack_before slack_after} {
  set after [instance_masters]
  set added {}
  set removed {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added "$name $master"
    } elseif {[dict get $before $name] ne $master} {
      lappend resized "$name [dict get $before $name] $master"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend removed "$name $master"
    }
  }
  set out [open $file w]
  puts $out "## $title"
  puts $out [format "setup_before_ps %.1f" [lindex $slack_before 0]]
  puts $out [format "hold_before_ps %.1f" [lindex $slack_before 1]]
  puts $out [format "setup_after_ps %.1f" [lindex $slack_after 0]]
  puts $out [format "hold_after_ps %.1f" [lindex $slack_after 1]]
  puts $out "added [llength $added]"
  puts $out "removed [llength $removed]"
  puts $out "resized [llength $resized]"
  puts $out "## added"
  puts $out [join $added "\n"]
  puts $out "## removed"
  puts $out [join $removed "\n"]
  puts $out "## resized"
  puts $out [join $resized "\n"]
  close $out
}
