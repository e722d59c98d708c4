# A die that holds jannu_mbist as a macro, built from the hand-off folder and the kit alone:
# the block placed, its supplies continued, its ports led to die pins and routed, and its
# interfaces timed by the timing model at one corner against the published budgets.

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set trial $::env(TRIAL_DIR)
set corner $::env(CORNER)
set suffix [string tolower $corner]

# kit and block
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_lef $handoff/jannu_mbist.lef
read_liberty $handoff/jannu_mbist_$suffix.lib
read_verilog $trial/die.v
link_design jannu_die

# floorplan
# About 30 um of die around the block carry its port wires and the die's pins.
set die_width 720.0
set die_height 200.0
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
make_tracks

# block
set block_x 28.512
set block_y 33.48
place_macro -macro_name u_mbist -location [list $block_x $block_y] -orientation R0 -exact
set block [ord::get_db_block]
set macro [$block findInst u_mbist]
$macro setPlacementStatus FIRM
set unit [$block getDbUnitsPerMicron]

# supplies
# The abstract's supply pins are the block's M8 and M9 straps. Each is continued across the die
# on its own layer, M9 straps up to the die's edges, where the bumps' grid takes them, and M8
# straps out to the east and west edges.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set transform [$macro getTransform]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set pins 0
  foreach mpin [[[$macro getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set rect [$box getBox]
      $transform apply $rect
      if {[$layer getName] eq "M9"} {
        set shape [list [$rect xMin] 0 [$rect xMax] [expr {round($die_height * $unit)}]]
        odb::dbBox_create $bpin $layer {*}$shape
      } elseif {[$layer getName] eq "M8"} {
        set shape [list 0 [$rect yMin] [expr {round($die_width * $unit)}] [$rect yMax]]
      } else {
        continue
      }
      odb::dbSBox_create $swire $layer {*}$shape STRIPE
      lappend straps [list $net_name [$layer getName] {*}$shape]
      incr pins
    }
  }
  $bpin setPlacementStatus FIRM
  dict set supply_pins $net_name $pins
}

# Each strap must cross no strap of the other net on its layer.
set shorts 0
foreach first $straps {
  foreach second $straps {
    lassign $first net_a layer_a ax0 ay0 ax1 ay1
    lassign $second net_b layer_b bx0 by0 bx1 by1
    if {$net_a ne "VDD" || $net_b ne "VSS" || $layer_a ne $layer_b} continue
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr shorts
    }
  }
}

# die pins
# The block's pins are all on its north and south edges, so the die's stay on those edges too.
place_pins -hor_layers M6 -ver_layers M7 -corner_avoidance 20 -exclude left:* -exclude right:*

# port buffers
# The budgets hold at the block's pins for a BUFx4 driver and a 5 fF load. A die buffer at each
# pin keeps the block's outputs to that load, and its delay and the die's wire beyond it come
# out of the outer side of each budget.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
global_placement -skip_io -density 0.6
detailed_placement

# routing
# Over the block its obstructions close M1 to M7, so the die's wires run around it.
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
global_route

set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
estimate_parasitics -global_routing

# budget references
# The budgets count from the mean arrival at the block's own registers of each clock, which the
# hand-off gives per corner from the ck_dfi or ck_cfg pin of the block.
set references {}
set handle [open $handoff/jannu_mbist_references.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) (\S+) reference_ps (\S+)} $line -> at clock latency] && $at eq $corner} {
    dict set references $clock $latency
  }
}
close $handle
foreach clock {ck_dfi ck_cfg} {
  if {![dict exists $references $clock]} {
    error "die: no $corner reference for $clock in $handoff/jannu_mbist_references.txt"
  }
}
set dfi_reference [dict get $references ck_dfi]
set cfg_reference [dict get $references ck_cfg]
read_sdc tests/integration/die.sdc

# early and late rising clock arrival at a pin
proc clock_pin_arrival {clock pin_name} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin_name]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "die: no arrival of $clock at $pin_name"
  }
  list $early $late
}

# The PHY and the controller are clocked at the reference counted from the block's clock pin.
# The die's wire up to that pin is common to them and to the block's registers, so its early
# and late spread is credited as reconvergence: the reference takes the late arrival where the
# block's side is late and the early one where it is early.
foreach {clock reference} [list ck_dfi $dfi_reference ck_cfg $cfg_reference] {
  lassign [clock_pin_arrival $clock u_mbist/$clock] early late
  set_clock_latency -source -early [expr {$late + $reference}] [get_clocks ${clock}_ref]
  set_clock_latency -source -late [expr {$early + $reference}] [get_clocks ${clock}_ref]
  dict set pin_arrivals $clock [format "%.2f %.2f" $early $late]
}

# report
# Each port's slack at the die's pin, and the die's wire between that pin and the block's, by
# which the slack at the block's own pin differs: the budgets are given at the block's pins.
proc wire_delay {from to side} {
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $to arrival_${side}_$edge] - [get_property $from arrival_${side}_$edge]}]
  }
  tcl::mathfunc::$side {*}$delays
}

set out [open $trial/die_$corner.txt w]
puts $out "corner $corner"
puts $out "supply_pins VDD [dict get $supply_pins VDD] VSS [dict get $supply_pins VSS] shorts $shorts"
puts $out "die_pins [llength [$block getBTerms]] signal_nets $signal_nets unrouted [llength $unrouted] [lrange $unrouted 0 9]"
puts $out "references ck_dfi $dfi_reference ck_cfg $cfg_reference block_pin_ck_dfi [dict get $pin_arrivals ck_dfi] block_pin_ck_cfg [dict get $pin_arrivals ck_cfg]"
foreach port [concat $dfi_inputs $dfi_outputs $cfg_inputs $cfg_outputs] {
  set name [get_full_name $port]
  set pin [get_pins u_mbist/$name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [list $port $pin]
  } else {
    set ends [list $pin $port]
  }
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $name $direction \
    [get_property $port slack_max] [get_property $port slack_min] [wire_delay {*}$ends max] [wire_delay {*}$ends min]]
}
close $out
write_def $trial/die_$corner.def
