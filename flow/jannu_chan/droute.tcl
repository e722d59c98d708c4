# jannu_chan detailed route, antennas and fill

source flow/jannu_chan/setup.tcl
source flow/common/scan_chains.tcl

read_db $build/groute/$top.odb
read_constraints func
source $platform/setRC.tcl
apply_routing_layers

# The guides are not kept in the database, so the global route is made again; it repeats exactly.
global_route -verbose
# The kit's LEF has no antenna rules, so both antenna steps find nothing here.
repair_antennas
file mkdir $build/droute
detailed_route -output_drc $build/droute/drc.rpt
check_antennas

# fill
filler_placement $fillers
global_connect
check_placement

# The chains are traced once more through the hold buffers that repair put on them.
set in_ports {}
for {set i 0} {$i < 8} {incr i} {
  lappend in_ports "scan_in\[$i\]"
}
if {[trace_chains $in_ports $build/droute/chains.rpt]} {
  error "trace_chains: a chain of the routed layout does not reach its scan_out"
}

save_stage $build/droute $top
write_verilog $build/droute/$top.v
