# jannu_chan ECO on the routed layout: the last repairs of closure, on extracted wires

# One round a session, each at one corner, because the port budgets are timed as sign-off
# times them only with one corner loaded: setup at SS, hold at FF, setup at SS again for what
# the hold buffers took, and shift hold at FF.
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
# The func round at FF sees the top's early and late trees apart, as flat timing does.
read_constraints $mode [expr {$corners eq "FF" ? "hold" : "setup"}]
set_propagated_clock [all_clocks]

set before [instance_masters]
set slack_before [worst_slacks]

# Only setup or hold that misses its margin is repaired, so a clean layout goes through
# unchanged. In shift, scan_en is left free as in the tree stage, so that every chain link
# is timed.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
set repair_args {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$corners eq "SS"} {
  lappend repair_args -skip_hold
}
# A round repairs only what misses at its corner: setup at SS, hold at FF. Hold aims at the
# 5 ps that flat timing wants, and with the top's trees apart in the clock latency only the
# links under that bar are padded; a higher target would pad every narrowly met endpoint,
# which this session, without SS, would pay for in setup. The shift round
# aims at 20 ps: on release 2.0's second layout its links in u_chan0 read 14 ps worse flat
# than alone beyond the modelled latency (-1.8 ps flat against +12.3 ps alone). Its chain
# links reach only SI pins, which func doesn't time, so padding them costs func nothing. The
# DFI inputs reach only chained port registers, whose D no register takes in shift.
set margin -0.001
if {$corners eq "FF"} {
  set margin 5
}
if {$mode eq "shift"} {
  set margin 20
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
