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

# port budgets as sign-off times them
# A delay given with -reference_pin counts in sign-off's timer from that pin's arrival on the
# side of the check (late for setup, early for hold) with no credit for the shared tree. The
# layout tool takes the capture side and credits the shared tree, which read output hold about
# 17 ps and output setup about 30 ps worse on the routed partition. After
# time_port_delays_as_signoff, the constraints read in a session with one corner get such
# delays from the clock's ideal edge with the pin's own arrival added in. The arrivals are taken
# while the SDC is read, so the parasitics are loaded first and the tree must not change later.
proc reference_arrival {clock pin side} {
  if {![get_property $pin is_clock]} {
    error "reference_arrival: [get_full_name $pin] carries no clock"
  }
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "reference_arrival: no rising $clock edge at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($side eq "min" ? $early : $late) - $edge}
}

proc delay_from_arrival {command sign args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [ideal_edge_$command {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set clock [get_name [lindex [get_clocks [lindex $args [lsearch -exact $args -clock]+1]] 0]]
  if {"-clock_fall" in $args} {
    error "$command: a falling-edge delay from a reference pin is not converted"
  }
  set sides [lmap side {min max} {expr {"-$side" in $args ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {min max}
  }
  set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(min|max)$}]
  lassign [lrange $args end-1 end] delay objects
  foreach side $sides {
    set arrival [reference_arrival $clock $pin $side]
    ideal_edge_$command {*}$options -$side -source_latency_included -network_latency_included \
      [expr {$delay + $sign * $arrival}] $objects
  }
}

proc time_port_delays_as_signoff {} {
  if {[llength [get_scenes]] > 1} {
    error "time_port_delays_as_signoff: one corner a session, since the arrivals differ by corner"
  }
  if {[info commands ideal_edge_set_input_delay] ne ""} {
    return
  }
  rename set_input_delay ideal_edge_set_input_delay
  rename set_output_delay ideal_edge_set_output_delay
  interp alias {} set_input_delay {} delay_from_arrival set_input_delay 1
  interp alias {} set_output_delay {} delay_from_arrival set_output_delay -1
}
