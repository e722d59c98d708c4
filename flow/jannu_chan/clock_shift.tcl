# jannu_chan hold repair in shift, behind the func repair of the clock stage

set corners {SS FF}
source flow/jannu_chan/setup.tcl

read_db $build/clock/$top.odb
set ::clock_tree_built 1
read_constraints shift
source $platform/setRC.tcl
apply_routing_layers

# The constraints hold scan_en at 1, which leaves the registers behind the engine's clock
# gates untimed here (a gate whose test enable is constant passes no edge), though sign-off
# times them. With scan_en free, every chain link and the scan_in paths get hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
write_hold_list $build/clock/hold_shift.txt

save_stage $build/clock $top
