# jannu_chan flow settings

set top jannu_chan
set platform $::env(PLATFORM_DIR)
set build $::env(STAGE_ROOT)
set_thread_count 8

source flow/common/kit.tcl
source flow/common/timing.tcl
read_kit $platform {R L SL} SS

# cells for repair
# Hold buffers stay out until hold is repaired after the tree, and plain flops, latches and
# clock gates are never made by the layout.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* HB* DFF* DHL* DLL* SDFL* ICG*}

# floorplan
# The die is 488 rows of 0.27 um high. The top places the four copies on a 120 um pitch
# with 10 um channels between them.
set die_width 120.0
set row_height 0.27
set row_count 488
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

# placement
set place_density 0.74
set utilization_limit 0.75
