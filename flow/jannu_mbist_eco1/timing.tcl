# jannu_mbist_eco1 timing of a routed layout in one mode and corner, with the held outputs' paths

set corners $::env(CORNER)
source flow/jannu_mbist/setup.tcl

set mode $::env(MODE)
set report_dir $::env(TIMING_DIR)
read_db $::env(TIMING_DB)
source $platform/setRC.tcl
apply_routing_layers
extract_parasitics -for_timing {*}$extraction_args
set ::clock_tree_built 1
time_port_delays_as_signoff
read_sdc $::env(TIMING_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set suffix ${mode}_$corners
clock_summary $report_dir/clocks_$suffix.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $report_dir/paths_$suffix.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/hold_$suffix.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$suffix.rpt

# held outputs by group
set held_groups {
  phy_op {ch*_phy_dfi_row[21] ch*_phy_dfi_row[22] ch*_phy_dfi_row[23] ch*_phy_dfi_row[45] ch*_phy_dfi_row[46] ch*_phy_dfi_row[47]
          ch*_phy_dfi_col[21] ch*_phy_dfi_col[22] ch*_phy_dfi_col[23] ch*_phy_dfi_col[45] ch*_phy_dfi_col[46] ch*_phy_dfi_col[47]}
  phy_enable {ch*_phy_dfi_wrdata_en[*] ch*_phy_dfi_rddata_en[*]}
  mc_valid {ch*_mc_dfi_rddata_valid[*]}
  cfg {cfg_in_ready cfg_out_valid}
  scan_out {scan_out[*]}
}

set path_delay [expr {$corners eq "FF" ? "min" : "max"}]
set block [ord::get_db_block]

proc wire_length {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  ord::dbu_to_microns [[$net getWire] getLength]
}

set out [open $report_dir/held_$suffix.tsv w]
puts $out [join {group port slack_ps start cells wire_ps wire_um port_buffer port_buffer_ps} "\t"]
foreach {group patterns} $held_groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set ends [find_timing_paths -path_delay $path_delay -to $port]
    if {![llength $ends] || [get_property [lindex $ends 0] slack] eq "INF"} {
      # a port that the case holds reads as its constant
      set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
      puts $out [join [list $group $name [expr {$value in {0 1} ? "constant_$value" : "untimed"}] - - - - - -] "\t"]
      continue
    }
    set end [lindex $ends 0]
    set points [$end points]
    set start [get_full_name [[lindex $points 0] pin]]

    # cells between the start and the port, each with its own delay
    set cells {}
    set wire 0.0
    set length 0.0
    set last_out [lindex $points 0]
    foreach {in_point out_point} [lrange $points 1 end] {
      set in_pin [$in_point pin]
      set wire [expr {$wire + [$in_point arrival] - [$last_out arrival]}]
      set length [expr {$length + [wire_length [get_full_name [get_nets -of_objects [$last_out pin]]]]}]
      if {$out_point eq ""} break
      set inst [$in_pin instance]
      set master [get_property $inst ref_name]
      set delay [expr {[$out_point arrival] - [$in_point arrival]}]
      lappend cells [list [get_full_name $inst] $master [format %.1f [expr {$delay * 1e12}]]]
      set last_out $out_point
    }
    lassign [lindex $cells end] buffer buffer_master buffer_delay
    set inner [lmap cell [lrange $cells 0 end-1] {join $cell :}]
    puts $out [join [list $group $name [format %.1f [expr {[get_property $end slack]}]] $start \
      [expr {[llength $inner] ? [join $inner " "] : "-"}] [format %.1f [expr {$wire * 1e12}]] [format %.0f $length] \
      "$buffer:$buffer_master" $buffer_delay] "\t"]
  }
}
close $out
