# jannu_mbist clock trees: not built yet

source flow/jannu_mbist/setup.tcl

read_db $build/place/$top.odb
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl
apply_routing_layers

# The trunks from the divider to the four partitions' clock pins are one balanced structure,
# and the top's own sinks hang on branches padded to the partitions' port-register latency.
# That needs the partitions' real views, so this stage saves the placed design unchanged.

save_stage $build/clock $top
