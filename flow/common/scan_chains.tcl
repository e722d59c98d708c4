# scan chains stitched by location

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A piece of a chain is walked in an even number of bands by y, west and back east, so that
# it starts and ends at the east edge, where the chain ports are.
proc band_order {flops band_count} {
  set located [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set count [llength $located]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members [lrange $located [expr {$band * $count / $band_count}] [expr {($band + 1) * $count / $band_count - 1}]]
    set direction [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# The clock tree that a flop belongs to in shift: the port that its clock traces back to
# through buffers, inverters and clock gates, or, below one of the root cells, the first cell
# after it (the root cell itself for a flop right on its output).
proc clock_tree_of {inst root_cells} {
  set net [[$inst findITerm CLK] getNet]
  set below ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] in $root_cells} {
      return [expr {$below eq "" ? [$driver getName] : $below}]
    }
    set below [$driver getName]
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops grouped by tree, in the order of tree_names. A flop on no named tree stops the stage.
proc flops_by_tree {flops tree_names root_cells} {
  set groups [dict create]
  foreach name $tree_names {
    dict set groups $name {}
  }
  foreach inst $flops {
    set tree [clock_tree_of $inst $root_cells]
    if {![dict exists $groups $tree]} {
      error "scan flop [$inst getName] is clocked from '$tree', which is not one of the trees $tree_names"
    }
    dict lappend groups $tree $inst
  }
  return $groups
}

# The chains are filled one tree at a time, in the given order, each chain taking its share
# of the flops, so that a chain changes tree only where a tree runs out. Inside a tree each
# chain's piece is a strip along the axis (index 1 for x, 2 for y of the located list), and
# the strips run the other way in every second tree so that a chain's two pieces on either
# side of a change of tree lie side by side. Returns, for each chain, its pieces as
# {tree flops}, the flops of a piece still unordered.
proc chain_pieces {groups chain_count axis} {
  set total 0
  dict for {tree members} $groups {
    incr total [llength $members]
  }
  set pieces [lrepeat $chain_count {}]
  set chain 0
  set taken 0
  set tree_index 0
  dict for {tree members} $groups {
    set direction [expr {$tree_index % 2 == 0 ? "-increasing" : "-decreasing"}]
    incr tree_index
    set located [lmap inst $members {list $inst {*}[inst_center $inst]}]
    set located [lsort -integer -index $axis $direction $located]
    while {[llength $located] > 0} {
      set capacity [expr {($chain + 1) * $total / $chain_count - $taken}]
      set count [expr {min($capacity, [llength $located])}]
      if {$count > 0} {
        set piece [lmap entry [lrange $located 0 $count-1] {lindex $entry 0}]
        lset pieces $chain [linsert [lindex $pieces $chain] end [list $tree $piece]]
        set located [lrange $located $count end]
        incr taken $count
      }
      if {$taken == ($chain + 1) * $total / $chain_count} {
        incr chain
      }
    }
  }
  return $pieces
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The net that carries a flop's QN on to the next SI. A held net (a DFI launch register's
# QN, which must keep exactly its inverter) gets a buffer beside the flop, so that the link
# stays free for hold repair.
proc chain_link {inst buffer_master} {
  set net [output_net $inst QN]
  if {![$net isDoNotTouch]} {
    return $net
  }
  global scan_link_count
  incr scan_link_count
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master "scan_link_$scan_link_count"]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  set link [odb::dbNet_create $block "[$buffer getName]_Y"]
  [$buffer findITerm Y] connect $link
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
  return $link
}

# Cells left driving nothing (the tie and buffer that synthesis put on an unstitched
# scan_out) are removed, with their own drivers in turn.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places with
# the flop before it.
proc keep_synchronizer_off_end {order first_stage_pattern} {
  set last [lindex $order end]
  if {[regexp $first_stage_pattern [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

# A lockup latch beside a segment's last flop, clocked by that flop's clock and open while it
# is low, so the next segment may be clocked up to half a period later.
proc lockup_latch {name data_net last latch_master} {
  set latch [odb::dbInst_create [ord::get_db_block] $latch_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set box [$last getBBox]
  $latch setLocation [$box xMax] [$box yMin]
  $latch setOrient [$last getOrient]
  $latch setPlacementStatus PLACED
  return $latch
}

# scan_in[i] -> SI ... QN -> SI ... QN -> lockup latch -> scan_out[i], with one more lockup
# latch wherever the chain passes from one clock tree to the next (between pieces). Each flop
# passes its SI to QN inverted.
proc stitch_chain {index pieces in_port out_port latch_master buffer_master} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  set change 0
  foreach order $pieces {
    if {$change > 0} {
      set name "scan_lockup_${index}_tree_$change"
      set latch [lockup_latch $name $net $last $latch_master]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [chain_link $inst $buffer_master]
    }
    set last [lindex $order end]
    incr change
  }
  set latch [lockup_latch "scan_lockup_$index" $net $last $latch_master]

  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    remove_dead_driver $old
  }
  set out_net [odb::dbNet_create $block $out_port]
  $out_bterm connect $out_net
  [$latch findITerm Q] connect $out_net
  return $latch
}

proc is_scan_flop {master} {
  regexp {^SDFH} [$master getName]
}

# Walks each chain from its input port and writes its length, how many clock nets its flops
# hang on and whether scan_out carries scan_in inverted. Buffers and inverters on the way are followed.
proc chain_sink {net parity} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $parity]
    } elseif {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
      lappend sinks [list latch $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      set flip [expr {$kind eq "INV" ? !$parity : $parity}]
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend sinks {*}[chain_sink [$other getNet] $flip]
        }
      }
    }
  }
  return $sinks
}

proc trace_chains {in_ports file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-12s %-12s %6s %8s %s" input output flops inverts clock_nets]
  set failures 0
  foreach in_port $in_ports {
    set net [[$block findBTerm $in_port] getNet]
    set parity 0
    set flops 0
    set clocks {}
    set end "none"
    set last ""
    while {1} {
      set sinks [chain_sink $net $parity]
      if {[llength $sinks] != 1} {
        puts $out "$in_port: [llength $sinks] chain sinks after $flops flops"
        incr failures
        break
      }
      lassign [lindex $sinks 0] kind object parity
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "latch"} {
        set net [[$object findITerm Q] getNet]
        continue
      }
      incr flops
      set last $object
      set parity [expr {!$parity}]
      dict incr clocks [[[$object findITerm CLK] getNet] getName]
      set net [[$object findITerm QN] getNet]
    }
    puts $out [format "%-12s %-12s %6d %8s %d" $in_port $end $flops [expr {$parity ? "yes" : "no"}] [dict size $clocks]]
    if {$last ne ""} {
      puts $out "  last flop [$last getName]"
    }
  }
  close $out
  return $failures
}
