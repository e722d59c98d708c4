# jannu_mbist abstract for the die, from the layout of the session that sources this

# Every layer in use is closed over the die, and the supply pins are rewritten below.
write_abstract_lef -bloat_occupied_layers $out/jannu_mbist_raw.lef
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
set supply_layers {M8 M9}

proc clip {x0 y0 x1 y1} {
  global width height
  format "%.3f %.3f %.3f %.3f" [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] \
    [expr {min($width, $x1)}] [expr {min($height, $y1)}]
}

# supply pins
# The die's grid lands on the M8 and M9 straps, so these are the pins, clipped to the outline.
# The tool's own supply pins are the M9 straps and slivers of the lower straps at the edges.
set supply_pins {}
foreach {net use} {VDD POWER VSS GROUND} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend shapes $layer [clip {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($edge) / $unit}
      }]]
    }
  }
  set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "views: no $layer strap of $net"
    }
    lappend lines "      LAYER $layer ;"
    foreach rect [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $shapes $layer]]]] {
      lappend lines "        RECT  $rect ;"
    }
  }
  lappend lines "    END" "  END $net"
  dict set supply_pins $net $lines
}

# Obstructions cover the layers up to M7 and stop at the outline. M8 and M9 hold only the
# supply straps, which are pins.
set handle [open $out/jannu_mbist_raw.lef]
set raw [split [read $handle] "\n"]
close $handle
set lef {}
set skip_pin 0
set in_obs 0
set obs_layer ""
foreach line $raw {
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net]} {
    set skip_pin 1
    lappend lef {*}[dict get $supply_pins $net]
    continue
  }
  if {$skip_pin} {
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set skip_pin 0
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> obs_layer]} {
    if {$obs_layer in $supply_layers} continue
  } elseif {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
    if {$obs_layer in $supply_layers} continue
    set line "$lead[clip $x0 $y0 $x1 $y1]$tail"
  }
  lappend lef $line
}
set handle [open $out/jannu_mbist.lef w]
puts -nonewline $handle [join $lef "\n"]
close $handle
file delete $out/jannu_mbist_raw.lef
