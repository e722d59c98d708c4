# jannu_mbist global route, antenna repair and repair on the routed wires

set corners {SS FF}
source flow/jannu_mbist/setup.tcl
source flow/common/clock_balance.tcl
source flow/jannu_mbist/trunks.tcl

read_db $build/clock/$top.odb
set ::clock_tree_built 1
read_sdc constraints/jannu_mbist/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
apply_routing_layers

file mkdir $build/groute
global_route -verbose {*}$global_route_args -congestion_report_file $build/groute/congestion.rpt
estimate_parasitics -global_routing

# outer branches
# The trunks over the inner partitions run on M6 and M7, which are faster than the tree's
# estimate, so the outer leaves arrive early. They are sized again on the routed wires to meet
# the inner pins, which also keeps the partitions' sinks as late as the top's own.
set trunk_parasitics -global_routing
set block [ord::get_db_block]
set trunk_report {}
foreach clock {ck_dfi ck_half ck_qtr} {
  foreach {outer inner} {u_chan0 u_chan1 u_chan3 u_chan2} {
    set leaf [$block findInst ${clock}_leaf_$outer]
    set gap [tune_drive $leaf $leaf_sizes $inner/$clock $outer/$clock $clock]
    lappend trunk_report [format "%s %s: %s, %.1f ps from %s" $clock $outer [[$leaf getMaster] getName] $gap $inner]
  }
}
estimate_parasitics -global_routing

# repair on routed wires
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
repair_timing -setup -skip_pin_swap
skip_dfi_input_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -verbose -end_incremental {*}$global_route_args -congestion_report_file $build/groute/congestion_repaired.rpt

save_stage $build/groute $top
set out [open $build/groute/trunks.rpt w]
puts $out [join $trunk_report \n]
foreach clock {ck_dfi ck_half ck_qtr} {
  foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
    puts $out [format "%-7s %-8s pin %6.1f ps at SS, %6.1f at FF" $clock $chan \
      [pin_latency [get_pins $chan/$clock] $clock SS] [pin_latency [get_pins $chan/$clock] $clock FF]]
  }
}
close $out
report_column_utilization $build/groute/utilization.rpt
