# pin placement by query

proc layer_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set scale [$block getDbUnitsPerMicron]
  return [lmap position $positions {expr {double($position) / $scale}}]
}

# x or y spans of the supply shapes on a layer, widened by a keep-out on each side
proc supply_spans {layer_name axis keepout} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$axis eq "x"} {
          lappend spans [list [expr {double([$box xMin]) / $scale - $keepout}] [expr {double([$box xMax]) / $scale + $keepout}]]
        } else {
          lappend spans [list [expr {double([$box yMin]) / $scale - $keepout}] [expr {double([$box yMax]) / $scale + $keepout}]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {layer_name axis low high keepout} {
  set spans [supply_spans $layer_name $axis $keepout]
  set free {}
  foreach track [layer_tracks $layer_name $axis] {
    if {$track < $low || $track > $high} continue
    set blocked 0
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# pins in the order given, evenly over the free tracks
proc spread_pins {names tracks layer edge_coordinate axis size} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "spread_pins: $count pins for [llength $tracks] free tracks on $layer"
  }
  set step [expr {double([llength $tracks] - 1) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(round($index * $step))}]]
    if {$axis eq "x"} {
      set location [list $track $edge_coordinate]
    } else {
      set location [list $edge_coordinate $track]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# pins in the order given, on consecutive slots of a fixed number of tracks
proc stack_pins {names tracks first_index stride layer edge_coordinate size} {
  set index $first_index
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $edge_coordinate [lindex $tracks $index]] -pin_size $size -force_to_die_boundary
    incr index $stride
  }
}

proc bus_bits {name} {
  set bits [lmap port [get_ports "${name}\[*\]"] {get_name $port}]
  return [lsort -command compare_bit_index $bits]
}

proc compare_bit_index {a b} {
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  expr {$index_a - $index_b}
}
