# jannu_mbist flow settings

set top jannu_mbist
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_ROOT)
set_thread_count 8

source flow/common/kit.tcl
source flow/common/timing.tcl
read_kit $platform {R L SL} SS

# macros
# The partition's abstract and SS view come from its own flow, in the folder CHAN_VIEWS.
set chan_views $::env(CHAN_VIEWS)
read_lef $platform/lef/fakeram_256x64.lef
read_lef $chan_views/jannu_chan.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $chan_views/jannu_chan.lib

# cells for repair
# As in the partition: no hold buffers before the tree, and no flops, latches or clock gates
# made by the layout.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* HB* DFF* DHL* DLL* SDFL* ICG*}

# floorplan
# 504 rows of 0.27 um. The partitions stand eight rows inside the north and south edges, and
# those strips hold the top's port buffers. Each side's two partitions have a repeater channel
# between them, and the column lies between the two sides.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set row_count 504
set edge_strip [expr {8 * $row_height}]
set channel_width 10.0
set column_width 165.0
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

# placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.62

# repair
# scan_en and scan_mode are constant in both modes, so repair leaves their nets unbuffered
# unless the layout tool is told otherwise; tools/ gives that option in REPAIR_DESIGN_ARGS.
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]

# utilization over the column: the top's standard cells, taps and port buffers included, and
# the SRAMs, against the column's area
proc report_column_utilization {file} {
  global chan_master sram_master
  set block [ord::get_db_block]
  set cells 0.0
  set srams 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
      set srams [expr {$srams + $area}]
    } elseif {[$master getName] ne $chan_master} {
      set cells [expr {$cells + $area}]
    }
  }
  set chans [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $chan_master ? [$inst getName] : [continue]}
  }]]
  set west [[[$block findInst [lindex $chans 1]] getBBox] xMax]
  set east [[[$block findInst [lindex $chans 2]] getBBox] xMin]
  set column [expr {[ord::dbu_to_microns [expr {$east - $west}]] * [ord::dbu_to_microns [[$block getDieArea] dy]]}]
  set out [open $file w]
  puts $out [format "standard cells %.1f um2, SRAMs %.1f um2, column %.1f um2, utilization %.1f%%" \
    $cells $srams $column [expr {100 * ($cells + $srams) / $column}]]
  close $out
}
