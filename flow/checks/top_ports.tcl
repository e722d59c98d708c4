# the top alone at one corner, as sign-off sees it: the register its port budgets count from,
# the clock arrivals at the partitions' clock pins, and in func the delay of each partition
# DFI pin's path to or from the die edge

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set top_final $::env(TOP_FINAL)
set chan_views $::env(CHAN_VIEWS)
set report_dir $::env(CHECKS_DIR)
set copies {u_chan0 u_chan1 u_chan2 u_chan3}

# design
source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
read_lef $platform/lef/fakeram_256x64.lef
read_lef $chan_views/jannu_chan.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $chan_views/jannu_chan_[string tolower $corner].lib
read_def $top_final/jannu_mbist.def
read_spef $::env(TOP_SPEF_$corner)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# reference registers
# The SDC keeps the words of each at_mean_arrival call in these variables.
set out [open $report_dir/reference_${mode}_$corner.tcl w]
puts $out "# port budget references of the top alone, mode $mode, corner $corner"
foreach name {dfi_clock cfg_clock scan_clock} {
  if {![info exists $name]} continue
  set words [set $name]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "$name has no reference pin: is the clock tree built?"
  }
  puts $out [format "set ::flat_reference(%s) {%s}" [lindex $words 1] [get_full_name [lindex $words $at+1]]]
}
close $out

# The early and late rise arrival of a clock at a pin.
proc rise_arrival {pin {clock ck_dfi}} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock rise arrival at [get_full_name $pin]"
  }
  list $early $late
}

# clock arrivals at the partitions' clock pins
# The partition's SDCs take each pin's offset from ck_dfi at the same copy as source latency.
if {$mode eq "func"} {
  set pin_clocks {ck_dfi ck_dfi ck_half ck_half ck_qtr ck_qtr}
} else {
  set pin_clocks {ck_dfi scan_clk ck_half scan_clk ck_qtr scan_clk}
}
set out [open $report_dir/clock_pins_${mode}_$corner.txt w]
puts $out "mode $mode"
puts $out "corner $corner"

# the last cell that the trunks share: the one that drives the three divider gates
set gate_nets [lsort -unique [lmap gate {u_gate_dfi u_gate_half u_gate_qtr} {
  get_full_name [get_nets -of_objects [get_pins u_clock_unit.$gate.u_icg/CLK]]
}]]
if {[llength $gate_nets] != 1} {
  error "the divider gates hang on more than one net: $gate_nets"
}
set shared [get_pins -of_objects [get_nets $gate_nets] -filter "direction == output"]
if {[llength $shared] != 1} {
  error "the divider gates' clock net has [llength $shared] drivers"
}
set shared_clock [expr {$mode eq "func" ? "ck_dfi" : "scan_clk"}]
puts $out [format "shared %s %s %.3f %.3f" [get_full_name $shared] $shared_clock {*}[rise_arrival $shared $shared_clock]]
foreach copy $copies {
  foreach {pin_name clock} $pin_clocks {
    set pin [get_pins $copy/$pin_name]
    puts $out [format "clock_pin %s %s %s %.3f %.3f" $copy $pin_name $clock {*}[rise_arrival $pin $clock]]
  }
}
close $out

# The delay of a path between two of its points, and how many of the top's hold buffers lie
# on it, which the fixed DFI port paths keep at none (the held outputs' scan_mode gates, also
# named hold, are no buffers).
proc span {points first last} {
  set delay [expr {[get_property [lindex $points $last] arrival] - [get_property [lindex $points $first] arrival]}]
  set held 0
  for {set at [expr {$first + 1}]} {$at <= $last} {incr at} {
    set pin [get_property [lindex $points $at] pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    if {[string match hold* [get_full_name $cell]] && [regexp {^(BUF|HB)} [get_property $cell ref_name]]
        && [get_property $pin direction] eq "output"} {
      incr held
    }
  }
  list $delay $held
}

# The delays are wanted in func only.
if {$mode eq "func"} {
  # Max and min paths at the slow corner, min paths at the fast one. Every figure is in ps from
  # the ck_dfi edge at the die's clock port.
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  set out [open $report_dir/top_ports_$corner.txt w]
  puts $out "corner $corner"
  puts $out [format "reference_ps %.3f %.3f" {*}[rise_arrival [lindex $dfi_clock 3]]]
  foreach copy $copies {
    puts $out [format "clock_pin %s %.3f %.3f" $copy {*}[rise_arrival [get_pins $copy/ck_dfi]]]
    foreach pin [get_pins -quiet [list $copy/phy_dfi_* $copy/mc_dfi_* $copy/rst_n]] {
      set port [lindex [split [get_full_name $pin] /] end]
      foreach side $sides {
        if {[get_property $pin direction] eq "input"} {
          set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
          if {$path eq ""} {
            error "no $side path ends at [get_full_name $pin]"
          }
          set points [get_property $path points]
          set credit [expr {abs([$path crpr]) * 1e12}]
          if {$port eq "rst_n"} {
            puts $out [format "arrival %s %s %s %.3f %.3f" $side $copy $port [get_property [lindex $points end] arrival] $credit]
          } else {
            lassign [span $points 0 [expr {[llength $points] - 1}]] delay held
            puts $out [format "input %s %s %s %.3f %.3f %d" $side $copy $port $delay $credit $held]
          }
        } else {
          set path [lindex [find_timing_paths -path_delay $side -through $pin] 0]
          if {$path eq ""} {
            error "no $side path passes [get_full_name $pin]"
          }
          set points [get_property $path points]
          set first -1
          for {set at 0} {$at < [llength $points]} {incr at} {
            if {[get_full_name [get_property [lindex $points $at] pin]] eq [get_full_name $pin]} {
              set first $at
            }
          }
          if {$first < 0} {
            error "the $side path through [get_full_name $pin] does not list it"
          }
          set credit [expr {abs([$path crpr]) * 1e12}]
          lassign [span $points $first [expr {[llength $points] - 1}]] delay held
          puts $out [format "output %s %s %s %.3f %.3f %d" $side $copy $port $delay $credit $held]
        }
      }
    }
  }
  close $out
}
