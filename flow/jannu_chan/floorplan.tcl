# jannu_chan floorplan

source flow/jannu_chan/setup.tcl

read_verilog $build/synth/$top.v
link_design $top
read_sdc constraints/jannu_chan/func.sdc
source $platform/setRC.tcl

# die and rows
set die_height [expr {$row_count * $row_height}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl
apply_routing_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/jannu_chan/pdn.tcl
source flow/jannu_chan/pins.tcl

report_design_area
save_stage $build/floorplan $top
