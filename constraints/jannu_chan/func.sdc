# jannu_chan, mode func (bypass and test). Times in ps, loads in fF.

# clocks
set dfi_period 677.97

create_clock -name ck_dfi -period $dfi_period [get_ports ck_dfi]

# ck_half and ck_qtr are ck_dfi pulse trains cut by the divider gates at the top, so their
# rising edges fall on every second and fourth ck_dfi rising edge and they stay high for half a
# ck_dfi period. They are clocks of their own on our ports, of a fixed phase to ck_dfi, so that
# each can carry the top's trunk offset as its source latency. Every path between the three is
# then timed at one ck_dfi period, as the divider guarantees.
create_clock -name ck_half -period [expr {2 * $dfi_period}] -waveform [list 0 [expr {$dfi_period / 2}]] [get_ports ck_half]
create_clock -name ck_qtr -period [expr {4 * $dfi_period}] -waveform [list 0 [expr {$dfi_period / 2}]] [get_ports ck_qtr]

set_clock_uncertainty -setup [expr {0.03 * $dfi_period}] [get_clocks ck_dfi]
set_clock_uncertainty -setup [expr {0.03 * 2 * $dfi_period}] [get_clocks ck_half]
set_clock_uncertainty -setup [expr {0.03 * 4 * $dfi_period}] [get_clocks ck_qtr]
set_clock_uncertainty -hold 8 [all_clocks]

# the top's trunks
# ck_half and ck_qtr reach our pins through trunks of their own after the divider gates. Each
# carries its trunk's early and late offset against ck_dfi's trunk at the same copy, from the
# last cell that the trunks share, as measured on the routed top. ck_dfi is the reference and
# carries none, so the DFI budgets count from it as before. Sign-off names the corner, and a
# flow session with one corner loaded takes that one.
source constraints/jannu_chan/clock_latency.tcl
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set offset_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::corners] && [llength $::corners] == 1} {
  set offset_corner $::corners
} else {
  set offset_corner SS+FF
}
if {$offset_corner in {SS FF TT}} {
  foreach trunk_clock {ck_half ck_qtr} {
    set_clock_latency -source -early $clock_offset($offset_corner,$trunk_clock,early) [get_clocks $trunk_clock]
    set_clock_latency -source -late $clock_offset($offset_corner,$trunk_clock,late) [get_clocks $trunk_clock]
  }
} else {
  # A session with both corners loaded times setup at SS and hold at FF, so each analysis
  # takes the offsets of its own corner.
  foreach trunk_clock {ck_half ck_qtr} {
    foreach {trunk_analysis trunk_corner} {-max SS -min FF} {
      set_clock_latency -source $trunk_analysis -early $clock_offset($trunk_corner,$trunk_clock,early) \
        [get_clocks $trunk_clock]
      set_clock_latency -source $trunk_analysis -late $clock_offset($trunk_corner,$trunk_clock,late) \
        [get_clocks $trunk_clock]
    }
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan shift is off in this mode, so every scan mux selects D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drive and load, the top's port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The top's port buffer and its 35 ps hold only for a sharp edge at our pins.
set_max_transition 80 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# The top's budgets at its die edge, plus its port buffer and the wire to our pin, and the
# offset between the two levels' references, as measured on the routed top.
source constraints/jannu_chan/budgets.tcl

# PHY interface, south edge
set dfi_clock [at_mean_arrival ck_dfi]
set phy_inputs [get_ports {phy_dfi_rddata[*] phy_dfi_rddata_valid[*]}]
set phy_outputs [get_ports {phy_dfi_row[*] phy_dfi_col[*] phy_dfi_wrdata[*] phy_dfi_wrdata_en[*] phy_dfi_rddata_en[*]}]
set_input_delay {*}$dfi_clock -max $budget(phy_in,max) $phy_inputs
set_input_delay {*}$dfi_clock -min $budget(phy_in,min) $phy_inputs
set_output_delay {*}$dfi_clock -max $budget(phy_out,max) $phy_outputs
set_output_delay {*}$dfi_clock -min $budget(phy_out,min) $phy_outputs

# controller interface, north edge
set mc_inputs [get_ports {mc_dfi_row[*] mc_dfi_col[*] mc_dfi_wrdata[*] mc_dfi_wrdata_en[*] mc_dfi_rddata_en[*]}]
set mc_outputs [get_ports {mc_dfi_rddata[*] mc_dfi_rddata_valid[*]}]
set_input_delay {*}$dfi_clock -max $budget(mc_in,max) $mc_inputs
set_input_delay {*}$dfi_clock -min $budget(mc_in,min) $mc_inputs
set_output_delay {*}$dfi_clock -max $budget(mc_out,max) $mc_outputs
set_output_delay {*}$dfi_clock -min $budget(mc_out,min) $mc_outputs

# reset
# It comes from a ck_dfi register of the top's clock unit, at the middle of the column.
set_input_delay {*}$dfi_clock -max $budget(rst_n,max) [get_ports rst_n]
set_input_delay {*}$dfi_clock -min $budget(rst_n,min) [get_ports rst_n]

# column interface on ck_qtr: broadcast, register answers, status and records
# Half a ck_qtr period on each side of the boundary, so the top's column logic and its wire
# across the neighbouring partition keep the other half.
set qtr_clock [at_mean_arrival ck_qtr]
set column_inputs [get_ports {chan_id[*] bc_valid bc_op[*] fr_ready}]
set column_outputs [get_ports {st_done_tag[*] st_busy[*] st_fail[*] st_rdata[*] st_rvalid fr_valid fr_data[*]}]
set_input_delay {*}$qtr_clock -max 1356 $column_inputs
set_input_delay {*}$qtr_clock -min 0 $column_inputs
set_output_delay {*}$qtr_clock -max 1356 $column_outputs
set_output_delay {*}$qtr_clock -min 0 $column_outputs

# scan
# Scan data moves only in shift, where scan_clk times it. The chain ends get a nominal
# delay here so that every port is constrained.
set_input_delay -clock ck_dfi 0 [get_ports {scan_in[*]}]
set_output_delay -clock ck_dfi 0 [get_ports {scan_out[*]}]
# The chain inputs reach only SI pins, and no flop takes SI while scan_en is low. Where the
# tree is built before these constraints are read (sign-off, the views, the routed stages),
# they get the chain links' bound and cut hold below in place of a false path, because a
# chain's first flop may sit on ck_half or ck_qtr and sign-off's constrained check needs a
# bound on that crossing. A session that reads them before the tree keeps the false path, so
# that the tree builder, which spends skew on the slack it sees, is not steered by paths that
# no flop captures in this mode.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_false_path -from [get_ports {scan_in[*]}]
}
# The chain outputs come from the lockup latch at the end of each chain, whose value only
# the next segment's SI takes, in shift.
set_false_path -to [get_ports {scan_out[*]}]
# The kit's scan flops check SI whatever SE is, so the chain links are timed here too, and a
# chain that changes clock tree hands its bit on from one clock to the next through a lockup
# latch. With scan_en low no SI value is ever captured, so hold is cut, and setup keeps a bound
# of one ck_dfi period from pin to pin. Shift times the links for real. The SI pins exist from
# the scan swap on, so the stages before it skip these two lines.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
  set_false_path -hold -to $scan_inputs
  set_max_delay -ignore_clock_latency $dfi_period -to $scan_inputs
}
