# jannu_chan flow settings

set top jannu_chan
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_ROOT)
set_thread_count 8

source flow/common/kit.tcl
source flow/common/timing.tcl
# Stages behind the tree repair hold at FF too, and set corners before this file.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  read_kit_corners $platform {R L SL} $corners
} else {
  read_kit $platform {R L SL} $corners
}

# cells for repair
# Hold buffers stay out until hold is repaired after the tree, and plain flops, latches and
# clock gates are never made by the layout.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* HB* DFF* DHL* DLL* SDFL* ICG*}

# floorplan
# The die is 476 rows of 0.27 um high (128.52 um), which the top's die height rests on. Its
# width is sized for 68% at the end of the flow. The signed-off layout of release 1.1 held
# 10,769 um2 of cells, taps included (68.6%), and the spare groups add about 92 um2, so
# 10,861 / 0.686 = 15,833 um2, and over 128.52 um that is 123.2 um, or 2282 sites of 0.054 um
# (123.228 um).
set die_width 123.228
set row_height 0.27
set row_count 476
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
# M1 carries the cell pins and the rails, so signal wires start on M2. M6 and M7 over the
# partition belong to the top, which crosses it there to reach the outer copies.
proc apply_routing_layers {} {
  set_routing_layers -signal M2-M5 -clock M2-M5
}
set dfi_pin_layer M5
set column_pin_layer M4

# extraction for timing
# With its default reach the layout tool's extraction read 10% more wire capacitance than
# sign-off's on the routed partition (20% on nets of M2 and M3 alone), which cost the long
# setup paths 5 to 7 ps at SS. Neighbours one layer above and below and two tracks aside
# brought it to 3% (8% on M2 and M3) and those paths within 3 ps.
set extraction_args [list -ext_model_file $platform/rcx_patterns.rules -context_depth 1 -cc_model 2]

# constraints of a mode, with the top's clock latency at our pins
# Sign-off refuses a source latency on a port or on a generated clock, so the SDCs can't carry
# the offsets that the top's trees give our ck_half and ck_qtr pins. The flow's sessions add
# them after the SDC, so that the trees and the hold repair see the links between the three
# clocks as flat timing sees them. A session with both corners takes the figures of SS+FF.
# Shift hold takes the top's early and late trees apart, as flat timing does, because its
# chain links between the trees read +0.1 ps flat at FF without them. Func takes the midway
# offsets for hold too: its links read +5.1 ps flat without them, and with the trees apart
# the func repair padded 1,200 more links, which took the partition past its utilization.
# Only the func ECO round at FF takes the trees apart, to pad the few links under the flat bar.
proc read_constraints {mode {func_hold setup}} {
  read_sdc constraints/jannu_chan/$mode.sdc
  source constraints/jannu_chan/clock_latency.tcl
  set corner [expr {[llength $::corners] > 1 ? "SS+FF" : $::corners}]
  set hold_figures [expr {$mode eq "shift" ? "hold" : $func_hold}]
  foreach pin {ck_half ck_qtr} {
    set clock [expr {$mode eq "func" ? $pin : "scan_clk"}]
    foreach {check analysis} [list setup -max $hold_figures -min] {
      foreach side {early late} {
        set_clock_latency -source $analysis -$side $source_latency($mode,$corner,$pin,$check,$side) \
          -clock $clock [get_ports $pin]
      }
    }
  }
}

# placement
set place_density 0.74
# Hold is repaired with margin for routed wires and for a copy in flat timing at the top,
# where hold inside the partition read up to 6 ps worse than in the partition alone.
set hold_margin 10
# Chain links between the partition's clock domains see the top's trunk mismatch in shift,
# which read 6 ps of hold in flat timing beyond the partition's own figure.
set shift_hold_margin 20
# scan_en is held by case analysis in both modes, and repair buffers its net only when the
# layout tool is told so; the option comes from REPAIR_DESIGN_ARGS (tools/tools.mk).
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : {}}]
set utilization_limit 0.75

# spare groups
# A checkerboard lattice reaches as far as its pitch, so 16 um leaves 4 um of the 20 um reach
# for legalization. The groups that close the gaps are placed 1 um inside the reach, for
# what the later stages' legalization moves. A lattice point is dropped when no free spot lies
# within 4 um of it.
set spare_pitch 16.0
set spare_reach 20.0
set spare_cover_reach 19.0
set spare_edge_margin 4.0
set spare_snap 4.0

# fill
# Every row is filled, with the tap cells kept. Plain fill only, since decaps would count
# as cells of the layout. Each threshold's implant needs fill of its own flavour.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
