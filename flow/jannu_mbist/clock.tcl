# jannu_mbist clock trunks and trees, then setup and hold repair in func at SS and FF

set corners {SS FF}
source flow/jannu_mbist/setup.tcl
source flow/common/clock_balance.tcl
source flow/jannu_mbist/trunks.tcl

read_db $build/chains/$top.odb
read_sdc constraints/jannu_mbist/func.sdc
source $platform/setRC.tcl
apply_routing_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set trunk_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_SL
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set chan_names {u_chan0 u_chan1 u_chan2 u_chan3}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name iterms} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

proc iterm_of {inst pin} {
  [[ord::get_db_block] findInst $inst] findITerm $pin
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The partition's own tree latency at one clock pin, from the clock tree path arcs of its
# timing view: the rising edge at the smallest input slew, midway between early and late.
proc internal_latency {clock corner} {
  set file [open $::chan_views/jannu_chan_[string tolower $corner].lib]
  set text [read $file]
  close $file
  if {![regexp -indices "pin *\\(\"?$clock\"?\\)" $text where]} {
    error "internal_latency: no pin $clock in the $corner view"
  }
  set next end
  if {[regexp -indices -start [lindex $where 1] {\spin *\(} $text after]} {
    set next [lindex $after 0]
  }
  set group [string range $text [lindex $where 0] $next]
  set values {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $group]
    set at [string first "cell_rise" $group $at]
    if {$at < 0 || ![regexp -start $at {values *\( *"([-0-9.eE]+)} $group -> value]} {
      error "internal_latency: no $kind clock tree path for $clock in the $corner view"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc mean_latency {pins clock corner} {
  mean_of [lmap pin $pins {pin_latency [get_pins $pin] $clock $corner}]
}

# Buffers go in front of a load pin, one at a time, until its latency has grown by the amount
# asked, within half a buffer. Returns the buffers added.
proc pad_pin {pin_path clock amount master x y name} {
  set start [pin_latency [get_pins $pin_path] $clock SS]
  set added 0
  set gained 0.0
  set step 0.0
  while {$gained + $step / 2 < $amount && $added < 40} {
    insert_buffer -load_pins [list $pin_path] -buffer_cell $master -location [list $x $y] \
      -buffer_name $name -net_name $name
    incr added
    estimate_parasitics -placement
    set now [expr {[pin_latency [get_pins $pin_path] $clock SS] - $start}]
    set step [expr {$now - $gained}]
    set gained $now
  }
  puts [format "pad %s: %d x %s, %.1f ps for %.1f asked" $pin_path $added $master $gained $amount]
  return $added
}

# clock ports
# Each clock port gets a strong buffer at its pin, since the root muxes sit at the column's
# centre, far from the pins.
foreach port {ck_dfi ck_cfg scan_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {[$box yMin] > [[$block getDieArea] yCenter] ? [ord::dbu_to_microns [$box yMin]] - 1.0 : 0.3}]
  insert_buffer -net $port -buffer_cell $trunk_buffer -location [list [ord::dbu_to_microns [$box xMin]] $y] \
    -buffer_name ${port}_port -net_name ${port}_port
}

# sinks of the top
# The three gates drive the partitions' clock pins and the top's own sinks. Those are taken
# off the gate nets here and hung on a trunk and a tap of their own.
set gates {ck_dfi u_gate_dfi ck_half u_gate_half ck_qtr u_gate_qtr}
set top_sinks {}
set srams {}
dict for {clock gate} $gates {
  set net [[iterm_of $clock_unit.$gate.u_icg GCLK] getNet]
  dict set top_sinks $clock {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $chan_master} {
      $iterm disconnect
    } elseif {[$master getName] eq $sram_master} {
      lappend srams $iterm $clock
      $iterm disconnect
    } else {
      dict lappend top_sinks $clock $iterm
    }
  }
}

# trunks
# From each gate at the column's centre, a root buffer beside it drives one trunk buffer at
# each column edge, so that the gate itself drives a short wire. It drives a
# leaf buffer beside the inner partition's clock pin and, over the inner partition on M6 and
# M7, one in the repeater channel beside the outer partition's pin. The three clocks take
# three adjacent rows, so their trunks match. Nets are named apart from the cells, because a
# Verilog netlist can't hold a wire and a cell of one name.
set column_west [ord::dbu_to_microns [[[$block findInst u_chan1] getBBox] xMax]]
set column_east [ord::dbu_to_microns [[[$block findInst u_chan2] getBBox] xMin]]
set channel_west [ord::dbu_to_microns [[[$block findInst u_chan0] getBBox] xMax]]
set channel_east [ord::dbu_to_microns [[[$block findInst u_chan3] getBBox] xMin]]
set gate_row [expr {$row_count / 2}]
set row_of {ck_dfi -1 ck_half 0 ck_qtr 1}
set leaves {}
dict for {clock gate} $gates {
  set y [expr {($gate_row + [dict get $row_of $clock]) * $row_height}]
  set west [new_buffer ${clock}_trunk_west $trunk_buffer [expr {$column_west + 1.0}] $y]
  set east [new_buffer ${clock}_trunk_east $trunk_buffer [expr {$column_east - 3.0}] $y]
  lassign [[$block findInst $clock_unit.$gate.u_icg] getLocation] gx gy
  set root [new_buffer ${clock}_trunk_root $trunk_buffer [ord::dbu_to_microns $gx] $y]
  [$root findITerm A] connect [[iterm_of $clock_unit.$gate.u_icg GCLK] getNet]
  set gate_net [new_net ${clock}_trunk [list [$root findITerm Y]]]
  [$west findITerm A] connect $gate_net
  [$east findITerm A] connect $gate_net
  foreach {side trunk chan x} [list west $west u_chan0 [expr {$channel_west + 1.0}] \
                                   west $west u_chan1 [expr {$column_west + 3.0}] \
                                   east $east u_chan2 [expr {$column_east - 5.0}] \
                                   east $east u_chan3 [expr {$channel_east - 3.0}]] {
    set leaf [new_buffer ${clock}_leaf_$chan $trunk_buffer $x $y]
    dict set leaves $clock $chan $leaf
    new_net ${clock}_$chan [list [$leaf findITerm Y] [iterm_of $chan $clock]]
  }
  foreach {side trunk} [list west $west east $east] {
    set outer [expr {$side eq "west" ? "u_chan0" : "u_chan3"}]
    set inner [expr {$side eq "west" ? "u_chan1" : "u_chan2"}]
    new_net ${clock}_branch_$side [list [$trunk findITerm Y] \
      [[dict get $leaves $clock $outer] findITerm A] [[dict get $leaves $clock $inner] findITerm A]]
  }
}

# taps for the top's own sinks
# Each gate drives a tap buffer beside it, and the tree is built below the tap.
set tap_nets {}
dict for {clock gate} $gates {
  set sinks [dict get $top_sinks $clock]
  if {![llength $sinks]} continue
  lassign [[$block findInst $clock_unit.$gate.u_icg] getLocation] gx gy
  set tap [new_buffer ${clock}_tap $trunk_buffer [ord::dbu_to_microns $gx] [expr {[ord::dbu_to_microns $gy] + 2 * $row_height}]]
  [$tap findITerm A] connect [$block findNet ${clock}_trunk]
  lappend tap_nets [[new_net ${clock}_top [concat [list [$tap findITerm Y]] $sinks]] getName]
}
lappend tap_nets [[[iterm_of $clock_unit.u_mux_cfg.u_mux Y] getNet] getName]
detailed_placement

# trees
# Only the tap nets get trees; the trunks stay as built. The SRAMs stay off, because the tree
# builder would put them on a macro tree of their own, far earlier than the flops.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers 0] -max_skew 15

# SRAM clocks
# Each SRAM gets a leaf buffer of its own at its clock pin, a copy of a leaf buffer of its
# clock on the same input net, so it sits at the flops' depth. The leaf is the one whose input
# net's driver is nearest the pin, since that wire is the new one. Hung straight on the
# nearest flop's leaf net, the north row's pins (at the die's top edge) all chose one leaf,
# four SRAMs and 60 um of wire on one buffer, and its 36 pins broke the clock slew limit.
set leaf_drivers {}
dict for {clock gate} $gates {
  dict set leaf_drivers $clock {}
  foreach sink [dict get $top_sinks $clock] {
    set driver [[[$sink getNet] getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL" || $driver in [dict get $leaf_drivers $clock]} continue
    set parent [[[$driver findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL"} {
      dict lappend leaf_drivers $clock $driver
    }
  }
}
set sram_index 0
foreach {iterm clock} $srams {
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e30
  foreach driver [dict get $leaf_drivers $clock] {
    lassign [[[[[$driver findITerm A] getNet] getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set sram_box [[$iterm getInst] getBBox]
  set pin_x [ord::dbu_to_microns [$box xCenter]]
  set x [expr {[$box xCenter] <= [$sram_box xCenter] ? $pin_x - 2.0 : $pin_x + 0.5}]
  set leaf [new_buffer ${clock}_sram_leaf_$sram_index [[$best getMaster] getName] $x [ord::dbu_to_microns [$box yCenter]]]
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  new_net ${clock}_sram_$sram_index [list [$leaf findITerm Y] $iterm]
  incr sram_index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# inner branches
# The leaf to the inner partition gets buffers until it is as late as the outer one at SS.
dict for {clock gate} $gates {
  foreach {outer inner} {u_chan0 u_chan1 u_chan3 u_chan2} {
    set difference [expr {[pin_latency [get_pins $outer/$clock] $clock SS] - [pin_latency [get_pins $inner/$clock] $clock SS]}]
    set leaf [dict get $leaves $clock $inner]
    lassign [$leaf getLocation] x y
    pad_pin [$leaf getName]/A $clock $difference $pad_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ${clock}_pad_$inner

    # What the pad buffers leave is taken up by the drives of the last pad and of the inner
    # leaf, each tried in turn over the sizes.
    set pad [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set tuned [expr {[string match ${clock}_pad_* [$pad getName]] ? [list $pad $leaf $pad $leaf] : [list $leaf]}]
    foreach inst $tuned {
      set best_gap [tune_drive $inst $leaf_sizes $outer/$clock $inner/$clock $clock]
    }
    set best_master [$leaf getMaster]
    puts [format "leaf %s: %s, %.1f ps from %s" [$leaf getName] [$best_master getName] $best_gap $outer]
  }
}
estimate_parasitics -placement

# top's own sinks
# They must be as late as the partitions' sinks: the pin latency plus the partition's own
# tree, which its timing view gives. The tap is delayed by the difference of the means.
set chan_latency {}
dict for {clock gate} $gates {
  set pins [lmap chan $chan_names {expr {"$chan/$clock"}}]
  dict set chan_latency $clock [expr {[mean_latency $pins $clock SS] + [internal_latency $clock SS]}]
}
dict for {clock gate} $gates {
  if {![llength [dict get $top_sinks $clock]]} continue
  set pins [lmap sink [dict get $top_sinks $clock] {pin_name $sink}]
  set difference [expr {[dict get $chan_latency $clock] - [mean_latency $pins $clock SS]}]
  lassign [[$block findInst ${clock}_tap] getLocation] x y
  pad_pin ${clock}_tap/A $clock $difference $pad_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ${clock}_pad_top
}

# ck_cfg meets the other clocks only through the endpoint's FIFOs, but in shift it carries
# scan_clk into the same chains, so its tree is brought to the latency of ck_qtr.
set target [dict get $chan_latency ck_qtr]
set cfg_root [iterm_of $clock_unit.u_mux_cfg.u_mux Y]
set cfg_pins [lmap pin [all_registers -clock ck_cfg -edge_triggered -clock_pins] {get_full_name $pin}]
set cfg_difference [expr {$target - [mean_latency $cfg_pins ck_cfg SS]}]
set cfg_driver [[lindex [lmap iterm [[$cfg_root getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
lassign [$cfg_driver getLocation] x y
pad_pin [$cfg_driver getName]/A ck_cfg $cfg_difference $pad_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ck_cfg_pad
detailed_placement

# The hand-built trunks stay as they are through repair.
foreach inst [$block getInsts] {
  if {[regexp {^ck_(dfi|half|qtr)_(trunk|leaf|pad)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The port budgets count from the built trees, so the constraints are read once more.
set ::clock_tree_built 1
read_sdc constraints/jannu_mbist/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build/cts
set out [open $build/cts/latency.rpt w]
dict for {clock latency} $chan_latency {
  puts $out [format "%-7s partition sinks at SS: %.1f ps (pin plus the view's own tree), the top's target" $clock $latency]
}
dict for {clock gate} $gates {
  foreach chan $chan_names {
    puts $out [format "%-7s %-8s pin %6.1f ps at SS, %6.1f at FF" $clock $chan \
      [pin_latency [get_pins $chan/$clock] $clock SS] [pin_latency [get_pins $chan/$clock] $clock FF]]
  }
  puts $out [format "%-7s internal %6.1f ps at SS, %6.1f at FF" $clock [internal_latency $clock SS] [internal_latency $clock FF]]
  if {[llength [dict get $top_sinks $clock]]} {
    set pins [lmap sink [dict get $top_sinks $clock] {pin_name $sink}]
    set values [lmap pin $pins {pin_latency [get_pins $pin] $clock SS}]
    puts $out [format "%-7s top sinks %d: mean %.1f, min %.1f, max %.1f ps at SS" $clock [llength $values] \
      [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
set values [lmap pin $cfg_pins {pin_latency [get_pins $pin] ck_cfg SS}]
puts $out [format "ck_cfg  sinks %d: mean %.1f, min %.1f, max %.1f ps at SS" [llength $values] \
  [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
foreach {iterm clock} $srams {
  puts $out [format "%-7s %s %6.1f ps at SS" $clock [pin_name $iterm] [pin_latency [get_pins [pin_name $iterm]] $clock SS]]
}
close $out
save_stage $build/cts $top

# repair
# Setup is closed at SS and hold at both corners, with a margin for the routed wires and for
# partition views that may still come from an earlier stage of the partition.
set_dont_use {*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
repair_timing -setup -skip_pin_swap
skip_dfi_input_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage $build/clock $top
report_column_utilization $build/clock/utilization.rpt
