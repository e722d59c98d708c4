# flat timing of the whole block in one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(CHECKS_DIR)
set start [clock seconds]

source flow/checks/flat_design.tcl
set load_seconds [expr {[clock seconds] - $start}]

# A driver with no parasitics counts only where its net has a load, since dangling
# outputs (the carry of a full adder, say) have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unannotated_loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  lappend unannotated $name
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated_loaded $name
  }
}

# port budget references
# The SDC counts the top's budgets from the register that the top alone chose
# (flat_reference). Its latency is reported beside the mean of the top's own registers and
# of every register of the clock in the flat block.
set references {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} continue
  set name [get_name $clock]
  if {![info exists ::flat_reference($name)]} continue
  set reference $::flat_reference($name)
  # A clock declared on a port that func holds reaches no register, and the judge fails its
  # reference, which then has no latency.
  set found [::clock_arrival::sinks $name]
  set sinks [expr {[dict size $found] ? [dict get $found [lindex [dict keys $found] 0]] : {}}]
  set all {}
  set own {}
  set reference_latency none
  dict for {pin latency} $sinks {
    set pin_name [get_full_name $pin]
    lappend all $latency
    if {![string match u_chan?/* $pin_name]} {
      lappend own $latency
    }
    if {$pin_name eq $reference} {
      set reference_latency [format %.3f $latency]
    }
  }
  lappend references [format "reference %s pin %s latency_ps %s block_mean_ps %.3f top_registers %d top_mean_ps %.3f" \
    $name $reference $reference_latency [expr {[llength $all] ? [tcl::mathop::+ {*}$all] / [llength $all] : 0.0}] [llength $own] \
    [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0.0}]]
}

# spare flops
# The spare flops of the metal-only ECO groups have their clock and inputs tied low until an
# ECO uses them, so their pins are counted apart. Only the levels' spare lists name them.
set spare_lists [list [expr {[info exists ::env(CHAN_SPARES)] ? $::env(CHAN_SPARES) : "$chan_final/jannu_chan_spares.txt"}] \
  [expr {[info exists ::env(TOP_SPARES)] ? $::env(TOP_SPARES) : "$top_final/jannu_mbist_spares.txt"}]]
set spare_flops {}
foreach list $spare_lists prefixes [list [lmap copy $copies {expr {"$copy/"}}] {{}}] {
  set channel [open $list r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line] || [lindex $line 2] ne "flop"} continue
    foreach prefix $prefixes {
      dict set spare_flops $prefix[lindex $line 0] 1
    }
  }
  close $channel
}
proc spare_pin {pin} {
  dict exists $::spare_flops [join [lrange [split $pin /] 0 end-1] /]
}

# constraint gaps
with_output_to_variable unconstrained_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set unconstrained_spares 0
foreach line [split $unconstrained_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[spare_pin $name]} {
    incr unconstrained_spares
  } else {
    lappend unconstrained $name
  }
}
with_output_to_variable unclocked_text {check_setup -verbose -no_clock}
set unclocked 0
set unclocked_spares 0
foreach line [split $unclocked_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[spare_pin $name]} {
    incr unclocked_spares
  } else {
    incr unclocked
  }
}
with_output_to_variable generated_text {check_setup -verbose -generated_clocks}
set generated_unlinked [regexp -all -line {^\s+\S+$} $generated_text]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# setup of latch and flop endpoints
# A lockup latch that its data reaches after it opens borrows the rest from the next stage, so
# its setup reads 0. Each latch check is reported with the time it borrows and the most it may
# borrow. Every other setup end (flops, ports, SRAM pins) counts as a flop endpoint.
set latch_pins [all_registers -level_sensitive -data_pins]
set latch_lines {}
set latch_checks 0
set latch_worst {none none none}
foreach pin $latch_pins {
  set end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$end eq ""} {
    lappend latch_lines [format "latch %s check none slack_ps none borrow_ps none max_borrow_ps none" [get_full_name $pin]]
    continue
  }
  set slack [get_property $end slack]
  if {![$end is_latch_check]} {
    lappend latch_lines [format "latch %s check %s slack_ps %.3f borrow_ps none max_borrow_ps none" [get_full_name $pin] \
      [string map {" " _} [$end check_role]] $slack]
    continue
  }
  with_output_to_variable text {report_checks -path_delay max -to $pin -digits 3}
  if {![regexp -line {^max time borrow\s+([-0-9.]+)$} $text -> most] ||
      ![regexp -line {^actual time borrow\s+([-0-9.]+)$} $text -> borrow]} {
    error "no time borrowing figures for the latch check at [get_full_name $pin]"
  }
  lappend latch_lines [format "latch %s check latch_setup slack_ps %.3f borrow_ps %.3f max_borrow_ps %.3f" \
    [get_full_name $pin] $slack $borrow $most]
  if {!$latch_checks || $most - $borrow < [lindex $latch_worst 1] - [lindex $latch_worst 0]} {
    set latch_worst [list [format %.3f $borrow] [format %.3f $most] [get_full_name $pin]]
  }
  incr latch_checks
}
set latch_margin none
if {$latch_checks} {
  set latch_margin [format %.3f [expr {[lindex $latch_worst 1] - [lindex $latch_worst 0]}]]
}
set flop_setup none
set flop_end none
foreach end [find_timing_paths -path_delay max -group_path_count [expr {[llength $latch_pins] + 1}] \
    -endpoint_path_count 1 -sort_by_slack] {
  if {[$end is_latch_check]} continue
  if {$flop_setup eq "none" || [get_property $end slack] < $flop_setup} {
    set flop_setup [get_property $end slack]
    set flop_end [get_full_name [get_property $end endpoint]]
  }
}

# SRAM paths
# fakeram has a typical view only, so these slacks are estimates at every corner.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set sram_slack {}
foreach side {max min} {
  set worst {}
  foreach direction {-from -to} {
    foreach end [find_timing_paths -path_delay $side $direction $srams -group_path_count 1 -endpoint_path_count 1] {
      lappend worst [get_property $end slack]
    }
  }
  dict set sram_slack $side [expr {[llength $worst] ? [format %.3f [tcl::mathfunc::min {*}$worst]] : "none"}]
}

# output groups
# The ECO level holds these at 0 while scan_mode is high, so in shift the case reads its ports
# as constants; on the released top they toggle and shift leaves them untimed.
set output_groups {
  phy_op {ch*_phy_dfi_row[21] ch*_phy_dfi_row[22] ch*_phy_dfi_row[23] ch*_phy_dfi_row[45] ch*_phy_dfi_row[46]
          ch*_phy_dfi_row[47] ch*_phy_dfi_col[21] ch*_phy_dfi_col[22] ch*_phy_dfi_col[23] ch*_phy_dfi_col[45]
          ch*_phy_dfi_col[46] ch*_phy_dfi_col[47]}
  phy_enable {ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*]}
  mc_valid {ch*_mc_dfi_rddata_valid[*]}
  cfg_handshake {cfg_in_ready cfg_out_valid}
  scan_out {scan_out[*]}
}
set group_lines {}
foreach {group patterns} $output_groups {
  set ports [get_ports $patterns]
  set values {0 0 1 0 X 0}
  set slacks {max {} min {}}
  foreach port $ports {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    dict incr values [expr {$value in {0 1} ? $value : "X"}]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict lappend slacks $side $slack
      }
    }
  }
  set worst [lmap side {max min} {
    expr {[llength [dict get $slacks $side]] ? [format %.3f [tcl::mathfunc::min {*}[dict get $slacks $side]]] : "none"}
  }]
  lappend group_lines [format "group %s ports %d constant_0 %d constant_1 %d setup_ps %s hold_ps %s" $group \
    [llength $ports] [dict get $values 0] [dict get $values 1] {*}$worst]
}
set timing_seconds [expr {[clock seconds] - $start - $load_seconds}]

set out [open $report_dir/flat_${mode}_$corner.rpt w]
puts $out "## summary"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "setup_wns_ps %.3f" $setup_wns]
puts $out [format "setup_tns_ps %.3f" $setup_tns]
puts $out [format "hold_wns_ps %.3f" $hold_wns]
puts $out [format "hold_tns_ps %.3f" $hold_tns]
puts $out "setup_flop_wns_ps [if {$flop_setup eq "none"} {list none} {format %.3f $flop_setup}]"
puts $out "setup_flop_endpoint $flop_end"
puts $out "latch_pins [llength $latch_pins]"
puts $out "latch_checks $latch_checks"
puts $out "latch_borrow_ps [lindex $latch_worst 0]"
puts $out "latch_max_borrow_ps [lindex $latch_worst 1]"
puts $out "latch_borrow_margin_ps $latch_margin"
puts $out "latch_margin_endpoint [lindex $latch_worst 2]"
puts $out "srams [llength $srams]"
puts $out "sram_setup_wns_ps [dict get $sram_slack max]"
puts $out "sram_hold_wns_ps [dict get $sram_slack min]"
puts $out "unconstrained_endpoints [llength $unconstrained]"
puts $out "unclocked_register_pins $unclocked"
puts $out "spare_flops [dict size $spare_flops]"
puts $out "unclocked_spare_pins $unclocked_spares"
puts $out "unconstrained_spare_endpoints $unconstrained_spares"
puts $out "generated_clocks_unlinked $generated_unlinked"
puts $out "unannotated_drivers [llength $unannotated]"
puts $out "unannotated_loaded_drivers [llength $unannotated_loaded]"
puts $out "load_seconds $load_seconds"
puts $out "timing_seconds $timing_seconds"
puts $out "## spare exemptions"
set reason "spare flops of the metal-only ECO groups, whose clock and inputs are tied low until an ECO uses them"
puts $out "exempt unclocked_register_pins $unclocked_spares: clock pins of the $reason, by [join $spare_lists { and }]"
puts $out "exempt unconstrained_endpoints $unconstrained_spares: D, SI and SE pins of the $reason, by [join $spare_lists { and }]"
puts $out "## port references"
puts $out [join $references "\n"]
puts $out "## output groups"
puts $out [join $group_lines "\n"]
puts $out "## latch endpoints"
puts $out [join $latch_lines "\n"]
puts $out "## unconstrained endpoints"
puts $out [join $unconstrained "\n"]
puts $out "## unannotated drivers"
puts $out [join $unannotated "\n"]
close $out

# the 20 worst paths of each side, summary first
foreach {side title} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 19]
  set out [open $report_dir/flat_${mode}_$corner.rpt a]
  puts $out "## $title paths"
  foreach end $ends {
    puts $out [format "%10.3f %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $out
  foreach end $ends {
    report_checks -path_delay $side -to [get_property $end endpoint] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report_dir/flat_${mode}_$corner.rpt
  }
}
puts "flat timing $mode $corner: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, [expr {[clock seconds] - $start}] s"
