# jannu_mbist timing of a saved stage in one mode, at SS

source flow/jannu_mbist/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set report_dir $build/$stage

read_db $build/$stage/$top.odb
read_sdc constraints/jannu_mbist/$mode.sdc
source $platform/setRC.tcl
apply_routing_layers
estimate_parasitics -placement

clock_summary $report_dir/clocks_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $report_dir/paths_$mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$mode.rpt
if {$mode eq "func" && [info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}
