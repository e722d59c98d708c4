# jannu_mbist pin placement

source flow/common/pins.tcl

# Every port sits on an M7 track clear of the M7 straps. A DFI port takes the first free track
# from its partition pin eastwards, so its port buffer in the edge strip stands right above or
# below that pin, and the ports of an edge keep the partition's bit order.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_layer [[ord::get_db_tech] findLayer $port_layer]
set pin_depth 0.2
set pin_size [list [ord::dbu_to_microns [$pin_layer getWidth]] $pin_depth]
set north_y [expr {$die_height - $pin_depth / 2}]
set south_y [expr {$pin_depth / 2}]
set tracks [free_tracks $port_layer x 0.0 $die_width [ord::dbu_to_microns [expr {2 * [$pin_layer getPitch]}]]]

proc place_in_order {pins edge_y} {
  global tracks port_layer pin_size
  set index 0
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin name x
    while {$index < [llength $tracks] - 1 && [lindex $tracks $index] < $x} {
      incr index
    }
    place_pin -pin_name $name -layer $port_layer -location [list [lindex $tracks $index] $edge_y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# DFI, per channel: controller side north, PHY side south
set dfi_pins {north {} south {}}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ch(\d)_((mc|phy)_dfi_.*)$} $name -> channel pin side]} continue
  set iterm [[[ord::get_db_block] findInst u_chan$channel] findITerm $pin]
  set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
  dict lappend dfi_pins [expr {$side eq "mc" ? "north" : "south"}] [list $name $x]
}
place_in_order [dict get $dfi_pins north] $north_y
place_in_order [dict get $dfi_pins south] $south_y

# column, north edge
# West to east over the column's centre: scan ports, then clocks and resets, then the
# configuration stream, whose endpoint sits east of the clock unit. Four tracks apart.
set column_ports [concat \
  [bus_bits scan_in] [bus_bits scan_out] scan_en scan_mode \
  scan_clk ck_cfg rst_n cfg_rst_n \
  [bus_bits cfg_in_data] cfg_in_valid cfg_in_ready [bus_bits cfg_out_data] cfg_out_valid cfg_out_ready]
set column_centre [expr {($column_west + $column_east) / 2}]
set spread [expr {4 * [ord::dbu_to_microns [$pin_layer getPitch]]}]
set x [expr {$column_centre - ([lsearch $column_ports ck_cfg] + 0.5) * $spread}]
set column_pins {}
foreach name $column_ports {
  lappend column_pins [list $name $x]
  set x [expr {$x + $spread}]
}
place_in_order $column_pins $north_y

# ck_dfi, south edge at the column's centre, below the clock unit
place_in_order [list [list ck_dfi $column_centre]] $south_y
