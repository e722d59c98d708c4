# jannu_chan scan chains

source flow/jannu_chan/setup.tcl
source flow/common/scan_chains.tcl
source flow/common/spares.tcl

read_db $build/place/$top.odb
read_constraints func
source $platform/setRC.tcl
apply_routing_layers

# chains by clock tree
# In shift the three clock pins carry scan_clk through three different trunks of the top, so
# the chains take the flops of one tree after another and change tree only where a tree runs
# out, each time through a lockup latch. A full chain's piece of a tree is walked in eight
# bands, a shorter piece in fewer. The spare flops stay off the chains.
set block [ord::get_db_block]
set spares [read_spare_list $build/place/spares.txt]
set flops [lmap inst [$block getInsts] {
  expr {[is_scan_flop [$inst getMaster]] && ![dict exists $spares [$inst getName]] ? $inst : [continue]}
}]
set chain_count 8
set groups [flops_by_tree $flops {ck_dfi ck_half ck_qtr} {}]
set pieces [chain_pieces $groups $chain_count 2]
set chain_length [expr {[llength $flops] / $chain_count}]

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_link_count 0
set latches {}
for {set i 0} {$i < $chain_count} {incr i} {
  set orders {}
  foreach piece [lindex $pieces $i] {
    lassign $piece tree members
    set bands [expr {max(2, 2 * round(4.0 * [llength $members] / $chain_length))}]
    lappend orders [band_order $members $bands]
  }
  set last_order [keep_synchronizer_off_end [lindex $orders end] {\.stage_q\[0\]}]
  lset orders end $last_order
  lappend latches [stitch_chain $i $orders "scan_in\[$i\]" "scan_out\[$i\]" $latch_master $buffer_master]
}
global_connect

# chain ports
# Each scan input drives one SI pin across the partition, and each output a latch, so both
# get a port buffer like the functional ports.
# The scan_in buffer keeps its cell, so that hold repair pads behind it rather than turning
# it into a delay cell that drives the long wire.
for {set i 0} {$i < $chain_count} {incr i} {
  insert_buffer -net "scan_in\[$i\]" -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_buffer
  insert_buffer -net "scan_out\[$i\]" -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_buffer
  foreach iterm [[[$block findBTerm "scan_in\[$i\]"] getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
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
set out [open $build/chains/chains.rpt a]
puts $out "\nflops per chain and clock tree"
for {set i 0} {$i < $chain_count} {incr i} {
  set counts [lmap piece [lindex $pieces $i] {format "%s %d" {*}[lreplace $piece 1 1 [llength [lindex $piece 1]]]}]
  puts $out [format "chain %d: %s, %d changes of tree" $i [join $counts ", "] [expr {[llength [lindex $pieces $i]] - 1}]]
}
close $out
if {$failures} {
  error "trace_chains: $failures chains do not reach their scan_out"
}
save_stage $build/chains $top
