# jannu_mbist_eco1 test-mode holds on the released top's routed layout

source flow/jannu_mbist/setup.tcl
source flow/common/eco.tcl

read_db $::env(ECO_START)
source $platform/setRC.tcl
apply_routing_layers
extract_parasitics -for_timing {*}$extraction_args
set ::clock_tree_built 1
time_port_delays_as_signoff
read_sdc constraints/jannu_mbist_eco1/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set released [instance_masters]
set slack_released [worst_slacks]

# the released cells and places, against which the final layout is compared
file mkdir $build/holds
set out [open $build/holds/released_cells.tsv w]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
  }
}
close $out

# held outputs
# Each branch of scan_mode drives the gates of one group of ports: an inverter where the ports
# are held at 0 while scan_mode is high, a buffer for scan_out, which passes the chains only
# then. The south branches hold the PHY command ops and enables, the north ones the read valids.
set op_bits {21 22 23 45 46 47}
set held_branches {}
foreach chan {0 1 2 3} {
  set ports {}
  foreach bus {row col} {
    foreach bit $op_bits {
      lappend ports "ch${chan}_phy_dfi_${bus}\[$bit\]"
    }
  }
  foreach bus {wrdata_en rddata_en} {
    lappend ports "ch${chan}_phy_dfi_${bus}\[0\]" "ch${chan}_phy_dfi_${bus}\[1\]"
  }
  dict set held_branches south$chan [list INVx3_ASAP7_75t_R $ports]
  dict set held_branches north$chan [list INVx2_ASAP7_75t_R [list "ch${chan}_mc_dfi_rddata_valid\[0\]" "ch${chan}_mc_dfi_rddata_valid\[1\]"]]
}
dict set held_branches cfg {INVx2_ASAP7_75t_R {cfg_in_ready cfg_out_valid}}
dict set held_branches scan {BUFx2_ASAP7_75t_R {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}

# On the released layout every held port has 64 ps or more of setup at SS, which an RVT gate
# (about 35 ps) leaves positive, so no port buffer is resized. Where a hold buffer stands between
# the partition pin and the port buffer, the gate takes its place and about its delay, so hold
# at FF stays near the released figure.
set gate_master AND2x2_ASAP7_75t_R

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc plain_name {port} {
  string map {[ _ ] {}} $port
}

# the root of the branches, behind scan_mode's port buffer
# The branches reach every partition edge and the column, so they hang on a buffer of their own
# beside the port buffer, and the released net gains only that one load.
set scan_mode_buffer ""
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
    set scan_mode_buffer [$iterm getInst]
  }
}
if {$scan_mode_buffer eq ""} {
  error "holds: scan_mode has no port buffer"
}
set scan_mode_net [[$scan_mode_buffer findITerm Y] getNet]
set changed_nets [list $scan_mode_net]

# Fill goes now and is laid again at the end. The router follows the edits from here on.
remove_fillers
global_route -start_incremental

lassign [$scan_mode_buffer getLocation] x y
set root [new_cell BUFx4_ASAP7_75t_R eco1_scan_mode_drive_root $x $y]
set root_net [odb::dbNet_create $block eco1_scan_mode_root]
[$root findITerm A] connect $scan_mode_net
[$root findITerm Y] connect $root_net

# gates ahead of the port buffers
set removed_hold_buffers {}
dict for {branch setting} $held_branches {
  lassign $setting driver_master ports
  set branch_net [odb::dbNet_create $block eco1_scan_mode_$branch]
  set xs {}
  set ys {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "holds: no port $port"
    }
    set port_buffer [net_driver [$bterm getNet]]
    if {$port_buffer eq "NULL" || ![is_buffer $port_buffer]} {
      error "holds: $port has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set input_net [$buffer_input getNet]
    set name eco1_hold_[plain_name $port]
    set hold_buffer [net_driver $input_net]
    if {$hold_buffer ne "NULL" && [string match hold* [$hold_buffer getName]] && [is_buffer $hold_buffer]
        && [llength [$input_net getITerms]] == 2} {
      # the gate stands where the hold buffer stood and drives its net
      lassign [$hold_buffer getLocation] x y
      set orient [$hold_buffer getOrient]
      set data_net [[$hold_buffer findITerm A] getNet]
      lappend removed_hold_buffers "[$hold_buffer getName] [[$hold_buffer getMaster] getName] $port"
      odb::dbInst_destroy $hold_buffer
      set gate [new_cell $gate_master $name $x $y]
      $gate setOrient $orient
      set gated_net $input_net
    } else {
      lassign [$port_buffer getLocation] x y
      set data_net $input_net
      set gated_net [odb::dbNet_create $block ${name}_y]
      # Port buffers are kept from repair by dont_touch, which also bars this one move.
      set kept [$port_buffer isDoNotTouch]
      $port_buffer setDoNotTouch 0
      $buffer_input disconnect
      $buffer_input connect $gated_net
      $port_buffer setDoNotTouch $kept
      set gate [new_cell $gate_master $name $x $y]
    }
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $branch_net
    [$gate findITerm Y] connect $gated_net
    lappend changed_nets $data_net $gated_net
    lappend xs $x
    lappend ys $y
  }

  # the branch driver stands amid its gates
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set driver [new_cell $driver_master eco1_scan_mode_drive_$branch $x $y]
  [$driver findITerm A] connect $root_net
  [$driver findITerm Y] connect $branch_net
}

# placement
# Released cells are locked while the new ones are legalized, so none of them moves, and get
# their own status back afterwards.
set status {}
set places {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set moved {}
dict for {name location} $places {
  if {[[$block findInst $name] getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "holds: released cells moved: [lrange $moved 0 9]"
}
check_placement

# routing of the changed nets
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental {*}$global_route_args
detailed_route -output_drc $build/holds/drc.rpt -verbose 1
check_antennas

# fill
filler_placement $fillers
global_connect
check_placement

extract_parasitics -for_timing {*}$extraction_args
save_stage $build/holds $top
check_netlist_names
write_verilog $build/holds/$top.v
write_eco_report $build/holds/changes.rpt "jannu_mbist_eco1 holds against the released top, func at SS" \
  $released $slack_released [worst_slacks]
set out [open $build/holds/removed_hold_buffers.rpt w]
puts $out [join $removed_hold_buffers \n]
close $out
