# clock latency, skew and insertion over every sink of the flat block at SS

set mode $::env(MODE)
set corner SS
set report_dir $::env(CHECKS_DIR)
set start [clock seconds]

source flow/checks/flat_design.tcl

# sinks
# A sink is any register or SRAM clock pin. Clock gates and dividers drive a clock
# and belong to the tree. A sink's latency is taken midway between its early and
# late arrival of the clock's rising edge, on whichever edge reaches the pin.
set latencies {}
set sram_pins {}
set tree_cells 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    incr tree_cells
    continue
  }
  set name [get_full_name $pin]
  if {[get_property $cell ref_name] eq "fakeram_256x64"} {
    dict set sram_pins $name 1
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
    if {$rise_early ne "---"} {
      set latency [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {$fall_early ne "---"} {
      set latency [expr {($fall_early + $fall_late) / 2.0}]
    } else {
      continue
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict set latencies $clock $name [expr {$latency - $edge}]
  }
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set out [open $report_dir/clock_targets_$mode.rpt w]
puts $out "## clocks"
foreach clock [lsort [dict keys $latencies]] {
  set pins [dict get $latencies $clock]
  set ranked [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  set srams 0
  foreach pin [dict keys $pins] {
    incr srams [dict exists $sram_pins $pin]
  }
  puts $out [format "clock %s sinks %d sram_sinks %d mean_ps %.3f min_ps %.3f max_ps %.3f skew_ps %.3f insertion_ps %.3f min_pin %s max_pin %s" \
    $clock [dict size $pins] $srams [mean_of [dict values $pins]] $early $late [expr {$late - $early}] $late \
    [expr {[dict exists $sram_pins $early_pin] ? "sram" : "cell"}] [expr {[dict exists $sram_pins $late_pin] ? "sram" : "cell"}]]
}

# divided clocks against each copy's ck_dfi
# A clock that reaches no sink counts as one without sinks below.
foreach clock {ck_dfi ck_half ck_qtr} {
  if {![dict exists $latencies $clock]} {
    dict set latencies $clock {}
  }
}

puts $out "## copies"
if {$mode eq "func"} {
  foreach copy $copies {
    set dfi {}
    dict for {pin latency} [dict get $latencies ck_dfi] {
      if {[string match $copy/* $pin]} {
        lappend dfi $latency
      }
    }
    set dfi_mean [expr {[llength $dfi] ? [mean_of $dfi] : 0.0}]
    set worst 0.0
    set worst_pin none
    set divided 0
    foreach clock {ck_half ck_qtr} {
      dict for {pin latency} [dict get $latencies $clock] {
        if {![string match $copy/* $pin]} continue
        incr divided
        if {abs($latency - $dfi_mean) >= $worst} {
          set worst [expr {abs($latency - $dfi_mean)}]
          set worst_pin $pin
        }
      }
    }
    puts $out [format "copy %s ck_dfi_sinks %d ck_dfi_mean_ps %.3f divided_sinks %d worst_ps %.3f worst_pin %s" \
      $copy [llength $dfi] $dfi_mean $divided $worst $worst_pin]
  }
}

# DFI port registers
# Each DFI pin of each copy is followed to the first register behind an input, or
# back to the last one ahead of an output.
puts $out "## port registers"
if {$mode eq "func"} {
  set dfi_latencies [dict get $latencies ck_dfi]
  foreach {edge pattern} {north mc_dfi_* south phy_dfi_*} {
    set registers {}
    set untraced 0
    set unclocked 0
    foreach copy $copies {
      foreach pin [get_pins $copy/$pattern] {
        if {[get_property $pin direction] eq "input"} {
          set ends [find_timing_paths -through $pin -group_path_count 1000 -endpoint_path_count 1]
          set found [lmap end $ends {get_property $end endpoint}]
        } else {
          set ends [find_timing_paths -through $pin -group_path_count 1000 -endpoint_path_count 100]
          set found [lmap end $ends {get_property $end startpoint}]
        }
        set traced 0
        foreach register_pin $found {
          if {[string first / [get_full_name $register_pin]] < 0} continue
          set cell [get_full_name [get_cells -of_objects $register_pin]]
          set clock_pin ""
          foreach candidate [get_pins -of_objects [get_cells $cell]] {
            if {[dict exists $dfi_latencies [get_full_name $candidate]]} {
              set clock_pin [get_full_name $candidate]
            }
          }
          if {$clock_pin eq ""} {
            incr unclocked
            continue
          }
          dict set registers $clock_pin [dict get $dfi_latencies $clock_pin]
          incr traced
        }
        if {!$traced} {
          incr untraced
        }
      }
    }
    set values [dict values $registers]
    set mean [expr {[llength $values] ? [mean_of $values] : 0.0}]
    set worst 0.0
    set worst_pin none
    dict for {pin latency} $registers {
      if {abs($latency - $mean) >= $worst} {
        set worst [expr {abs($latency - $mean)}]
        set worst_pin $pin
      }
    }
    puts $out [format "edge %s registers %d untraced_pins %d unclocked_registers %d mean_ps %.3f worst_ps %.3f worst_pin %s" \
      $edge [dict size $registers] $untraced $unclocked $mean $worst $worst_pin]
  }
}
puts $out "## session"
puts $out "register_pins [llength [all_registers -clock_pins]] tree_cells $tree_cells sram_pins [dict size $sram_pins]"
puts $out "seconds [expr {[clock seconds] - $start}]"
close $out

# every sink, for a closer look
set out [open $report_dir/clock_sinks_$mode.rpt w]
dict for {clock pins} $latencies {
  dict for {pin latency} $pins {
    puts $out [format "%s %.3f %s" $clock $latency $pin]
  }
}
close $out
