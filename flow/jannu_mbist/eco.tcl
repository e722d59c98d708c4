# jannu_mbist ECO on the routed layout: the last repairs of closure, on extracted wires

set corners {SS FF}
source flow/jannu_mbist/setup.tcl
source flow/common/eco.tcl

# The func round starts from the routed stage, the shift round from the func round's result.
set mode $::env(MODE)
set from [expr {$mode eq "func" ? "droute" : "eco"}]
read_db $build/$from/$top.odb
set ::clock_tree_built 1
read_sdc constraints/jannu_mbist/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
apply_routing_layers
file mkdir $build/eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [instance_masters]
set slack_before [worst_slacks]

# Only setup, hold or a limit that misses is repaired, so a clean layout goes through
# unchanged. In shift, func is left as its own round left it, because the SI pins are held
# off there by scan_en, and only hold is repaired.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
remove_fillers
if {$mode eq "func"} {
  repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args [list -output_drc $build/eco/drc_$mode.rpt]
} else {
  repair_routed_timing -skip_design -hold_margin $routed_shift_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args [list -output_drc $build/eco/drc_$mode.rpt]
}
check_antennas
filler_placement $fillers
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_eco_report $build/eco/changes_$mode.rpt "jannu_mbist ECO, mode $mode" $before $slack_before [worst_slacks]

save_stage $build/eco $top
check_netlist_names
write_verilog $build/eco/$top.v
report_column_utilization $build/eco/utilization.rpt
