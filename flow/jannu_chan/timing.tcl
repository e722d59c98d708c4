# jannu_chan timing of a saved stage in one mode and corner

set corners $::env(CORNER)
source flow/jannu_chan/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set report_dir $build/$stage

read_db $build/$stage/$top.odb

# The wires come first, because the port budgets read clock arrivals on them.
source $platform/setRC.tcl
apply_routing_layers
if {$stage in {droute eco final}} {
  extract_parasitics -for_timing {*}$extraction_args
} elseif {$stage eq "groute"} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Behind the tree, the port budgets count from the built clocks.
set tree_built [expr {$stage ni {floorplan scan place chains}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
time_port_delays_as_signoff
read_constraints $mode
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set suffix ${mode}_$corners
clock_summary $report_dir/clocks_$suffix.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $report_dir/paths_$suffix.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/hold_$suffix.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$suffix.rpt
if {$mode eq "func" && $corners eq "SS" && [info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}
