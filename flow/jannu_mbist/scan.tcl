# jannu_mbist scan flops, after the floorplan

source flow/jannu_mbist/setup.tcl
source flow/common/scan_swap.tcl

read_db $build/floorplan/$top.odb
apply_routing_layers
swap_scan_flops scan_en
global_connect

report_design_area
save_stage $build/scan $top
