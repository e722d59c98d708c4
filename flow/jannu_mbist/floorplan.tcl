# jannu_mbist floorplan: die, partitions, SRAM rows, taps, grid and pins

source flow/jannu_mbist/setup.tcl

read_verilog $build/synth/$top.v
link_design $top
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl

proc insts_of {master} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
  }
}

proc master_size {master} {
  set db [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$db getWidth]] [ord::dbu_to_microns [$db getHeight]]
}

lassign [master_size $chan_master] chan_width chan_height
lassign [master_size $sram_master] sram_width sram_height

# die
# The column is sized for 62%. The signed-off layout of the frozen RTL placed 3,590 um2 of the
# top's cells in it, taps included, beside 13 SRAMs of 702.2 um2, so with 492 rows (132.84 um)
# it is (3,590 + 9,129) / (0.62 x 132.84) = 154.43 um wide. That must still hold the north SRAM
# row: seven SRAMs of 16.72 um, each with its own 4 um pin channel, and 1 um between the
# microcode store and the east log, whose backs would otherwise face each other closer than
# the M4 spacing. With partitions of 123.228 um, 4 x 123.228 + 2 x 10 + 154.43 = 667.34 um,
# rounded up to whole sites; the column takes what the rounding adds. The die is then 5.02 to 1.
set column_cells_area 3590.0
set column_utilization 0.62
set srams_in_row 7
set sram_gap 1.0
set die_height [expr {$row_count * $row_height}]
set sram_count [llength [insts_of $sram_master]]
set column_width [expr {($column_cells_area + $sram_count * $sram_width * $sram_height) / ($column_utilization * $die_height)}]
set row_width [expr {$srams_in_row * ($sram_width + $pin_channel) + $sram_gap}]
if {$column_width < $row_width} {
  error "a column of $column_width um can't hold the north SRAM row of $row_width um"
}
set die_sites [expr {int(ceil((4 * $chan_width + 2 * $channel_width + $column_width) / $site_width - 1e-6))}]
set die_width [expr {$die_sites * $site_width}]
set column_width [expr {$die_width - 4 * $chan_width - 2 * $channel_width}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl

# partitions
# West to east: u_chan0 and u_chan1 face the column with their east edge as drawn, u_chan2 and
# u_chan3 are mirrored so that theirs faces it too.
set column_west [expr {2 * $chan_width + $channel_width}]
set column_east [expr {$column_west + $column_width}]
set chan_x [list 0.0 [expr {$chan_width + $channel_width}] $column_east \
  [expr {$column_east + $chan_width + $channel_width}]]
set chan_orient {R0 R0 MY MY}
set chan_names [lsort [lmap inst [insts_of $chan_master] { $inst getName }]]
foreach name $chan_names x $chan_x orient $chan_orient {
  place_macro -macro_name $name -location [list $x $edge_strip] -orientation $orient
}

# place_macro snaps to the track grid, which can widen a repeater channel past its 10 um.
# The eastern partition of each pair is then moved west until the channel fits.
foreach {west east} [list [lindex $chan_names 0] [lindex $chan_names 1] [lindex $chan_names 2] [lindex $chan_names 3]] \
        east_orient {R0 MY} {
  set west_edge [ord::dbu_to_microns [[[[ord::get_db_block] findInst $west] getBBox] xMax]]
  for {set try 0} {$try < 8} {incr try} {
    set east_x [ord::dbu_to_microns [[[[ord::get_db_block] findInst $east] getBBox] xMin]]
    if {$east_x - $west_edge <= $channel_width + 1e-6} {
      break
    }
    [[ord::get_db_block] findInst $east] setPlacementStatus PLACED
    place_macro -macro_name $east -location [list [expr {$east_x - 0.1}] $edge_strip] -orientation $east_orient
  }
}

# place_macro puts each partition on the track grid, so the column's edges are read back.
set column_west [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $chan_names 1]] getBBox] xMax]]
set column_east [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $chan_names 2]] getBBox] xMin]]

# SRAM rows
# The logs of channels 0 and 1 stand in the west half of the column, north and south, and those
# of channels 3 and 2 in the east half, on the side where their records arrive. Banks 0 and 1
# of a log are a back-to-back pair, and bank 2 faces bank 1 across a double pin channel. The
# east half is the mirror image.
set sram_north [expr {$die_height - $edge_strip - $sram_height}]
set sram_south $edge_strip
set half_offsets [list $pin_channel [expr {$pin_channel + $sram_width}] \
  [expr {3 * $pin_channel + 2 * $sram_width}]]
set half_orient {R0 MY R0}
set log_row {0 north 1 south 2 south 3 north}
set log_side {0 west 1 west 2 east 3 east}

