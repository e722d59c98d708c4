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

# Hold repair may take the kit's hold buffers, which give more delay per area than BUFx2
# (HB1xp67 is 0.058 um2 against 0.073), and only hold repair. With HB1xp67 alone the repair
# needed 2,000 more cells.
proc repair_hold {args} {
  unset_dont_use {HB*}
  repair_timing -hold {*}$args
  set_dont_use {HB*}
}

# The hold buffers present after a repair, by name, for the area budget by stage.
proc write_hold_list {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $out
}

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

# constraints of a mode
# The func SDC carries the top's trunk offsets on ck_half and ck_qtr itself, and picks them by
# the corners loaded here.
proc read_constraints {mode} {
  read_sdc constraints/jannu_chan/$mode.sdc
}

# placement
set place_density 0.74
# Hold is repaired with margin for routed wires and for a copy in flat timing at the top,
# where hold inside the partition read up to 6 ps worse than in the partition alone.
set hold_margin 10
# In shift the chains change clock tree only through lockup latches, so a chain link sees
# only its own tree, with the top's trunk common to both ends. The tree stage keeps 10 ps for
# the routed wires, and the shift ECO round aims at the flat-against-partition gap of
# same-tree links plus the 5 ps that flat timing wants.
set shift_hold_margin 10
set shift_eco_margin 11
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
