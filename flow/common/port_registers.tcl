# port registers at their pins

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# An input may also pass one gate, such as the synchronous reset in front of a capture
# register, when that gate drives the register alone.
proc port_register {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set gates_left [expr {$input ? 1 : 0}]
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$input && ![$iterm isInputSignal]} continue
      if {!$input && ![$iterm isOutputSignal]} continue
      if {[$master isSequential]} {
        return $inst
      }
      set repeater [is_repeater $master]
      if {!$repeater && $gates_left == 0} continue
      foreach other [$inst getITerms] {
        if {[$other isSpecial] || [$other getNet] eq "NULL"} continue
        if {$input && [$other isOutputSignal]} {
          if {!$repeater && [llength [[$other getNet] getITerms]] != 2} continue
          set next [$other getNet]
          if {!$repeater} {
            incr gates_left -1
          }
        } elseif {!$input && [$other isInputSignal]} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc pin_center_x {port_name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Registers go into the rows nearest the edge, sorted by their pin's x and dealt
# round robin over the rows, each packed from its target x to the right of the one before.
proc place_port_registers {port_names edge fill} {
  set block [ord::get_db_block]
  set targets {}
  set width_sum 0
  set seen {}
  foreach name $port_names {
    set inst [port_register $name]
    if {$inst eq "" || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend targets [list $inst [pin_center_x $name]]
    incr width_sum [[$inst getMaster] getWidth]
  }
  set rows [lsort -command compare_row_y [$block getRows]]
  if {$edge eq "north"} {
    set rows [lreverse $rows]
  }
  set row_box [[lindex $rows 0] getBBox]
  set row_length [expr {[$row_box xMax] - [$row_box xMin]}]
  set row_count [expr {int(ceil(double($width_sum) / ($fill * $row_length)))}]
  set rows [lrange $rows 0 [expr {$row_count - 1}]]

  set blocked {}
  set cursor {}
  foreach row $rows {
    set box [$row getBBox]
    dict set cursor [$row getName] [$box xMin]
    dict set blocked [$row getName] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend blocked [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set site_width [[[lindex $rows 0] getSite] getWidth]
  set index 0
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target inst x
    set row [lindex $rows [expr {$index % $row_count}]]
    set row_name [$row getName]
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x - $width / 2, [dict get $cursor $row_name])}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    foreach span [lsort -integer -index 0 [dict get $blocked $row_name]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$x + $width > [$row_box xMax]} {
      error "place_port_registers: row $row_name of the $edge edge is full"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    dict set cursor $row_name [expr {$x + $width}]
    incr index
  }
  puts "place_port_registers: $index registers in $row_count rows at the $edge edge"
  return [lmap target $targets {lindex $target 0}]
}

proc compare_row_y {a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}

# Each output keeps exactly one cell between its launch register and the pin, the inverter
# behind QN. It starts strong, and its nets on both sides are held so that no repair buffers
# them. Hold repair would otherwise pad the output hold with a buffer before the inverter.
proc hold_output_drivers {port_names strength} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set held 0
  foreach name $port_names {
    set net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^INVx[0-9p]+_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> vt]} continue
    replace_cell [$driver getName] INV${strength}_ASAP7_75t_$vt
    set_dont_touch [$net getName]
    set_dont_touch [[[$driver findITerm A] getNet] getName]
    incr held
  }
  puts "hold_output_drivers: $held outputs driven by one INV$strength"
}

# A controller output has little hold room at FF for its launch register, and an SLVT flop
# with its inverter comes out a few ps short of it. Setup repair may pick SLVT there, so such
# launch registers go back to LVT before hold repair, which would otherwise leave them be.
proc slow_output_launchers {port_names} {
  set block [ord::get_db_block]
  set changed 0
  foreach name $port_names {
    set inst [port_register $name]
    if {$inst eq "" || ![regexp {^(SDFHx[0-9]+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
    replace_cell [$inst getName] ${base}_ASAP7_75t_L
    incr changed
  }
  puts "slow_output_launchers: $changed launch registers from SLVT to LVT"
}

# A PHY output has the top's fixed delay cell behind its pin for hold, and its setup at SS
# is the tight side: the greatest budget carries that cell's delay too. Every PHY launch
# register becomes an SLVT SDFHx4 and its inverter an SLVT INVx3, and both are kept as they
# are, because later repairs had left 20 of them at SDFHx1 with an LVT INVx2 (-9.8 ps of
# setup at SS on sign-off's extraction).
proc fast_phy_launchers {port_names} {
  set block [ord::get_db_block]
  set changed 0
  foreach name $port_names {
    set inst [port_register $name]
    if {$inst eq ""} {
      error "fast_phy_launchers: $name has no launch register"
    }
    set driver ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
      error "fast_phy_launchers: $name is not driven by an inverter"
    }
    replace_cell [$inst getName] SDFHx4_ASAP7_75t_SL
    replace_cell [$driver getName] INVx3_ASAP7_75t_SL
    set_dont_touch [get_cells [list [$inst getName] [$driver getName]]]
    incr changed
  }
  puts "fast_phy_launchers: $changed launch registers and inverters in SLVT, kept"
}
