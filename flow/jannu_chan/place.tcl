# jannu_chan placement

source flow/jannu_chan/setup.tcl
source flow/common/port_registers.tcl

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
set port_registers [concat \
  [place_port_registers $north_ports north 0.6] \
  [place_port_registers $south_ports south 0.6]]

global_placement -timing_driven -density $place_density
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement

# The spreading after the placer's last repair leaves weak gates on long wires (an xp5
# NAND on 8 fF cost 135 ps), so the late paths are sized once more on the legal places.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

save_stage $build/place $top
