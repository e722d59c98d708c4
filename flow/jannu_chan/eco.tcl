# jannu_chan ECO on the routed layout: the last repairs of closure, on extracted wires

# One round a session, each at one corner, because the port budgets are timed as sign-off
# times them only with one corner loaded: setup at SS, hold at FF, shift hold at FF, and setup
# at SS again for what the hold buffers took.
set corners $::env(CORNER)
source flow/jannu_chan/setup.tcl
source flow/common/scan_chains.tcl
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
time_port_delays_as_signoff
read_constraints $mode
set_propagated_clock [all_clocks]

set before [instance_masters]
set slack_before [worst_slacks]

# port buffers
# Timing repair may take an input's port buffer out and hang logic on the port itself (rst_n
# in one layout), which the port buffer rule of sign-off's electrical check refuses. The last
# round puts a buffer back between each such input and its loads, ahead of its setup repair.
# Every other cell is locked meanwhile, so that only the new buffers move and only their nets
# are routed again.
if {$round == 4} {
  set block [ord::get_db_block]
  set bare_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {ck_dfi ck_half ck_qtr scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare_nets [$net getName]
        break
      }
    }
  }
  puts "inputs without a port buffer: [llength $bare_nets] $bare_nets"
  if {[llength $bare_nets] > 0} {
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    global_route -start_incremental
    set touched_nets {}
    foreach name $bare_nets {
      regsub -all {[^A-Za-z0-9_]} $name _ base
      insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${base}_port -net_name ${base}_port
      set port_net [$block findNet $name]
      lappend touched_nets $port_net
      foreach iterm [$port_net getITerms] {
        lappend touched_nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    foreach net $touched_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc_ports.rpt
    filler_placement $fillers
    global_connect
    extract_parasitics -for_timing {*}$extraction_args
  }
}

# Only setup or hold that misses its margin is repaired, so a clean layout goes through
# unchanged. In shift, scan_en is left free as in the tree stage, so that every chain link
# is timed.
set repair_args {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$corners eq "SS"} {
  lappend repair_args -skip_hold
}
# A round repairs only what misses at its corner: setup at SS, hold at FF. Hold aims at the
# 5 ps that flat timing wants, with the top's trunk offsets on the clocks, so only the links
# under that bar are padded; a higher target would pad every narrowly met endpoint, which this
# session, without SS, would pay for in setup. The shift round aims at the same-tree gap plus
# 5 ps (shift_eco_margin). Its chain links reach only SI pins, which func doesn't time, so
# padding them costs func nothing. The DFI inputs reach only chained port registers, whose D
# no register takes in shift. The kit's flops check D in shift too, so rst_n and the column
# inputs keep their shift hold; a func round at SS follows this one for the setup that their
# padding takes.
set margin -0.001
if {$corners eq "FF"} {
  set margin 5
}
if {$mode eq "shift"} {
  set margin $shift_eco_margin
  set_false_path -hold -from [get_ports {mc_dfi_* phy_dfi_*}]
}
if {$corners eq "FF"} {
  set missed [expr {[worst_slack -min] < $margin}]
} else {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set missed [expr {[worst_slack -max] < 0 || [string match *VIOLATED* $limits]}]
}
if {$missed} {
  remove_fillers
  if {$corners eq "FF"} {
    unset_dont_use {HB*}
  }
  repair_routed_timing -skip_design -hold_margin $margin {*}$repair_args \
    -extract_args $extraction_args -route_args [list -output_drc $build/eco/drc_$round.rpt]
  filler_placement $fillers
  global_connect
}
check_placement

extract_parasitics -for_timing {*}$extraction_args
write_eco_report $build/eco/changes_$round.rpt "jannu_chan ECO round $round, mode $mode at $corners" \
  $before $slack_before [worst_slacks]

# The chains are traced once more through any buffer that the repair put on them.
set in_ports {}
for {set i 0} {$i < 8} {incr i} {
  lappend in_ports "scan_in\[$i\]"
}
if {[trace_chains $in_ports $build/eco/chains.rpt]} {
  error "trace_chains: a chain of the ECO layout does not reach its scan_out"
}

save_stage $build/eco $top
write_verilog $build/eco/$top.v
