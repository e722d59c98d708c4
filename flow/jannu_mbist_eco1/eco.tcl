# jannu_mbist_eco1 repair rounds on the held outputs' layout, one mode and corner a session

# The rounds follow the released top's: setup at SS, hold at FF, setup at SS again and shift
# hold at FF, each repairing only what misses.
set corners $::env(CORNER)
source flow/jannu_mbist/setup.tcl
source flow/common/eco.tcl

set mode $::env(MODE)
set round $::env(ROUND)
set from [expr {$round == 1 ? "holds" : "eco"}]
read_db $build/$from/$top.odb
source $platform/setRC.tcl
apply_routing_layers
file mkdir $build/eco
extract_parasitics -for_timing {*}$extraction_args
set ::clock_tree_built 1
time_port_delays_as_signoff
read_sdc constraints/jannu_mbist_eco1/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [instance_masters]
set slack_before [worst_slacks]
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}

# scan_mode branches
# The case on scan_mode makes its nets constant, and repair leaves constant nets alone. The
# branches to every partition edge and the column hang on eco1_scan_mode_root, about 1,400 um of
# wire, so the case is lifted while the scan_mode nets' slew and load are reported and repaired.
proc fanout_nets {net} {
  set nets {}
  set next [list $net]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  return $nets
}

proc report_scan_mode_nets {file} {
  set out [open $file w]
  set violations 0
  foreach net [fanout_nets [[[ord::get_db_block] findBTerm scan_mode] getNet]] {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]}
    incr violations [regexp -all {VIOLATED} $text]
    puts $out "## [$net getName], [llength [$net getITerms]] pins"
    puts $out [string trim $text]
  }
  puts $out "violations $violations"
  close $out
  return $violations
}

set scan_mode_case [sta::pin_case_logic_value [sta::get_port_pin_error scan_mode [get_ports scan_mode]]]
unset_case_analysis [get_ports scan_mode]
set scan_mode_report $build/eco/scan_mode_$round.rpt
if {[report_scan_mode_nets $scan_mode_report]} {
  remove_fillers
  global_route -start_incremental
  # Only new and resized cells may move.
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  # Repair reaches only the branches' own tree: every other net and cell is dont_touch while it
  # runs, and gets its own mark back afterwards.
  set tree [fanout_nets [$block findNet eco1_scan_mode_root]]
  set free {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
  set marked {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && $net ni $tree} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  repair_design {*}$repair_design_args
  foreach object $marked {
    $object setDoNotTouch 0
  }
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
  detailed_placement
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $place 2]
    }
  }
  check_placement
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$global_route_args
  detailed_route -output_drc $build/eco/drc_scan_mode_$round.rpt -verbose 1
  check_antennas
  filler_placement $fillers
  global_connect
  extract_parasitics -for_timing {*}$extraction_args
  report_scan_mode_nets $build/eco/scan_mode_${round}_repaired.rpt
}
set_case_analysis $scan_mode_case [get_ports scan_mode]

# Only setup, hold or a limit that misses is repaired, so a clean layout goes through
# unchanged. In shift only hold is repaired. At FF the hold target is just under zero, as in
# the released rounds.
set repair_args {}
if {$mode eq "shift"} {
  lappend repair_args -skip_design
}
if {$corners eq "SS"} {
  lappend repair_args -skip_hold
}
set margin -0.001
if {$corners eq "FF"} {
  set missed [expr {[worst_slack -min] < 0}]
} else {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set missed [expr {[worst_slack -max] < 0 || [string match *VIOLATED* $limits]}]
}
if {$missed} {
  remove_fillers
  repair_routed_timing -hold_margin $margin {*}$repair_args \
    -extract_args $extraction_args -route_args [list -output_drc $build/eco/drc_$round.rpt]
  check_antennas
  filler_placement $fillers
  global_connect
}
check_placement

extract_parasitics -for_timing {*}$extraction_args
write_eco_report $build/eco/changes_$round.rpt "jannu_mbist_eco1 ECO round $round, mode $mode at $corners" \
  $before $slack_before [worst_slacks]

save_stage $build/eco $top
check_netlist_names
write_verilog $build/eco/$top.v
report_column_utilization $build/eco/utilization.rpt
