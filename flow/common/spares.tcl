# spare-cell groups for metal-only ECOs

# group mix: kind, master, count and the tie that holds its inputs
set spare_mix {
  inv  INVx2_ASAP7_75t_R   2 low
  nand NAND2x1_ASAP7_75t_R 2 high
  nor  NOR2x1_ASAP7_75t_R  2 low
  aoi  AOI22x1_ASAP7_75t_R 1 high
  oai  OAI22x1_ASAP7_75t_R 1 low
  xor  XOR2x1_ASAP7_75t_R  1 low
  buf  BUFx4_ASAP7_75t_R   2 low
  flop SDFHx1_ASAP7_75t_R  2 low
}
set spare_ties {tielo TIELOx1_ASAP7_75t_R L low tiehi TIEHIx1_ASAP7_75t_R H high}
set spare_register_pattern {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set spare_groups {}
set spare_keepouts {}
# Legalization moved group cells up to 1.5 um, into the soft halos beside the SRAMs and into
# the DFI bands, so a group keeps this much clear of blockages and keep-outs. Macros have no
# rows under them and need none.
set spare_clearance 2.0

proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Macros with their halos, every placement blockage and the caller's keep-outs (spare_keepouts,
# in um) are kept clear of a group.
proc spare_obstructions {} {
  global spare_keepouts spare_clearance
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $spare_clearance]
  set boxes {}
  set soft {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [list 0 0 0 0]
    if {$halo ne "NULL" && $halo ne ""} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach keepout $spare_keepouts {
    lappend soft [lmap value $keepout {ord::microns_to_dbu $value}]
  }
  foreach box $soft {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  return $boxes
}

# the group's cells dealt into three stacked rows, widest first
proc spare_layout {} {
  global spare_mix spare_ties
  set db [ord::get_db]
  set cells {}
  foreach {kind master count tie} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind$n $master [[$db findMaster $master] getWidth]]
    }
  }
  foreach {kind master pin net} $spare_ties {
    lappend cells [list ${kind}0 $master [[$db findMaster $master] getWidth]]
  }
  set stacks {{} {} {}}
  set widths {0 0 0}
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set narrow 0
    for {set i 1} {$i < 3} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $narrow]} {
        set narrow $i
      }
    }
    lset stacks $narrow [concat [lindex $stacks $narrow] [list $cell]]
    lset widths $narrow [expr {[lindex $widths $narrow] + [lindex $cell 2]}]
  }
  list $stacks [tcl::mathfunc::max {*}$widths]
}

