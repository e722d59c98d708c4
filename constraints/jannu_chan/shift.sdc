# jannu_chan, mode shift. Times in ps, loads in fF.

# clocks
# The top's root muxes put scan_clk on all three clock pins and hold the divider gates open.
create_clock -name scan_clk -period 10000 [get_ports {ck_dfi ck_half ck_qtr}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Every scan mux selects SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# drive and load, the top's port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 80 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# scan chains
# Each scan_in comes from a lockup latch of the top, which changes only after the falling
# edge, so early it gets the most that the port limits allow (85 ps). With 0 the hold repair
# put up to 240 ps of padding at SS behind the scan_in buffer, and the top's one-period bound
# on the link into u_chan0 kept 3.4 ps in flat timing.
set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 85 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# Their registers shift with the chains, so the ports get the room of the chain ends late.
# Early, the top's port buffers and wires are the same as in func.
set buffer_early 15

# PHY interface, south edge
set phy_inputs [get_ports {phy_dfi_rddata[*] phy_dfi_rddata_valid[*]}]
set phy_outputs [get_ports {phy_dfi_row[*] phy_dfi_col[*] phy_dfi_wrdata[*] phy_dfi_wrdata_en[*] phy_dfi_rddata_en[*]}]
set_input_delay {*}$scan_clock -max 2000 $phy_inputs
set_input_delay {*}$scan_clock -min [expr {70 + $buffer_early}] $phy_inputs
set_output_delay {*}$scan_clock -max 2000 $phy_outputs
# The top pads the PHY outputs' hold itself, so early they get func's least budget, which
# carries the top's path as measured.
source constraints/jannu_chan/budgets.tcl
set_output_delay {*}$scan_clock -min $budget(phy_out,min) $phy_outputs

# controller interface, north edge
set mc_inputs [get_ports {mc_dfi_row[*] mc_dfi_col[*] mc_dfi_wrdata[*] mc_dfi_wrdata_en[*] mc_dfi_rddata_en[*]}]
set mc_outputs [get_ports {mc_dfi_rddata[*] mc_dfi_rddata_valid[*]}]
set_input_delay {*}$scan_clock -max 2000 $mc_inputs
set_input_delay {*}$scan_clock -min $buffer_early $mc_inputs
set_output_delay {*}$scan_clock -max 2000 $mc_outputs
set_output_delay {*}$scan_clock -min $buffer_early $mc_outputs

# reset and column interface
# rst_n comes from the top's reset register through the same path as in func, so early it gets
# func's least budget. With 0 there, the shift repair padded rst_n for hold at FF until func
# setup at SS missed by 12 ps on the reset pipe.
set column_inputs [get_ports {chan_id[*] bc_valid bc_op[*] fr_ready}]
set column_outputs [get_ports {st_done_tag[*] st_busy[*] st_fail[*] st_rdata[*] st_rvalid fr_valid fr_data[*]}]
set_input_delay {*}$scan_clock -max 2000 [get_ports rst_n]
set_input_delay {*}$scan_clock -min $budget(rst_n,min) [get_ports rst_n]
set_input_delay {*}$scan_clock -max 2000 $column_inputs
set_input_delay {*}$scan_clock -min 0 $column_inputs
set_output_delay {*}$scan_clock -max 2000 $column_outputs
set_output_delay {*}$scan_clock -min 0 $column_outputs
