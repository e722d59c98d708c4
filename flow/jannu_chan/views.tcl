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
# The top's trees give ck_half and ck_qtr their trunk offsets, so the view carries none.
unset_clock_latency -source [get_clocks {ck_half ck_qtr}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
apply_routing_layers
if {$stage in {droute eco final}} {
  extract_parasitics -for_timing {*}$extraction_args
} else {
  estimate_parasitics -placement
}

set name jannu_chan_[string tolower $corners]
write_timing_model -library_name $name $views/$name.lib

# Every layer up to M5 is closed over the die, and M6 and M7 stay free for the top's wires.
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/jannu_chan.lef

  # The bloated obstructions reach past the outline and cover the DFI pins' ends, where the
  # top's router then finds no legal approach. Clip every obstruction to the outline.
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $unit}]
  set height [expr {double([$die yMax] - [$die yMin]) / $unit}]
  set handle [open $views/jannu_chan.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set clipped {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
      set x0 [expr {max(0.0, $x0)}]
      set y0 [expr {max(0.0, $y0)}]
      set x1 [expr {min($width, $x1)}]
      set y1 [expr {min($height, $y1)}]
      set line [format "%s%.3f %.3f %.3f %.3f%s" $lead $x0 $y0 $x1 $y1 $tail]
    }
    lappend clipped $line
  }
  set handle [open $views/jannu_chan.lef w]
  puts -nonewline $handle [join $clipped "\n"]
  close $handle
}
