# jannu_chan clock trees, then setup and hold repair behind them

set corners {SS FF}
source flow/jannu_chan/setup.tcl
source flow/common/port_registers.tcl
source flow/common/clock_balance.tcl

read_db $build/chains/$top.odb
read_constraints func
source $platform/setRC.tcl
apply_routing_layers
estimate_parasitics -placement

# trees
# Skew is bounded so that the tree spends none on data paths: the DFI port registers of an
# edge must stay within 15 ps of their mean.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -max_skew 12
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# one latency for the three trees
# ck_half and ck_qtr have far fewer sinks than ck_dfi and come out earlier. Each gets buffers
# between its pin and its tree for the difference of the means at SS, since the 60 ps rule
# against the mean ck_dfi latency has to hold OCV on top of it. Small SLVT buffers keep the
# steps near 12 ps.
set latencies [clock_latencies {ck_dfi ck_half ck_qtr} SS]
set dfi_mean [mean_of [dict values [dict get $latencies ck_dfi]]]
foreach clock {ck_half ck_qtr} {
  set mean [mean_of [dict values [dict get $latencies $clock]]]
  pad_clock_root $clock $clock [expr {$dfi_mean - $mean}] BUFx2_ASAP7_75t_SL SS
}
detailed_placement

# The port budgets count from the built trees, so the constraints are read once more.
read_constraints func
estimate_parasitics -placement

set edges {}
foreach {edge pattern} {north mc_dfi_* south phy_dfi_*} {
  foreach port [get_ports $pattern] {
    set inst [port_register [get_name $port]]
    if {$inst ne ""} {
      dict set edges $edge [string map {\\ ""} [$inst getName]] 1
    }
  }
}
file mkdir $build/clock
write_latency_report [clock_latencies {ck_dfi ck_half ck_qtr} SS] $build/clock/latency_SS.rpt $edges
write_latency_report [clock_latencies {ck_dfi ck_half ck_qtr} FF] $build/clock/latency_FF.rpt $edges

# repair
# Setup is closed at SS. Hold is repaired at both corners, with a margin for the extracted
# wires of the routed layout.
repair_timing -setup -skip_pin_swap
slow_output_launchers [lmap port [get_ports {mc_dfi_*} -filter "direction == output"] {get_name $port}]
fast_phy_launchers [lmap port [get_ports {phy_dfi_*} -filter "direction == output"] {get_name $port}]
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
write_hold_list $build/clock/hold_func.txt

save_stage $build/clock $top
