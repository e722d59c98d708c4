# jannu_chan placement

source flow/jannu_chan/setup.tcl
source flow/common/port_registers.tcl
source flow/common/spares.tcl

read_db $build/scan/$top.odb
read_constraints func
source $platform/setRC.tcl
apply_routing_layers

# The core is sized for 68% of cells. Far above that, placement and repair only spread a
# netlist that can't close, so the run stops here.
set utilization [cell_utilization]
puts [format "cell utilization before placement: %.1f%%" [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
  error [format "%.1f%% of the core is taken by cells before placement, over the %.0f%% that this floorplan allows" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# port buffers
# Inputs get a buffer. Outputs keep the inverter that synthesis put behind each launch
# register's QN, which is the one cell allowed between register and pin.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
hold_output_drivers [lmap port [get_ports {mc_dfi_* phy_dfi_*} -filter "direction == output"] {get_name $port}] x4

# port registers at their pins
set north_ports [lmap port [get_ports mc_dfi_*] {get_name $port}]
set south_ports [lmap port [get_ports phy_dfi_*] {get_name $port}]
set north_registers [place_port_registers $north_ports north 0.6]
set south_registers [place_port_registers $south_ports south 0.6]
set port_registers [concat $north_registers $south_registers]

global_placement -timing_driven -density $place_density
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# spare groups
# The DFI bands are kept clear, so that legalization leaves the port registers at their
# pins. The lattice starts at the south band's inner edge with its east column a margin
# inside the east edge, where the column-facing ports are, and each band's edge gets a group
# at every lattice column that has none there.
set south_edge [band_inner_edge $south_registers south]
set north_edge [band_inner_edge $north_registers north]
set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set spare_keepouts [list [list $west [ord::dbu_to_microns [$core yMin]] $east $south_edge] \
  [list $west $north_edge $east [ord::dbu_to_microns [$core yMax]]]]
set west_margin [expr {fmod($east - $west - $spare_edge_margin, $spare_pitch)}]
set lattice [spare_lattice $spare_pitch $west_margin [expr {$south_edge - [ord::dbu_to_microns [$core yMin]]}]]
set band_points {}
for {set x [expr {$west + $west_margin}]} {$x < $east} {set x [expr {$x + $spare_pitch}]} {
  lappend band_points [list $x $south_edge] [list $x $north_edge]
}
set band_points [spare_points_apart $band_points $lattice [expr {$spare_pitch / 2.0}]]
set lattice_groups [place_spare_groups $lattice $spare_snap]
set band_groups [place_spare_groups $band_points $spare_snap]
puts "spare groups: $lattice_groups of [llength $lattice] lattice points, $band_groups along the DFI bands"

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement

# Any register or port cell still out of reach once the groups are legal gets one more group.
cover_spare_reach $spare_cover_reach $spare_reach
detailed_placement

# The spreading after the placer's last repair leaves weak gates on long wires (an xp5
# NAND on 8 fF cost 135 ps), so the late paths are sized once more on the legal places.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

save_stage $build/place $top
write_spare_list $build/place/spares.txt $top
