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
time_port_delays_as_signoff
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
