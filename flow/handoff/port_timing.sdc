# jannu_mbist interface ports, each timed from the clock edge at its clock port. Times in ps.
# Read on the flat layout and on the block's timing model alike, with no delay outside the
# ports, so that the two give each port's own setup, hold and clock to output.

set dfi_period 677.97
set cfg_period 4000

# clocks
create_clock -name ck_dfi -period $dfi_period [get_ports ck_dfi]
create_clock -name ck_cfg -period $cfg_period [get_ports ck_cfg]
# The divided clocks exist in the layout only. No interface port is timed on them.
set half_gate [get_pins -quiet u_clock_unit.u_gate_half.u_icg/GCLK]
if {[llength $half_gate]} {
  create_generated_clock -name ck_half -source [get_ports ck_dfi] -edges {1 2 5} $half_gate
  create_generated_clock -name ck_qtr -source [get_ports ck_dfi] -edges {1 2 9} \
    [get_pins u_clock_unit.u_gate_qtr.u_icg/GCLK]
}

# cfg_out_data is also read from the response FIFO, which is written on ck_qtr. That crossing
# is qualified by the FIFO's synchronized pointer, so only the ck_cfg arcs are compared.
set_clock_groups -asynchronous -group [get_clocks {ck_dfi ck_half* ck_qtr*}] -group [get_clocks ck_cfg]

# mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# interface ports
set dfi_inputs [get_ports {ch*_phy_dfi_rddata[*] ch*_phy_dfi_rddata_valid[*] ch*_mc_dfi_row[*] ch*_mc_dfi_col[*] ch*_mc_dfi_wrdata[*] ch*_mc_dfi_wrdata_en[*] ch*_mc_dfi_rddata_en[*]}]
set dfi_outputs [get_ports {ch*_phy_dfi_row[*] ch*_phy_dfi_col[*] ch*_phy_dfi_wrdata[*] ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*] ch*_mc_dfi_rddata[*] ch*_mc_dfi_rddata_valid[*]}]
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay 0 -clock ck_dfi $dfi_inputs
set_output_delay 0 -clock ck_dfi $dfi_outputs
set_input_delay 0 -clock ck_cfg $cfg_inputs
set_output_delay 0 -clock ck_cfg $cfg_outputs
