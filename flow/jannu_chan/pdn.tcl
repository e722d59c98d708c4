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

# The rails end on the die edge, and pdngen gives them pin shapes there. Only the M5
# straps are to be the partition's supply pins, so the rest are taken off.
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
      if {$layers ne "M5"} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
