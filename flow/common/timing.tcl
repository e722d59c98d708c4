# timing summaries by clock

proc clock_summary {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %10s %10s %10s" clock wns_ps tns_ps failing hold_ps hold_fail]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    set wns none
    if {[llength $worst]} {
      set wns [format %.1f [get_property [lindex $worst 0] slack]]
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    set hold none
    set worst [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
    if {[llength $worst]} {
      set hold [format %.1f [get_property [lindex $worst 0] slack]]
    }
    set hold_failing [llength [find_timing_paths -path_delay min -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $out [format "%-10s %10s %12.1f %10d %10s %10d" $name $wns $tns $failing $hold $hold_failing]
  }
  close $out
}
