# jannu_chan global route and repair on its wires

set corners {SS FF}
source flow/jannu_chan/setup.tcl
source flow/common/port_registers.tcl

read_db $build/clock/$top.odb
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
apply_routing_layers

file mkdir $build/groute
global_route -verbose -congestion_report_file $build/groute/congestion.rpt
estimate_parasitics -global_routing

# repair on routed wires
repair_timing -setup -skip_pin_swap

# Setup repair can leave a small inverter driving a dozen loads, and on the scan_en tree the
# case analysis hides its slew from repair, while sign-off still checks it. The case is lifted
# for this repair, and slew is held 10% under the limit because extracted wires came out up
# to 3% slower than these estimates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 {*}$repair_design_args
set_case_analysis 0 [get_ports scan_en]

slow_output_launchers [lmap port [get_ports {mc_dfi_*} -filter "direction == output"] {get_name $port}]
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
write_hold_list $build/groute/hold.txt
global_route -start_incremental
global_route -verbose -end_incremental -congestion_report_file $build/groute/congestion_repaired.rpt

save_stage $build/groute $top
