# jannu_mbist ECO on the routed layout: the last repairs of closure, on extracted wires

# One round a session, each at one corner, because the port budgets are timed as sign-off
# times them only with one corner loaded: setup at SS, hold at FF, setup at SS again for what
# the hold buffers took, and shift hold at FF.
set corners $::env(CORNER)
source flow/jannu_mbist/setup.tcl
source flow/common/eco.tcl

set mode $::env(MODE)
set round $::env(ROUND)
set from [expr {$round == 1 ? "droute" : "eco"}]
read_db $build/$from/$top.odb
source $platform/setRC.tcl
apply_routing_layers
file mkdir $build/eco
extract_parasitics -for_timing {*}$extraction_args
set ::clock_tree_built 1
# The rounds on the PHY outputs' hold padding time the port budgets as flat timing does
# (capture side, with credit for the shared tree).
if {$round < 5} {
  time_port_delays_as_signoff
}
read_sdc constraints/jannu_mbist/$mode.sdc
set_propagated_clock [all_clocks]

# scan_mode is held by case analysis, which hides its tree from the limits, though it switches
# on every entry to and exit from test mode. The first round sees it with the case lifted, so
# that the slew and load limits hold on its routed wires too. It feeds no timed path.
if {$round == 1} {
  unset_case_analysis [get_ports scan_mode]
}

set before [instance_masters]
set slack_before [worst_slacks]

# hold padding on the PHY outputs
# The tree and route stages pad the PHY output paths for hold with margins and estimated
# wires, and on the routed layout some of that padding is surplus: buffers with 20 to 35 ps of
# hold to spare at FF in flat timing, which cost 30 to 40 ps each of the 441 ps output budget
# at SS. Two rounds take it out where the setup side needs it. Round 5, at SS, writes each PHY
# output's setup slack. Round 6, at FF, takes out hold buffers on each output whose setup
# slack is under 25 ps, while its hold keeps 3 ps, and routes the joined nets again with
# every other cell locked. This session reads setup up to 17 ps above flat timing and hold 3
# to 14 ps below it, so the trimmed outputs keep at least 5 ps of flat hold.
set setup_file $build/eco/phy_output_setup.txt
set phy_outputs [get_ports {ch*_phy_dfi_row[*] ch*_phy_dfi_col[*] ch*_phy_dfi_wrdata[*] ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*]}]
if {$round == 5} {
  set out [open $setup_file w]
  foreach port $phy_outputs {
    puts $out [format "%s %.3f" [get_full_name $port] [get_property $port slack_max]]
  }
  close $out
}

set trimmed {}
if {$round == 6} {
  set setup_slack {}
  set handle [open $setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set setup_slack {*}$line
    }
  }
  close $handle
  set block [ord::get_db_block]
  foreach port $phy_outputs {
    if {[dict get $setup_slack [get_full_name $port]] >= 25.0} continue
    set path [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$path eq ""} continue
    set spare [expr {[get_property $path slack] - 3.0}]
    set candidates {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst NULL
      if {![catch {get_cells -of_objects $pin} cell]} {
        set inst [$block findInst [get_name $cell]]
      }
      if {$inst ne "NULL" && [string match hold* [$inst getName]] && [get_property $pin direction] eq "output"
          && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
        lappend candidates [list [expr {$arrival - $previous}] [$inst getName]]
      }
      set previous $arrival
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate delay name
      if {$delay <= $spare} {
        lappend trimmed $name
        set spare [expr {$spare - $delay}]
      }
    }
  }
  puts "hold buffers taken off the PHY outputs: [llength $trimmed]"
}

if {[llength $trimmed] > 0} {
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $trimmed} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental

  # The port buffers are dont_touch, and a buffer that drives one can't be taken out while
  # it is. They are released for the removal alone, and keep their cell and place.
  set drivers {}
  set port_buffers {}
  foreach name $trimmed {
    set inst [$block findInst $name]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend port_buffers [$iterm getInst]
      }
    }
  }
  foreach buffer $port_buffers {
    $buffer setDoNotTouch 0
  }
  remove_buffers [get_cells $trimmed]
  foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
  }
  if {[llength [lmap name $trimmed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]} {
    error "hold buffers not taken off: [lmap name $trimmed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]"
  }

  foreach driver $drivers {
    lassign $driver inst_name pin_name
    set wire [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc_trim.rpt
  filler_placement $fillers
  global_connect
}

# Only setup, hold or a limit that misses is repaired, so a clean layout goes through
# unchanged. In shift only hold is repaired: the lockup latches borrow, and func is left as
# its own rounds left it, because the SI pins are held off there by scan_en.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
set repair_args {}
if {$mode eq "shift"} {
  lappend repair_args -skip_design
}
if {$corners eq "SS"} {
  lappend repair_args -skip_hold
}
# A round repairs only what misses at its corner: setup at SS, hold at FF. At FF the hold
# target is just under zero, because any target at or above it also pads every narrowly met
# endpoint, which this session, without SS, would pay for in setup. The earlier stages keep
# the hold margins.
set margin -0.001
# The shift round aims at the 5 ps of hold that flat timing wants, with 1 ps for the
# partitions' views. Its links reach SI pins only, which func doesn't time.
if {$mode eq "shift"} {
  set margin 6
}
if {$corners eq "FF"} {
  set missed [expr {[worst_slack -min] < $margin}]
} else {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set missed [expr {[worst_slack -max] < 0 || [string match *VIOLATED* $limits]}]
}
if {$round >= 5} {
  set missed 0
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
write_eco_report $build/eco/changes_$round.rpt "jannu_mbist ECO round $round, mode $mode at $corners" \
  $before $slack_before [worst_slacks]

save_stage $build/eco $top
check_netlist_names
write_verilog $build/eco/$top.v
report_column_utilization $build/eco/utilization.rpt
