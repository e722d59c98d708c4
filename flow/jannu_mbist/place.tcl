# jannu_mbist placement: port buffers, timing-driven global placement, repair and legalization

source flow/jannu_mbist/setup.tcl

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

# global placement
global_placement -timing_driven -density $place_density

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
check_placement

report_design_area
save_stage $build/place $top
report_column_utilization $build/place/utilization.rpt
