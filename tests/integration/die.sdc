# Die with jannu_mbist: its interface budgets, mode func. Times in ps, loads in fF.

set dfi_period 677.97
set cfg_period 4000

# clocks at the die's pins
create_clock -name ck_dfi -period $dfi_period [get_ports ck_dfi]
create_clock -name ck_cfg -period $cfg_period [get_ports ck_cfg]
set_propagated_clock [get_clocks {ck_dfi ck_cfg}]

# The PHY, the controller and the test controller are clocked at the block's budget reference.
# The die script sets their latency from the hand-off's references.
create_clock -name ck_dfi_ref -period $dfi_period
create_clock -name ck_cfg_ref -period $cfg_period
set_clock_uncertainty -setup [expr {0.03 * $dfi_period}] [get_clocks {ck_dfi ck_dfi_ref}]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks {ck_cfg ck_cfg_ref}]
set_clock_uncertainty -hold 8 [all_clocks]
# ck_cfg is asynchronous to ck_dfi, so the two sides of the block are timed apart.
set_clock_groups -asynchronous -group [get_clocks {ck_dfi ck_dfi_ref}] -group [get_clocks {ck_cfg ck_cfg_ref}]

# on-chip variation
# The block's model carries its own derate in its checks and none in its delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PHY interface
set phy_inputs [get_ports {ch*_phy_dfi_rddata[*] ch*_phy_dfi_rddata_valid[*]}]
set phy_outputs [get_ports {ch*_phy_dfi_row[*] ch*_phy_dfi_col[*] ch*_phy_dfi_wrdata[*] ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*]}]
set_input_delay -clock ck_dfi_ref -max 441 $phy_inputs
set_input_delay -clock ck_dfi_ref -min 70 $phy_inputs
set_output_delay -clock ck_dfi_ref -max 441 $phy_outputs
set_output_delay -clock ck_dfi_ref -min -30 $phy_outputs

# controller interface
set mc_inputs [get_ports {ch*_mc_dfi_row[*] ch*_mc_dfi_col[*] ch*_mc_dfi_wrdata[*] ch*_mc_dfi_wrdata_en[*] ch*_mc_dfi_rddata_en[*]}]
set mc_outputs [get_ports {ch*_mc_dfi_rddata[*] ch*_mc_dfi_rddata_valid[*]}]
set_input_delay -clock ck_dfi_ref -max 271 $mc_inputs
set_input_delay -clock ck_dfi_ref -min 0 $mc_inputs
set_output_delay -clock ck_dfi_ref -max 271 $mc_outputs
set_output_delay -clock ck_dfi_ref -min 0 $mc_outputs

# configuration stream
# cfg_out_data is also read from the block's response FIFO, written on ck_qtr, behind that
# FIFO's synchronized pointer, so its arcs from ck_dfi are cut by the clock groups above.
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay -clock ck_cfg_ref -max 2000 $cfg_inputs
set_input_delay -clock ck_cfg_ref -min 0 $cfg_inputs
set_output_delay -clock ck_cfg_ref -max 2000 $cfg_outputs
set_output_delay -clock ck_cfg_ref -min 0 $cfg_outputs

set dfi_inputs [concat $phy_inputs $mc_inputs]
set dfi_outputs [concat $phy_outputs $mc_outputs]