# The free spot for a group nearest to (x, y), within limit (all in dbu): the lower-left
# corner of three stacked rows that are clear of obstructions over the group's width, or
# an empty list.
proc spare_spot {x y limit width rows obstructions} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {5 * $site_width}]
  set near {}
  foreach box $obstructions {
    lassign $box x0 y0 x1 y1
    if {$x1 < $x - $limit - $width || $x0 > $x + $limit + $width || $y1 < $y - $limit - 3 * $row_height || $y0 > $y + $limit + 3 * $row_height} continue
    lappend near $box
  }
  set candidates {}
  foreach bottom [dict keys $rows] {
    set dy [expr {abs($bottom + 3 * $row_height / 2 - $y)}]
    if {$dy > $limit} continue
    for {set dx [expr {-$limit + $dy}]} {$dx <= $limit - $dy} {incr dx $step} {
      lappend candidates [list [expr {abs($dx) + $dy}] [expr {$x + $dx - $width / 2}] $bottom]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance left bottom
    set left [expr {($left / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    set free 1
    for {set i 0} {$i < 3 && $free} {incr i} {
      set row_y [expr {$bottom + $i * $row_height}]
      set inside 0
      if {[dict exists $rows $row_y]} {
        foreach segment [dict get $rows $row_y] {
          if {[lindex $segment 0] <= $left && $right <= [lindex $segment 1]} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        set free 0
        break
      }
      foreach box $near {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $row_y < $y1 && $y0 < $row_y + $row_height} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      return [list $left $bottom]
    }
  }
  return {}
}

proc spare_row_orient {rows row_y x} {
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1 orient
    if {$x0 <= $x && $x < $x1} {
      return $orient
    }
  }
  return R0
}

# One group at each point (x y in um) that has a free spot within limit um. Returns the
# number of groups made.
proc place_spare_groups {points limit} {
  global spare_mix spare_ties spare_groups
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [spare_layout] stacks width
  set rows [spare_rows]
  set obstructions [spare_obstructions]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set made 0
  foreach point $points {
    lassign $point x y
    set spot [spare_spot [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [ord::microns_to_dbu $limit] $width $rows $obstructions]
    if {![llength $spot]} continue
    lassign $spot left bottom
    set group [dict size $spare_groups]
    set prefix spare_${group}

    # ties first, so that every input has its net
    set nets {}
    foreach {kind master pin level} $spare_ties {
      set net [odb::dbNet_create $block ${prefix}_$level]
      dict set nets $level $net
    }
    set members {}
    for {set i 0} {$i < 3} {incr i} {
      set row_y [expr {$bottom + $i * $row_height}]
      set at $left
      foreach cell [lindex $stacks $i] {
        lassign $cell name master cell_width
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        $inst setOrient [spare_row_orient $rows $row_y $at]
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
        lappend members $inst
        incr at $cell_width
      }
    }
    foreach inst $members {
      set master [[$inst getMaster] getName]
      foreach {kind tie_master pin level} $spare_ties {
        if {$master eq $tie_master} {
          [$inst findITerm $pin] connect [dict get $nets $level]
        }
      }
      foreach {kind kind_master count level} $spare_mix {
        if {$master ne $kind_master} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $nets $level]
          }
        }
      }
    }

    # The gates, ties and tie nets are held against repair. The flops are not: the clock
    # tree builder stops on a held flop even when its clock pin is tied.
    foreach inst $members {
      if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
        $inst setDoNotTouch 1
      }
    }
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }
    dict set spare_groups $group $members
    incr made
  }
  global_connect
  return $made
}

# checkerboard lattice over the core: points (x0 + i p, y0 + j p) with i + j even, x0 and y0
# (um) from the core's lower-left corner
proc spare_lattice {pitch x0 y0} {
  set core [[ord::get_db_block] getCoreArea]
  set x_min [ord::dbu_to_microns [$core xMin]]
  set y_min [ord::dbu_to_microns [$core yMin]]
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  set points {}
  for {set j 0} {$y0 + $j * $pitch <= $height} {incr j} {
    for {set i 0} {$x0 + $i * $pitch <= $width} {incr i} {
      if {($i + $j) % 2} continue
      lappend points [list [expr {$x_min + $x0 + $i * $pitch}] [expr {$y_min + $y0 + $j * $pitch}]]
    }
  }
  return $points
}

# the points farther than distance (um, Manhattan) from every one of others
proc spare_points_apart {points others distance} {
  lmap point $points {
    lassign $point x y
    set near 0
    foreach other $others {
      if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $distance} {
        set near 1
        break
      }
    }
    expr {$near ? [continue] : $point}
  }
}

# the edge (um) of a band of cells that faces the core's middle
proc band_inner_edge {insts side} {
  set edges [lmap inst $insts {
    set box [$inst getBBox]
    expr {$side eq "south" ? [$box yMax] : [$box yMin]}
  }]
  ord::dbu_to_microns [expr {$side eq "south" ? [tcl::mathfunc::max {*}$edges] : [tcl::mathfunc::min {*}$edges]}]
}

# the mean of the origins of a module's standard cells (um), for a group beside it
proc cells_middle {module} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $module.* [$inst getName]]} continue
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  if {!$count} {
    error "cells_middle: no standard cell in $module"
  }
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}

