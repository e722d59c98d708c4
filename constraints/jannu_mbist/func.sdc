# jannu_mbist, mode func. Times in ps, loads in fF.

set dfi_period 677.97
set qtr_period [expr {4 * $dfi_period}]
set clock_unit u_clock_unit

# ck_dfi
create_clock -name ck_dfi -period $dfi_period [get_ports ck_dfi]
set_clock_uncertainty -setup [expr {0.03 * $dfi_period}] [get_clocks ck_dfi]

# ck_half and ck_qtr
# The divider gates pass every second and fourth ck_dfi pulse, so both clocks have their rising
# edges on ck_dfi rising edges and every path between the three is timed at one ck_dfi period.
create_generated_clock -name ck_half -source [get_ports ck_dfi] -edges {1 2 5} \
  [get_pins $clock_unit.u_gate_half.u_icg/GCLK]
create_generated_clock -name ck_qtr -source [get_ports ck_dfi] -edges {1 2 9} \
  [get_pins $clock_unit.u_gate_qtr.u_icg/GCLK]
set_clock_uncertainty -setup [expr {0.03 * 2 * $dfi_period}] [get_clocks ck_half]
set_clock_uncertainty -setup [expr {0.03 * $qtr_period}] [get_clocks ck_qtr]

# ck_cfg
set cfg_period 4000

create_clock -name ck_cfg -period $cfg_period [get_ports ck_cfg]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks ck_cfg]

set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
# The root muxes pass ck_dfi and ck_cfg, and the divider gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# No scan mux shifts and every clock gate in the partitions follows its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside scan, and the root muxes pass no edge of it here.
set_case_analysis 0 [get_ports scan_clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean arrival at the top's own registers
# For ck_dfi these are the clock unit's divider and stretch counters, its reset synchronizer
# and the core reset register, from which every level's DFI budgets count.
source /opt/signoff/sdc.tcl
source constraints/jannu_mbist/reference.tcl
set dfi_clock [budget_reference ck_dfi]
set cfg_clock [budget_reference ck_cfg]

# PHY interface, south edge
set phy_inputs [get_ports {ch*_phy_dfi_rddata[*] ch*_phy_dfi_rddata_valid[*]}]
set phy_outputs [get_ports {ch*_phy_dfi_row[*] ch*_phy_dfi_col[*] ch*_phy_dfi_wrdata[*] ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*]}]
set_input_delay {*}$dfi_clock -max 441 $phy_inputs
set_input_delay {*}$dfi_clock -min 70 $phy_inputs
set_output_delay {*}$dfi_clock -max 441 $phy_outputs
set_output_delay {*}$dfi_clock -min -30 $phy_outputs

# controller interface, north edge
set mc_inputs [get_ports {ch*_mc_dfi_row[*] ch*_mc_dfi_col[*] ch*_mc_dfi_wrdata[*] ch*_mc_dfi_wrdata_en[*] ch*_mc_dfi_rddata_en[*]}]
set mc_outputs [get_ports {ch*_mc_dfi_rddata[*] ch*_mc_dfi_rddata_valid[*]}]
set_input_delay {*}$dfi_clock -max 271 $mc_inputs
set_input_delay {*}$dfi_clock -min 0 $mc_inputs
set_output_delay {*}$dfi_clock -max 271 $mc_outputs
set_output_delay {*}$dfi_clock -min 0 $mc_outputs

# configuration stream, north edge
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay {*}$cfg_clock -max 2000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 2000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# configuration endpoint crossings
# ck_cfg and ck_qtr are asynchronous and meet only in the endpoint's two FIFOs, whose Gray
# pointers enter two-flop synchronizers. One ck_qtr period bounds the skew between the bits
# of a pointer, and the data words are read only after their pointer has passed.
set_max_delay -ignore_clock_latency $qtr_period -from [get_clocks ck_cfg] -to [get_clocks ck_qtr]
set_max_delay -ignore_clock_latency $qtr_period -from [get_clocks ck_qtr] -to [get_clocks ck_cfg]
# Hold between two unrelated clocks has no meaning, so only the bound above is kept.
set_false_path -hold -from [get_clocks ck_cfg] -to [get_clocks ck_qtr]
set_false_path -hold -from [get_clocks ck_qtr] -to [get_clocks ck_cfg]

# resets
# Both reset ports are asynchronous to every clock and enter only through two-flop
# synchronizers, rst_n on ck_dfi and ck_cfg, cfg_rst_n on ck_cfg and ck_qtr. One ck_qtr
# period bounds their wires. The zero input delay only starts the paths, so that the bound is
# timed.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay 0 -clock ck_cfg $reset_inputs
set_max_delay -ignore_clock_latency $qtr_period -from $reset_inputs
# A synchronizer has no hold requirement on an asynchronous input.
set_false_path -hold -from $reset_inputs

# scan
# Scan data moves only in shift, where scan_clk times it. The chain ends get a nominal delay
# here so that every port is constrained. No false path to scan_out is needed in this mode,
# because its gates pass the chains only while scan_mode is high and the case above holds it at 0.
set_input_delay -clock ck_qtr 0 [get_ports {scan_in[*]}]
set_output_delay -clock ck_qtr 0 [get_ports {scan_out[*]}]
# The kit's scan flops check SI whatever SE is, so the stitched chains are timed here too,
# across clocks that meet nowhere else. With scan_en low the muxes take D and no SI value is
# ever captured, so hold is cut. Setup keeps a bound of one ck_dfi period from pin to pin,
# because links between ck_cfg and the other clocks must keep one.
set_false_path -hold -to [get_pins */SI]
set_max_delay -ignore_clock_latency 677.97 -to [get_pins */SI]
# The top's lockup latches hold only scan data, which the partitions' SI pins and scan_out
# pass on and no flop takes while scan_en is low. They exist from the chain stage on, so the
# stages before it skip these two lines.
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
if {[llength $lockup_inputs] > 0} {
  set_false_path -hold -to $lockup_inputs
  set_max_delay -ignore_clock_latency 677.97 -to $lockup_inputs
}
# Read flat, the chains go on from the partitions' scan_in pins to SI pins inside them, which
# the partitions' own constraints leave to shift for the same reason. They get the same bound.
set_false_path -hold -through [get_pins u_chan*/scan_in*]
set_max_delay -ignore_clock_latency 677.97 -through [get_pins u_chan*/scan_in*]
