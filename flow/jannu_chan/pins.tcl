# jannu_chan pin placement

source flow/common/pins.tcl

set die_height [expr {$row_count * $row_height}]

# DFI edges
# Bit i of the write and read data sits at the same x on both edges, so every lane runs
# straight from controller to PHY. Each pseudo-channel's command, enable and valid pins
# form a group at the middle of the edge, between data bits 143 and 144.
proc dfi_edge_order {prefix} {
  set write [bus_bits ${prefix}_wrdata]
  set read [bus_bits ${prefix}_rddata]
  set row [bus_bits ${prefix}_row]
  set col [bus_bits ${prefix}_col]
  set order {}
  for {set i 0} {$i < 144} {incr i} {
    lappend order [lindex $write $i] [lindex $read $i]
  }
  foreach pc {0 1} {
    lappend order {*}[lrange $row [expr {24 * $pc}] [expr {24 * $pc + 23}]]
    lappend order {*}[lrange $col [expr {24 * $pc}] [expr {24 * $pc + 23}]]
    lappend order ${prefix}_wrdata_en\[$pc\] ${prefix}_rddata_en\[$pc\] ${prefix}_rddata_valid\[$pc\]
  }
  for {set i 144} {$i < 288} {incr i} {
    lappend order [lindex $write $i] [lindex $read $i]
  }
  return $order
}

set dfi_tracks [free_tracks $dfi_pin_layer x 1.0 [expr {$die_width - 1.0}] 0.048]
spread_pins [dfi_edge_order mc_dfi] $dfi_tracks $dfi_pin_layer $die_height x {0.024 0.192}
spread_pins [dfi_edge_order phy_dfi] $dfi_tracks $dfi_pin_layer 0 x {0.024 0.192}

# column edge
# The clocks take the middle of the edge, four tracks apart. The other pins stand on every
# second track, outward from the clocks, with the broadcast and status above and the records below.
set column_tracks [free_tracks $column_pin_layer y 1.0 [expr {$die_height - 1.0}] 0.0]
set middle 0
foreach track $column_tracks {
  if {abs($track - $die_height / 2) < abs([lindex $column_tracks $middle] - $die_height / 2)} {
    set middle [lsearch -exact $column_tracks $track]
  }
}
stack_pins {ck_qtr ck_dfi ck_half} $column_tracks [expr {$middle - 4}] 4 $column_pin_layer $die_width {0.192 0.024}

set above [list rst_n bc_valid {*}[bus_bits bc_op] {*}[bus_bits chan_id] st_rvalid {*}[bus_bits st_rdata] \
  {*}[bus_bits st_done_tag] {*}[bus_bits st_busy] {*}[bus_bits st_fail] \
  scan_en {*}[bus_bits scan_in] {*}[bus_bits scan_out]]
stack_pins $above $column_tracks [expr {$middle + 8}] 2 $column_pin_layer $die_width {0.192 0.024}

set below [list fr_ready fr_valid {*}[bus_bits fr_data]]
stack_pins $below $column_tracks [expr {$middle - 8}] -2 $column_pin_layer $die_width {0.192 0.024}
