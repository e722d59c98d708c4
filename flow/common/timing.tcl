# timing summaries by clock

proc clock_summary {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    puts $out [format "%-10s %10s %12.1f %10d" $name [format %.1f $wns] $tns $failing]
  }
  close $out
}
