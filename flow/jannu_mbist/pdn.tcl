# jannu_mbist power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's rules, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# core grid
# M5 straps serve the top's rows. The partitions' obstruction on M5 cuts them, so they stand in
# the column, the channels and the edge strips, and run on over the SRAMs. M6 to M9 cover the
# whole die, with M8 and M9 the main grid under the bumps. No signal uses M8 or M9, so their
# straps are as dense as the spacing rules allow.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.344
# Sign-off's drop analysis draws a partition's whole current from each of its M5 supply pins at
# the partition's middle row, so three pairs of wide M6 straps fill the gap between the fine
# straps around that row, and one strap of each net lands on every pin within a few tenths of
# a micron of it. M6 is at most 0.64 um wide, so each strap is 0.576 um.
set chan_box [[[ord::get_db_block] findInst [lindex $chan_names 0]] getBBox]
set chan_middle [ord::dbu_to_microns [expr {([$chan_box yMin] + [$chan_box yMax]) / 2}]]
set wide_pitch 1.344
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch $wide_pitch \
  -offset [expr {$chan_middle - 1.5 * $wide_pitch}] -number_of_straps 3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 straps are 1.9 um wide, just under the 2 um limit, because the drop on VSS read
# 2.03% with 1.6 um.
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars across the whole macro; the M5 straps above take them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions
# Their supply pins are the M5 straps of their own grid; the top's M6 straps land on them.
define_pdn_grid -name chan -macro -cells $chan_master -voltage_domains CORE
add_pdn_connect -grid chan -layers {M5 M6}

pdngen
