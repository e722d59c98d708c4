# the whole block at one corner: both netlists, each copy's parasitics and the top's SDC of a mode

set platform $::env(PLATFORM_DIR)
set chan_final $::env(CHAN_FINAL)
set top_final $::env(TOP_FINAL)
set copies {u_chan0 u_chan1 u_chan2 u_chan3}
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$::env(TOP_SDC_DIR)/$mode.sdc"}]

# libraries
# One corner to a session: with several loaded, a generated clock's latency mixes them.
# fakeram has a typical view only, which stands for both corners.
source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlists
read_verilog $chan_final/jannu_chan.v
read_verilog $top_final/jannu_mbist.v
link_design -hier jannu_mbist

# parasitics
read_spef $::env(TOP_SPEF_$corner)
foreach copy $copies {
  read_spef -path $copy $::env(CHAN_SPEF_$corner)
}

# constraints
# The layout is routed, so the port budgets count from the built trees. The top's budgets
# count from its own registers, which sign-off measures with the partitions as macros. The
# top alone named them (flow/checks/top_ports.tcl), and the flat block counts from the same
# ones, since its partitions' registers would move the mean.
set ::clock_tree_built 1
source $::env(REFERENCE_DIR)/reference_${mode}_$corner.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# derates
# The SDC sets these too. They are set again here so that every flat session times with
# them, whatever SDC it is given.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
