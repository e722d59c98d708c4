# jannu_chan scan chains

source flow/jannu_chan/setup.tcl
source flow/common/scan_chains.tcl
source flow/common/spares.tcl

read_db $build/place/$top.odb
read_constraints func
source $platform/setRC.tcl
apply_routing_layers

# chains by location
# Eight bands a strip keep each chain's links short and bring both of its ends back east.
# The spare flops stay off the chains.
set block [ord::get_db_block]
set spares [read_spare_list $build/place/spares.txt]
set flops [lmap inst [$block getInsts] {
  expr {[is_scan_flop [$inst getMaster]] && ![dict exists $spares [$inst getName]] ? $inst : [continue]}
}]
set chain_count 8
set chains [chain_order $flops $chain_count 8]

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_link_count 0
set latches {}
for {set i 0} {$i < $chain_count} {incr i} {
  set order [keep_synchronizer_off_end [lindex $chains $i] {\.stage_q\[0\]}]
  lappend latches [stitch_chain $i $order "scan_in\[$i\]" "scan_out\[$i\]" $latch_master $buffer_master]
}
global_connect

# chain ports
# Each scan input drives one SI pin across the partition, and each output a latch, so both
# get a port buffer like the functional ports.
for {set i 0} {$i < $chain_count} {incr i} {
  insert_buffer -net "scan_in\[$i\]" -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_buffer
  insert_buffer -net "scan_out\[$i\]" -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_buffer
}

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
check_placement

# chain trace
file mkdir $build/chains
set in_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend in_ports "scan_in\[$i\]"
}
set failures [trace_chains $in_ports $build/chains/chains.rpt]
if {$failures} {
  error "trace_chains: $failures chains do not reach their scan_out"
}
save_stage $build/chains $top
