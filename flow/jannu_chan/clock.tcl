# jannu_chan clock trees

source flow/jannu_chan/setup.tcl

read_db $build/place/$top.odb
read_sdc constraints/jannu_chan/func.sdc
source $platform/setRC.tcl
apply_routing_layers

# trees
# The trunks are routed on M5, whose resistance is well under the kit's clock-wire default.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL

# The port budgets count from the mean arrival at the port registers, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/jannu_chan/func.sdc
estimate_parasitics -placement

repair_timing
detailed_placement
check_placement

save_stage $build/clock $top