set ucode {}
foreach inst [insts_of $sram_master] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[string match $ucode_pattern $plain]} {
    set ucode $name
    continue
  }
  if {![regexp $log_regexp $plain -> channel bank]} {
    error "SRAM $name is neither the microcode store nor a log"
  }
  set y [expr {[dict get $log_row $channel] eq "north" ? $sram_north : $sram_south}]
  set offset [lindex $half_offsets $bank]
  set orient [lindex $half_orient $bank]
  if {[dict get $log_side $channel] eq "west"} {
    set x [expr {$column_west + $offset}]
  } else {
    set x [expr {$column_east - $offset - $sram_width}]
    set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# The microcode store sits in the middle of the north row with its pins to the west. It is
# centred together with its pin channel, which then just clears bank 2 of the west log.
set ucode_x [expr {($column_west + $column_east - $sram_width + $pin_channel - $sram_gap) / 2}]
place_macro -macro_name $ucode -location [list $ucode_x $sram_north] -orientation R0

# Snapping to the grid must leave every SRAM its pin channel and no overlap.
set row_boxes {}
foreach inst [insts_of $sram_master] {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set channel [ord::microns_to_dbu $pin_channel]
  lappend row_boxes [list [$box yMin] [expr {$west ? [$box xMin] - $channel : [$box xMin]}] \
    [expr {$west ? [$box xMax] : [$box xMax] + $channel}] [$inst getName]]
}
set row_boxes [lsort -integer -index 0 [lsort -integer -index 1 $row_boxes]]
foreach a $row_boxes b [lrange $row_boxes 1 end] {
  if {$b eq "" || [lindex $a 0] != [lindex $b 0]} continue
  if {[lindex $b 1] < [lindex $a 2] - 1} {
    error "SRAM [lindex $b 3] or its pin channel overlaps [lindex $a 3]"
  }
}

foreach inst [concat [insts_of $chan_master] [insts_of $sram_master]] {
  $inst setPlacementStatus FIRM
}

# pin channel keep-outs
# Global placement leaves the pin channels to the SRAM pins' routes and to the hold buffers that
# repair puts beside them later. They are soft, because the channels' rows end in fixed end
# caps, and a partial one can't be soft too.
foreach inst [insts_of $sram_master] {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set x0 [expr {$west ? [$box xMin] - [ord::microns_to_dbu $pin_channel] : [$box xMax]}]
  set x1 [expr {$x0 + [ord::microns_to_dbu $pin_channel]}]
  set keepout [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setSoft
}

# SRAM halos
# Only the edge that faces the logic band gets one. The rows of the edge strips run on beside
# every macro, so tapcell keeps no halo of its own, and these are soft: the end caps that
# tapcell puts at the cut rows stand inside them.
foreach inst [insts_of $sram_master] {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  if {[$box yMin] > [ord::microns_to_dbu [expr {$die_height / 2}]]} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
  $blockage setSoft
}

# taps
# Rows are cut a little way clear of every macro. A rail that ends on a macro's edge, or runs
# along it, touches the obstruction there and is a short to the router; one that ends a few nm
# short of it breaks the spacing rule. The strips keep seven full rows beside the partitions.
set macro_row_gap 0.1
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_gap -halo_width_y $macro_row_gap

# clock unit
# The root muxes and the three divider gates stand at the centre of the column at mid-height,
# where the trunks to all four partitions start with equal length. The gates are one cell type
# side by side, the ck_dfi mux just below them on the side of the ck_dfi pin and the ck_cfg mux
# above, towards the configuration pins. They go in after the taps and step east past any tap
# in their row.
proc place_side_by_side {names x y} {
  set block [ord::get_db_block]
  set at [ord::microns_to_dbu $x]
  set row_y [ord::microns_to_dbu $y]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $at && [$box xMax] > $at} {
      set orient [$row getOrient]
      set site [[$row getSite] getWidth]
    }
  }
  set width 0
  foreach name $names {
    incr width [[[$block findInst $name] getMaster] getWidth]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isCore] || [$box yMin] != $row_y} continue
    if {[$box xMax] > $at && [$box xMin] < $at + $width} {
      set at [expr {([$box xMax] + $site - 1) / $site * $site}]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    incr at [[$inst getMaster] getWidth]
  }
}

set gate_names [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match $clock_unit.u_gate_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set gate_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $gate_names 0]] getMaster] getWidth]]
set centre_x [expr {round(($column_west + $column_east - [llength $gate_names] * $gate_width) / 2 / $site_width) * $site_width}]
set centre_row [expr {$row_count / 2}]
place_side_by_side $gate_names $centre_x [expr {$centre_row * $row_height}]
place_side_by_side [list $clock_unit.u_mux_dfi.u_select_inv $clock_unit.u_mux_dfi.u_mux] $centre_x \
  [expr {($centre_row - 1) * $row_height}]
place_side_by_side [list $clock_unit.u_mux_cfg.u_select_inv $clock_unit.u_mux_cfg.u_mux] $centre_x \
  [expr {($centre_row + 1) * $row_height}]

source flow/jannu_mbist/pdn.tcl
source flow/jannu_mbist/pins.tcl

report_design_area
save_stage $build/floorplan $top
report_column_utilization $build/floorplan/utilization.rpt
