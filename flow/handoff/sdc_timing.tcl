# worst slack of one level in one mode at one corner, by clock and by port group, with the
# project's SDC on the final layout (SIDE=project) or with the hand-off's SDC on the hand-off
# folder alone (SIDE=handoff)

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set report $::env(REPORT)
set suffix [string tolower $corner]
set copies {u_chan0 u_chan1 u_chan2 u_chan3}
file delete $report
# The partition's func SDC takes its clock offsets at the corner that sign-off names.
set ::env(SIGNOFF_CORNER) $corner

# project side
# The top is timed flat as flow/checks/flat_design.tcl reads it, with the references that the
# top alone chose.
if {$side eq "project"} {
  if {$level eq "jannu_mbist"} {
    source flow/checks/flat_design.tcl
  } else {
    source flow/common/kit.tcl
    read_kit $platform {R L SL} $corner
    read_def $::env(CHAN_FINAL)/jannu_chan.def
    read_spef $::env(CHAN_SPEF_$corner)
    set sdc constraints/jannu_chan/$mode.sdc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
}

# hand-off side: the kit's libraries, then only files of the hand-off folder
if {$side eq "handoff"} {
  set handoff [file normalize $::env(HANDOFF_DIR)]
  source flow/common/kit.tcl
  read_kit $platform {R L SL} $corner
  read_verilog $handoff/jannu_chan.v
  if {$level eq "jannu_mbist"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $handoff/jannu_mbist.v
    link_design -hier jannu_mbist
    read_spef $handoff/jannu_mbist_$suffix.spef
    foreach copy $copies {
      read_spef -path $copy $handoff/jannu_chan_$suffix.spef
    }
  } else {
    link_design jannu_chan
    read_spef $handoff/jannu_chan_$suffix.spef
  }
  set sdc $handoff/${level}_${mode}_$suffix.sdc

  # guard
  # The SDC must stand alone. It may source no file outside the hand-off folder, and each
  # command that it runs itself must be an SDC command or one of the few Tcl commands below.
  # Nothing here sets the clocks propagated, so the SDC must do that too. The ECO level's shift
  # SDC counts the address bits of each command half in a for loop.
  set tcl_commands {set expr if foreach for incr list llength lindex lappend concat source}
  set sdc_commands {
    current_design current_instance set_hierarchy_separator set_units
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
    get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
    set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
  }
  set allowed [concat $tcl_commands $sdc_commands]
  set refusal ""

  proc refuse {message} {
    if {$::refusal eq ""} {
      set ::refusal $message
    }
    error $message
  }

  # Only the commands that the SDC runs itself are checked. The tool's SDC commands run some
  # of their own steps at the top level too, so the steps inside them are let through. An
  # unknown command reaches the tool's handler under its own name.
  set inside 0

  proc enter_command {args} {
    incr ::inside
  }

  proc leave_command {args} {
    incr ::inside -1
  }

  proc check_step {command op} {
    if {[info level] != 1 || $::inside > 0} {
      return
    }
    if {[catch {lindex $command 0} name]} {
      refuse "the SDC runs a command that does not parse: $command"
    }
    if {$name eq "tcl_source" && $::passed} {
      set ::passed 0
      return
    }
    if {[regexp {(unknown|missing)$} $name]} {
      refuse "the SDC calls [lindex $command 1], which is no command here"
    }
    if {[string trimleft $name :] ni $::allowed} {
      refuse "the SDC calls $name, which is not a plain SDC command"
    }
  }

  rename source tcl_source
  set passed 0
  proc source {args} {
    set file [file normalize [lindex $args end]]
    if {[string first $::handoff/ $file] != 0} {
      refuse "the SDC sources $file, outside the hand-off folder"
    }
    set ::passed 1
    uplevel 1 [list tcl_source {*}$args]
  }

  foreach name {at_mean_arrival budget_reference mean_clock_arrival} {
    if {[info commands ::$name] ne ""} {
      error "$name is defined before the SDC is read"
    }
  }
  set traced [lmap name $sdc_commands {
    if {[info commands ::$name] eq ""} continue
    set name
  }]
  foreach name $traced {
    trace add execution $name enter enter_command
    trace add execution $name leave leave_command
  }
  trace add execution read_sdc enterstep check_step
  set failed [catch {read_sdc $sdc} message]
  trace remove execution read_sdc enterstep check_step
  foreach name $traced {
    trace remove execution $name enter enter_command
    trace remove execution $name leave leave_command
  }
  rename source {}
  rename tcl_source source
  if {$failed || $refusal ne ""} {
    set out [open $report w]
    puts $out "refused [expr {$refusal ne "" ? $refusal : $message}]"
    close $out
    error "the hand-off SDC $sdc was refused: $message"
  }
}

# reference pins
# The project's SDC keeps the words that the helper gave in its own variables, and the
# hand-off's SDC has them written out.
set references {}
if {$side eq "project"} {
  foreach name [info globals] {
    if {[array exists ::$name] || [catch {lsearch -exact [set ::$name] -reference_pin} at] || $at < 0} continue
    set words [set ::$name]
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    lappend references $clock [get_full_name [lindex [lindex $words $at+1] 0]]
  }
} else {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    lappend references $clock $pin
  }
}
set reference_pins {}
foreach {clock pin} $references {
  if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
    error "$clock counts from two references, [dict get $reference_pins $clock] and $pin"
  }
  dict set reference_pins $clock $pin
}

