# jannu_mbist flow settings

set top jannu_mbist
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_ROOT)

source flow/common/kit.tcl
source flow/common/timing.tcl
# Stages from the tree on repair hold at FF too, and set corners before this file.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  read_kit_corners $platform {R L SL} $corners
} else {
  read_kit $platform {R L SL} $corners
}

# macros
# The partition's abstract and its timing view per corner come from its own flow, in the
# folder CHAN_VIEWS. fakeram has a typical view only, which stands for every corner.
set chan_views $::env(CHAN_VIEWS)
read_lef $platform/lef/fakeram_256x64.lef
read_lef $chan_views/jannu_chan.lef
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_args $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_args $chan_views/jannu_chan_[string tolower $corner].lib
}

# cells for repair
# As in the partition: no hold buffers before the tree, and no flops, latches or clock gates
# made by the layout.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* HB* DFF* DHL* DLL* SDFL* ICG*}

# floorplan
# 492 rows of 0.27 um. The partitions stand eight rows inside the north and south edges, and
# those strips hold the top's port buffers. Each side's two partitions have a repeater channel
# between them, and the column lies between the two sides.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set row_count 492
set edge_strip [expr {8 * $row_height}]
set channel_width 10.0
set chan_master jannu_chan
set sram_master fakeram_256x64
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SRAM rows
# fakeram has all its pins on its west edge (M4). Each pin edge faces a channel of this width,
# and two edges that face each other have twice that between them. The microcode store and the
# logs are told apart by instance name.
set pin_channel 4.0
set sram_halo 1.08
set ucode_pattern {u_sequencer*u_ucode*}
set log_regexp {g_channel\[(\d)\]\.g_bank\[(\d)\]}

# clock unit
set clock_unit u_clock_unit

# pins
set port_layer M7

# routing
# The top routes up to M7. M6 and M7 cross the inner partitions to reach the outer ones.
proc apply_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
set global_route_args {-allow_congestion}

# extraction for timing
# The same reach as in the partition, whose setup paths it brought within 3 ps of sign-off.
# The trunks over the inner partitions still read about 9 ps faster than at sign-off, whose
# extraction puts all the capacitance of a long straight wire at its far end, so the outer
# partitions' port paths read from 6 ps worse (into them) to 11 ps better (out of them).
set extraction_args [list -ext_model_file $platform/rcx_patterns.rules -context_depth 1 -cc_model 2]

# placement
set port_buffer BUFx4_ASAP7_75t_SL
set place_density 0.62

# spare groups
# As in the partition, the lattice's pitch leaves 6 um of the 30 um reach for legalization,
# and the groups that close the gaps go 1 um inside the reach. A lattice point may move 4 um
# to a free spot, which keeps the points over the partitions out of the edge strips.
set spare_pitch 24.0
set spare_reach 30.0
set spare_cover_reach 29.0
set spare_snap 4.0

# clock tree and repair
# Hold is repaired with 10 ps to spare, for the routed wires and for flat timing against the
# partition's view (a few ps worse inside it). More would pad the PHY outputs, whose setup at
# SS has no room for a hold buffer. In shift the chains run through the top's own trees only,
# whose skew grows by some 10 ps once routed, so 15 ps is kept there.
set hold_margin 10
set shift_hold_margin 15

# DFI inputs in the sessions with both corners
# With both corners loaded, the port budgets count from the tree's arrivals as neither corner
# has them, and these sessions padded every PHY read input with some 80 ps of hold buffers at
# SS, where the ECO round at FF, timed as sign-off times it, read +55.6 ps of hold with them
# (release 2.0's first layout). Their hold is left to that round, and the partition pads its
# own capture where its budget asks, on its own tree.
proc skip_dfi_input_hold {} {
  set_false_path -hold -from [get_ports {ch*_phy_dfi_rddata[*] ch*_phy_dfi_rddata_valid[*] ch*_mc_dfi_row[*] \
    ch*_mc_dfi_col[*] ch*_mc_dfi_wrdata[*] ch*_mc_dfi_wrdata_en[*] ch*_mc_dfi_rddata_en[*]}]
}

# repair
# scan_en and scan_mode are constant in both modes, so repair leaves their nets unbuffered
# unless the layout tool is told otherwise; tools/ gives that option in REPAIR_DESIGN_ARGS.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]

# utilization over the column
# Only cells whose origin lies in the column count, taps included and fill left out; the
# channels and edge strips hold repeaters and port buffers and are sized by the floorplan.
proc report_column_utilization {file} {
  global chan_master sram_master
  set block [ord::get_db_block]
  set west [[[$block findInst u_chan1] getBBox] xMax]
  set east [[[$block findInst u_chan2] getBBox] xMin]
  set cells 0.0
  set srams 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $chan_master || [regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$name eq $sram_master} {
      set srams [expr {$srams + $area}]
      continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x >= $west && $x < $east} {
      set cells [expr {$cells + $area}]
    }
  }
  set width [ord::dbu_to_microns [expr {$east - $west}]]
  set column [expr {$width * [ord::dbu_to_microns [[$block getDieArea] dy]]}]
  set out [open $file w]
  puts $out [format "column %.3f um wide: standard cells %.1f um2, SRAMs %.1f um2, column %.1f um2, utilization %.1f%%" \
    $width $cells $srams $column [expr {100 * ($cells + $srams) / $column}]]
  close $out
}

# fill
# Plain fill in every flavour, and no decaps, which would count as cells.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# netlist names
# A net and a cell of one name can't both stand in the written netlist, and later readers stop on it.
proc check_netlist_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "check_netlist_names: [llength $clashes] nets share a cell's name: [lrange $clashes 0 9]"
  }
}
