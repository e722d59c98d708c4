# jannu_mbist placement: port buffers, timing-driven global placement, repair and legalization

source flow/jannu_mbist/setup.tcl
source flow/common/spares.tcl

read_db $build/scan/$top.odb
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl
apply_routing_layers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The case analysis on the test ports keeps buffer_ports off them, but they switch between
# modes and need a buffer too.
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# Repair would shrink the port buffers to what the 5 fF load needs, but the DFI windows want
# a strong one at every pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# DFI port paths
# The DFI input paths and the controller output paths, from the port buffer to the partition
# pin, keep just their buffer and wire: the top's repair leaves them alone, and any hold
# padding they need sits inside the partition, whose budgets then move between layouts only
# with extraction. The PHY outputs are the exception, because the partition can't pad them
# (a launch register drives its pin through one inverter) and their window is narrow at both
# ends: the top's hold repair pads each as its own hold asks. A fixed delay cell on every one
# of them either failed flat hold at FF (one cell) or flat setup at SS (three).
set dfi_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^ch[0-3]_(phy|mc)_dfi_} [$bterm getName]]} continue
  if {[regexp {^ch[0-3]_phy_dfi_} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} continue
  set port_net [$bterm getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "DFI port [$bterm getName] has no port buffer"
  }
  set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  set_dont_touch [get_nets [list [$port_net getName] [$inner getName]]]
  incr dfi_port_nets
}
puts "DFI port paths kept as placed: $dfi_port_nets"

# global placement
global_placement -timing_driven -density $place_density

# spare groups
# The lattice covers the column and the channels, and lattice points on a partition or an
# SRAM are dropped. The edge strips get a group every two pitches beside the port buffers,
# and the sequencer, the fail logger and the configuration endpoint one each at the middle of
# their cells.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set lattice [spare_lattice $spare_pitch [expr {fmod($core_width, $spare_pitch) / 2}] [expr {fmod($core_height, $spare_pitch) / 2}]]
set strip_points {}
for {set x $spare_pitch} {$x < $core_width} {set x [expr {$x + 2 * $spare_pitch}]} {
  lappend strip_points [list $x [expr {$edge_strip / 2}]] [list $x [expr {$core_height - $edge_strip / 2}]]
}
set module_points {}
foreach module {u_sequencer u_fail_logger u_cfg_endpoint} {
  lappend module_points [cells_middle $module]
}
set lattice_groups [place_spare_groups $lattice $spare_snap]
set strip_groups [place_spare_groups $strip_points $spare_snap]
set module_groups [place_spare_groups $module_points $spare_reach]
puts "spare groups: $lattice_groups of [llength $lattice] lattice points, $strip_groups in the edge strips, $module_groups beside the modules"

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement

# Any register or port cell still out of reach once the groups are legal gets one more group.
# The lockup latches that the chains put at the partitions' scan_out pins count too, and so
# does every row: the later stages move port buffers far (the tree's repair took a scan_in
# buffer 45 um into the column), so the groups must reach wherever a cell can sit.
set lockup_points {}
foreach chan {u_chan0 u_chan1 u_chan2 u_chan3} {
  foreach iterm [[[ord::get_db_block] findInst $chan] getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend lockup_points [list $chan/[[$iterm getMTerm] getName] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
}
cover_spare_reach $spare_cover_reach $spare_reach $lockup_points 1
detailed_placement
check_placement

report_design_area
save_stage $build/place $top
write_spare_list $build/place/spares.txt $top
report_column_utilization $build/place/utilization.rpt
