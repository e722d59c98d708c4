# jannu_mbist scan chains, stitched by location after placement

source flow/jannu_mbist/setup.tcl
source flow/common/spares.tcl
source flow/common/scan_chains.tcl

read_db $build/place/$top.odb
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl
apply_routing_layers

set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set chan_names {u_chan0 u_chan1 u_chan2 u_chan3}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net that a chain input drives: behind its port buffer if it has one.
proc port_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      return [net_of [[$iterm getInst] findITerm Y] ${port}_buffered]
    }
  }

  # The netlist leaves scan_in unread, so placement gave it no port buffer.
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] ${name}_port]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm Y] connect $out
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {min([$box yMin], [[$block getDieArea] yMax] - [ord::microns_to_dbu 1.0])}]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  return $out
}

# Ties and buffers left without a load go, and so do the nets they drove.
proc sweep_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next NULL
    if {$driver ne ""} {
      set name [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|HB)} $name]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Moves a load pin off its tie or constant net onto the chain.
proc join_chain {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    sweep_dead $old
  }
  $iterm connect $net
}

# A lockup latch closes a segment: it holds the segment's last bit through the high phase of
# its clock, so the next segment may be clocked later than this one by up to half a period.
proc add_lockup {name data_net clock_net x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $latch setPlacementStatus PLACED
  return $out
}

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# top segments by clock tree
# In shift the root muxes put scan_clk on every trunk, and the top's flops hang on four of them:
# the ck_dfi, ck_half and ck_qtr divider gates and the ck_cfg mux. Each chain's top segment takes
# the flops of one trunk after another and changes trunk only where one runs out, each time
# through a lockup latch. Inside a trunk the pieces are vertical slices, west to east, and each
# piece is walked in a serpentine of 5 um bands from the north edge, where scan_in enters.
set spares [read_spare_list $build/place/spares.txt]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} continue
  lappend flops $inst
}
set trunks [lmap gate {u_gate_dfi u_gate_half u_gate_qtr} {format "%s.%s.u_icg" $clock_unit $gate}]
lappend trunks $clock_unit.u_mux_cfg.u_mux
set groups [flops_by_tree $flops $trunks [list $clock_unit.u_mux_dfi.u_mux $clock_unit.u_mux_cfg.u_mux]]
set pieces [chain_pieces $groups $chain_count 1]
set band [ord::microns_to_dbu 5.0]
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set orders {}
  foreach piece [lindex $pieces $chain] {
    set keyed [lmap inst [lindex $piece 1] {
      lassign [$inst getLocation] x y
      set row [expr {-$y / $band}]
      list $inst [expr {$row % 2 ? -$x : $x}] $row
    }]
    lappend orders [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $flop 0}]
  }

  # A chain must not end on a synchronizer's first stage, whose input is asynchronous in
  # function: such a flop moves to the front of its piece.
  set ordered [lindex $orders end]
  while {[regexp {stage_q\[0\]} [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  lset orders end $ordered
  lappend segments $orders
}

# stitching
# Each chain runs scan_in, its top segment, then chain i of u_chan0 to u_chan3 in floorplan
# order, and ends on scan_out through its gate. Every segment ends on a lockup latch: the top's on the clock
# of its last flop, a partition's on the top's ck_qtr net, which the tree balances to the
# partitions' own sinks.
set qtr_net [[[$block findInst $clock_unit.u_gate_qtr.u_icg] findITerm GCLK] getNet]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [port_input_net scan_mode]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_input_net "scan_in\[$chain\]"]
  set change 0
  foreach order [lindex $segments $chain] {
    if {$change > 0} {
      lassign [center_of [$last findITerm CLK]] x y
      set net [add_lockup scan_lockup_${chain}_tree_$change $net [[$last findITerm CLK] getNet] $x $y]
      incr lockups
    }
    foreach inst $order {
      join_chain [$inst findITerm SI] $net
      set net [net_of [$inst findITerm QN] [$inst getName]_qn]
    }
    set last [lindex $order end]
    incr change
  }
  lassign [center_of [$last findITerm CLK]] x y
  set net [add_lockup scan_lockup_${chain}_top $net [[$last findITerm CLK] getNet] $x $y]
  incr lockups

  foreach chan $chan_names {
    set chan_inst [$block findInst $chan]
    join_chain [$chan_inst findITerm "scan_in\[$chain\]"] $net
    set out_pin [$chan_inst findITerm "scan_out\[$chain\]"]
    set data [net_of $out_pin ${chan}_scan_out_$chain]
    lassign [pin_center $out_pin] x y
    set net [add_lockup scan_lockup_${chain}_$chan $data $qtr_net $x $y]
    incr lockups
  }

  # scan_out: behind its port buffer, whose input the netlist ties low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_buffer $driver]} {
    error "scan_out\[$chain\] has no port buffer"
  }

  # The chain reaches the port through an AND with scan_mode, so that scan_out stays at 0 in
  # function, as the RTL's tie does.
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$driver getLocation]
  $gate setPlacementStatus PLACED
  join_chain [$driver findITerm A] $gated
}
puts "scan chains: $chain_count chains, [llength $flops] top flops, $lockups lockup latches"

# The long wires between segments and scan_en get buffers, then everything is legalized.
estimate_parasitics -placement
repair_design {*}$repair_design_args

# scan_mode is held by case analysis in both modes, which hides its nets from repair, but it
# switches on every entry to and exit from test mode and drives 82 hold gates across the die.
# Its tree is repaired once more with the case lifted, with a fifth of the limits kept for the
# routed wires.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_design_args
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement
global_connect

file mkdir $build/chains
set out [open $build/chains/chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [concat {*}[lindex $segments $chain]]
  set counts [lmap piece [lindex $pieces $chain] {format "%s %d" [lindex $piece 0] [llength [lindex $piece 1]]}]
  puts $out [format "chain %d: %d top flops (%s), %d changes of trunk, first %s, last %s, then u_chan0 to u_chan3" \
    $chain [llength $segment] [join $counts ", "] [expr {[llength [lindex $pieces $chain]] - 1}] \
    [[lindex $segment 0] getName] [[lindex $segment end] getName]]
}
close $out

report_design_area
save_stage $build/chains $top
