# jannu_mbist hold repair in shift, behind the func repair of the clock stage

set corners {SS FF}
source flow/jannu_mbist/setup.tcl

set stage $::env(STAGE)
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc constraints/jannu_mbist/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
apply_routing_layers

# Scan data paths are timed only here; func is left as its own repair left it, because
# the SI pins are held off there by scan_en.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

save_stage $build/$stage $top
report_column_utilization $build/$stage/utilization.rpt
