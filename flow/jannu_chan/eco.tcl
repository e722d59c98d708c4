# jannu_chan ECO on the routed layout: the last repairs of closure, on extracted wires

set corners {SS FF}
source flow/jannu_chan/setup.tcl
source flow/common/scan_chains.tcl
source flow/common/eco.tcl

# The func round starts from the routed stage, the shift round from the func round's result.
set mode $::env(MODE)
set from [expr {$mode eq "func" ? "droute" : "eco"}]
read_db $build/$from/$top.odb
set ::clock_tree_built 1
read_sdc constraints/jannu_chan/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
apply_routing_layers
file mkdir $build/eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [instance_masters]
set slack_before [worst_slacks]

# Only setup or hold that misses its margin is repaired, so a clean layout goes through
# unchanged. In shift, scan_en is left free as in the tree stage, so that every chain link
# is timed.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set margin $eco_shift_hold_margin
} else {
  set margin $eco_hold_margin
}
remove_fillers
repair_routed_timing -skip_design -hold_margin $margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args [list -output_drc $build/eco/drc_$mode.rpt]
filler_placement $fillers
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_eco_report $build/eco/changes_$mode.rpt "jannu_chan ECO, mode $mode" $before $slack_before [worst_slacks]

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
