# jannu_mbist detailed route, antennas and fill; the repairs on extracted wires follow in the ECO stage

set corners {SS FF}
source flow/jannu_mbist/setup.tcl

read_db $build/groute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/jannu_mbist/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
apply_routing_layers

# The guides are not kept in the database, so the global route is made again; it repeats exactly.
global_route -verbose {*}$global_route_args
repair_antennas
file mkdir $build/droute
detailed_route -output_drc $build/droute/drc.rpt -verbose 1
check_antennas

# fill
filler_placement $fillers
global_connect
check_placement

save_stage $build/droute $top
write_verilog $build/droute/$top.v