proc spare_names {} {
  global spare_groups
  set names {}
  dict for {group members} $spare_groups {
    foreach inst $members {
      dict set names [$inst getName] $group
    }
  }
  return $names
}

proc spare_centres {} {
  global spare_groups
  set centres {}
  dict for {group members} $spare_groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $centres
}

# Registers (flops and latches) and the cells on port nets, spares left out, as
# {name x y} in dbu.
proc spare_targets {} {
  global spare_register_pattern
  set block [ord::get_db_block]
  set spares [spare_names]
  set targets {}
  set seen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $spares [$inst getName]]} continue
    set wanted [regexp $spare_register_pattern [$master getName]]
    if {!$wanted} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
          set wanted 1
          break
        }
      }
    }
    if {$wanted} {
      set box [$inst getBBox]
      lappend targets [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $targets
}

# points along the rows, one every step um in x and in y, as {name x y} in dbu
proc spare_row_samples {step} {
  set block [ord::get_db_block]
  set step_dbu [ord::microns_to_dbu $step]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [spare_rows]
  set samples {}
  set last_y {}
  foreach bottom [lsort -integer [dict keys $rows]] {
    if {$last_y ne {} && $bottom - $last_y < $step_dbu} continue
    set last_y $bottom
    foreach segment [dict get $rows $bottom] {
      lassign $segment x0 x1
      for {set x [expr {$x0 + $step_dbu / 2}]} {$x < $x1} {incr x $step_dbu} {
        lappend samples [list "row at [ord::dbu_to_microns $bottom] um" $x [expr {$bottom + $row_height / 2}]]
      }
    }
  }
  return $samples
}

# Each target (and each extra point, {name x y} in um, and with rows set a point every 2 um
# of every row) farther than reach um from every group's centre gets a group of its own next
# to it, farthest first.
proc cover_spare_reach {reach limit {extra {}} {rows 0}} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set targets [spare_targets]
  foreach point $extra {
    lassign $point name x y
    lappend targets [list $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
  if {$rows} {
    lappend targets {*}[spare_row_samples 2.0]
  }
  set centres [spare_centres]
  set nearest {}
  foreach target $targets {
    lassign $target name x y
    set best inf
    foreach centre $centres {
      set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    lappend nearest $best
  }
  set added 0
  while {1} {
    set worst -1
    set worst_distance $reach_dbu
    set index 0
    foreach distance $nearest {
      if {$distance > $worst_distance} {
        set worst $index
        set worst_distance $distance
      }
      incr index
    }
    if {$worst < 0} break
    lassign [lindex $targets $worst] name x y
    if {![place_spare_groups [list [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]] $limit]} {
      error "cover_spare_reach: no free spot for a spare group within $limit um of $name"
    }
    lassign [lindex [spare_centres] end] centre_x centre_y
    set nearest [lmap target $targets distance $nearest {
      expr {min($distance, abs([lindex $target 1] - $centre_x) + abs([lindex $target 2] - $centre_y))}
    }]
    incr added
  }
  puts "cover_spare_reach: $added groups added for [expr {$rows ? "rows, " : ""}]registers and port cells beyond $reach um"
  return $added
}

proc write_spare_list {file level} {
  global spare_groups
  set out [open $file w]
  puts $out "# spare cells of $level, generated by flow/common/spares.tcl at the place stage: instance group kind master"
  set cells 0
  dict for {group members} $spare_groups {
    foreach inst $members {
      regexp {^spare_\d+_([a-z]+)\d+$} [$inst getName] -> kind
      puts $out "[$inst getName] $group $kind [[$inst getMaster] getName]"
      incr cells
    }
  }
  close $out
  puts "write_spare_list: [dict size $spare_groups] groups, $cells cells in $file"
}

# names of a spare list as a dict, for the stages and checks that leave spares out
proc read_spare_list {file} {
  set channel [open $file r]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict set names [lindex $line 0] 1
  }
  close $channel
  if {![dict size $names]} {
    error "read_spare_list: no spare cell in $file"
  }
  return $names
}
