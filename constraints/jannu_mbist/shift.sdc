# jannu_mbist, mode shift. Times in ps, loads in fF.

# clocks
# scan_mode puts scan_clk through both root muxes and holds the three divider gates open.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
# The root muxes select scan_clk and the divider gates are held open.
set_case_analysis 1 [get_ports scan_mode]
# Every scan mux selects SI and the partitions' clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift, and the root muxes pass no edge of them.
set_case_analysis 0 [get_ports {ck_dfi ck_cfg}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/jannu_mbist/reference.tcl
set scan_clock [budget_reference scan_clk]

# scan chains
set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# Their registers shift with the chains, so the ports get the same room as the chain ends.
set other_inputs [get_ports {ch*_mc_dfi_row[*] ch*_mc_dfi_col[*] ch*_mc_dfi_wrdata[*] ch*_mc_dfi_wrdata_en[*] ch*_mc_dfi_rddata_en[*] ch*_phy_dfi_rddata[*] ch*_phy_dfi_rddata_valid[*] cfg_in_data[*] cfg_in_valid cfg_out_ready rst_n cfg_rst_n}]
set other_outputs [get_ports {ch*_mc_dfi_rddata[*] ch*_mc_dfi_rddata_valid[*] ch*_phy_dfi_row[*] ch*_phy_dfi_col[*] ch*_phy_dfi_wrdata[*] ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*] cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay {*}$scan_clock -max 2000 $other_inputs
set_input_delay {*}$scan_clock -min 0 $other_inputs
set_output_delay {*}$scan_clock -max 2000 $other_outputs
set_output_delay {*}$scan_clock -min 0 $other_outputs
# While scan_en is high every scan mux takes SI, so no flop captures a functional input. The
# partitions' timing views are written for func and know nothing of this.
set_false_path -from $other_inputs

# The command op bits, the enables, the read valids and the stream's handshake outputs are held
# at 0 by scan_mode, so they are constant here and need no exception. What still toggles while
# the chains shift is data that the PHY, the controller and the stream's reader ignore without
# a command, an enable or a valid, so it is not observed.
# Each 24-bit command half carries its op in the top three bits and the address below them.
set address_bits {}
foreach bus {row col} {
  foreach half {0 24} {
    for {set bit $half} {$bit < $half + 21} {incr bit} {
      lappend address_bits "ch*_phy_dfi_${bus}\[$bit\]"
    }
  }
}
set_false_path -to [get_ports $address_bits]
# PHY write data counts only with wrdata_en, controller read data only with rddata_valid.
set_false_path -to [get_ports {ch*_phy_dfi_wrdata[*] ch*_mc_dfi_rddata[*]}]
# The stream's reader takes cfg_out_data only with cfg_out_valid.
set_false_path -to [get_ports {cfg_out_data[*]}]
