# jannu_mbist change to a saved stage: the edits in ECO_EDITS, then legalization

source flow/jannu_mbist/setup.tcl

set stage $::env(ECO_STAGE)
read_db $build/$stage/$top.odb
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl
apply_routing_layers

source $::env(ECO_EDITS)

estimate_parasitics -placement
detailed_placement
check_placement
save_stage $build/$stage-eco $top
