# jannu_chan views for the top: abstract, and the timing view of one corner

set corners $::env(CORNER)
source flow/jannu_chan/setup.tcl

set stage $::env(VIEWS_STAGE)
set views $::env(VIEWS_DIR)
read_db $build/$stage/$top.odb

# The SDC is the func one less its set_driving_cell lines, which would put the slow
# library's port driver into every arc of the view.
set ::clock_tree_built [expr {$stage ni {floorplan scan place chains}}]
read_sdc $views/func_views.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
apply_routing_layers
if {$stage in {droute final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set name [expr {$corners eq "SS" ? "jannu_chan" : "jannu_chan_[string tolower $corners]"}]
write_timing_model -library_name $name $views/$name.lib

# Every layer up to M5 is closed over the die, and M6 and M7 stay free for the top's wires.
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/jannu_chan.lef
}