# port groups
if {$level eq "jannu_mbist"} {
  set channel ch*_
  set groups {
    cfg_in {input {cfg_in_data[*] cfg_in_valid cfg_out_ready}}
    cfg_out {output {cfg_in_ready cfg_out_data[*] cfg_out_valid}}
    reset {input {rst_n cfg_rst_n}}
  }
} else {
  set channel ""
  set groups {
    column_in {input {chan_id[*] bc_valid bc_op[*] fr_ready}}
    column_out {output {st_done_tag[*] st_busy[*] st_fail[*] st_rdata[*] st_rvalid fr_valid fr_data[*]}}
    reset {input {rst_n}}
  }
}
lappend groups \
  phy_in [list input [list ${channel}phy_dfi_rddata\[*\] ${channel}phy_dfi_rddata_valid\[*\]]] \
  phy_out [list output [lmap name {row col wrdata wrdata_en rddata_en} { set name ${channel}phy_dfi_$name\[*\] }]] \
  mc_in [list input [lmap name {row col wrdata wrdata_en rddata_en} { set name ${channel}mc_dfi_$name\[*\] }]] \
  mc_out [list output [list ${channel}mc_dfi_rddata\[*\] ${channel}mc_dfi_rddata_valid\[*\]]] \
  scan_in {input {scan_in[*]}} \
  scan_out {output {scan_out[*]}}

# A slack that no path sets is reported as none.
proc slack_text {values} {
  set worst none
  foreach value $values {
    if {![string is double -strict $value] || abs($value) >= 1e20} continue
    if {$worst eq "none" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

set rows {}
foreach {side_name title} {max setup min hold} {
  lappend rows [list design all $title [slack_text [list [worst_slack -$side_name]]]]
}
foreach clock [all_clocks] {
  foreach {side_name title} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side_name -to $clock -group_path_count 1 -endpoint_path_count 1]
    lappend rows [list clock [get_name $clock] $title [slack_text [lmap end $ends { get_property $end slack }]]]
  }
}
foreach {group definition} $groups {
  lassign $definition direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports] || [llength [lsearch -all -not [lmap port $ports { get_property $port direction }] $direction]]} {
    error "port group $group is empty or not all ${direction}s"
  }
  foreach {side_name title} {max setup min hold} {
    lappend rows [list ports $group $title [slack_text [lmap port $ports { get_property $port slack_$side_name }]]]
  }
}

set out [open $report w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "side $side"
puts $out "sdc $sdc"
dict for {clock pin} $reference_pins {
  puts $out "reference $clock $pin"
}
foreach row $rows {
  puts $out [join $row " "]
}
puts $out "end"
close $out
