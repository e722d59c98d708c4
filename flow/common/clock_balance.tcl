# clock latencies by register and the padding of early trees

# {clock {pin latency}} at one corner, midway between early and late, as the port budgets
# count it (sign-off's helper, read with the SDC)
proc clock_latencies {clocks corner} {
  set found {}
  foreach clock $clocks {
    set sinks [::clock_arrival::sinks $clock]
    if {[dict exists $sinks $corner]} {
      dict set found $clock [dict get $sinks $corner]
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# latency midway between early and late at a pin, for the rising edge of a clock
proc pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "pin_latency: no rising arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

# Buffers go between a clock port and its tree, one at a time beside the port, until the
# tree's root is within half a buffer of the target. Returns the buffers added.
proc pad_clock_root {port clock target_ps buffer_cell corner} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    set root_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set start [pin_latency [get_pins $root_pin] $clock $corner]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - 3.0}]
  set y [ord::dbu_to_microns [$box yMin]]
  set added 0
  set gained 0.0
  set step 0.0
  while {$gained + $step / 2 < $target_ps && $added < 40} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name ${clock}_pad -net_name ${clock}_pad
    incr added
    estimate_parasitics -placement
    set now [expr {[pin_latency [get_pins $root_pin] $clock $corner] - $start}]
    set step [expr {($now - $gained)}]
    set gained $now
  }
  puts [format "pad_clock_root: %s gets %d x %s, %.1f ps for %.1f asked" $clock $added $buffer_cell $gained $target_ps]
  return $added
}

proc write_latency_report {latencies file edges} {
  set out [open $file w]
  puts $out [format "%-10s %7s %9s %9s %9s" clock sinks mean_ps min_ps max_ps]
  dict for {clock pins} $latencies {
    set values [dict values $pins]
    puts $out [format "%-10s %7d %9.1f %9.1f %9.1f" $clock [llength $values] [mean_of $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {[dict exists $latencies ck_dfi]} {
    set dfi_mean [mean_of [dict values [dict get $latencies ck_dfi]]]
    foreach clock {ck_half ck_qtr} {
      if {![dict exists $latencies $clock]} continue
      set values [dict values [dict get $latencies $clock]]
      set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $dfi_mean)}}]]
      puts $out [format "%s sinks against the mean ck_dfi latency: at most %.1f ps apart" $clock $worst]
    }
    dict for {edge registers} $edges {
      set values {}
      foreach pin [dict keys [dict get $latencies ck_dfi]] {
        if {[dict exists $registers [get_name [$pin instance]]]} {
          lappend values [dict get $latencies ck_dfi $pin]
        }
      }
      if {![llength $values]} continue
      set mean [mean_of $values]
      set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
      puts $out [format "%s port registers: %d, mean %.1f ps, at most %.1f ps from it" $edge [llength $values] $mean $worst]
    }
  }
  close $out
}
