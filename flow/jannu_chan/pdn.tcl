# jannu_chan power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The top feeds the straps from its M6 mesh. A pitch of 5.4 um keeps the rails' run to a
# strap under 2.7 um and leaves about 93% of the M5 tracks at the north and south edges to the DFI pins.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# The straps come out of pdngen 9 nm past the north and south edges, to cover the vias on
# the edge rails. They are cut back to the die, since the router counts metal outside it.
set block [ord::get_db_block]
set die [$block getDieArea]
set strap_layer [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} continue
      odb::dbSBox_create $swire $strap_layer [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}] STRIPE
      odb::dbSBox_destroy $box
    }
  }
}

# supply pins
# Each M5 strap becomes a pin of its net over the die's height, where the top's M6 grid
# lands on the partition.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
  puts "supply pins: $net_name has [llength [$bterm getBPins]] M5 pins"
}
