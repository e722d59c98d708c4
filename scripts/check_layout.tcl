# Checks of a level's routed database: constraints, macros, supplies, wires, router and slack

set level $::env(CHECK_LEVEL)
set corners SS
source flow/$level/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/eco/$top.odb"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints/$level"}]
set report_file $::env(CHECK_REPORT)
file delete $report_file
set stage_dir $build/eco
set pending_file signoff/pending
set results {}

proc item {name passed figure} {
  global results
  set verdict [expr {$passed eq "pending" ? "PENDING" : ($passed ? "PASS" : "FAIL")}]
  lappend results [list $verdict $name $figure]
  puts [format "%-7s %-34s %s" $verdict $name $figure]
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_report {} {
  global results report_file level database sdc_dir
  file mkdir [file dirname $report_file]
  set failed 0
  set out [open $report_file w]
  puts $out "layout check of $level on $database with $sdc_dir"
  foreach result $results {
    lassign $result verdict name figure
    puts $out [format "%-7s %-34s %s" $verdict $name $figure]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
  set verdict [expr {$failed || [llength $results] == 0 ? "FAIL" : "PASS"}]
  puts $out "LAYOUT CHECK $verdict $level: [llength $results] items, $failed failed"
  close $out
  return $verdict
}

# A step that stops with an error fails as an item of its own, and the others still run.
proc run_step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "stopped: [lindex [split $message \n] 0]"
  }
}

# constraints named in the stage logs
# The floorplan reads the netlist from before the scan swap, in which the SI pins that
# func.sdc names do not exist yet, so its log is left out. An ECO level has the stages holds
# and eco only.
run_step "constraints/stage logs" {
  set pattern $::env(CHECK_LOG_WARNINGS)
  set logs {}
  foreach stage {scan place chains clock groute droute holds eco views} {
    lappend logs {*}[lsort [glob -nocomplain $build/$stage/*.log]]
  }
  if {[llength $logs] == 0} {
    error "no stage log under $build"
  }
  set found {}
  foreach log $logs {
    foreach line [split [read_text $log] \n] {
      if {[regexp -- $pattern $line]} {
        lappend found "[file tail [file dirname $log]]/[file tail $log]: $line"
      }
    }
  }
  item "constraints/stage logs" [expr {[llength $found] == 0}] "[llength $found] unmatched in [llength $logs] logs"
  foreach line [lrange $found 0 9] {
    puts "  $line"
  }
}

# Each lookup that matches nothing is noted, so an SDC line that names a missing object fails.
set unmatched {}
foreach command {get_pins get_ports get_cells get_nets get_clocks} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# constraints and endpoints of each mode
# Each mode is timed in a session of its own, so that one mode's case analysis and
# exceptions can't cover the other's gaps.
foreach mode {func shift} {
  if {$mode ne "func"} {
    ord::clear
    source flow/$level/setup.tcl
  }
  read_db $database
  source $platform/setRC.tcl
  set ::clock_tree_built 1

  run_step "constraints/$mode" {
    set unmatched {}
    read_sdc $sdc_dir/$mode.sdc
    if {[info exists ::env(CHECK_EXTRA_SDC)]} {
      read_sdc $::env(CHECK_EXTRA_SDC)
    }
    set_propagated_clock [all_clocks]
    item "constraints/$mode" [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched"
    foreach lookup $unmatched {
      puts "  $lookup"
    }
  }

  run_step "endpoints/$mode" {
    set endpoint_file [file rootname $report_file]_unconstrained_$mode.txt
    check_setup -unconstrained_endpoints -verbose > $endpoint_file
    set count 0
    set endpoints {}
    foreach line [split [read_text $endpoint_file] \n] {
      if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} continue
      if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
      } elseif {![regexp {^(\s*$|\[(WARNING|INFO) )} $line]} {
        error "unread line in $endpoint_file: $line"
      }
    }
    if {$count != [llength $endpoints]} {
      error "$count unconstrained endpoints counted, [llength $endpoints] listed in $endpoint_file"
    }
    # Two kinds of endpoint are listed apart, and any other fails. In func, the chain heads'
    # SI pins are reached only from scan_in, which the func SDC cuts with a written reason. In
    # shift, endpoints reached only from functional input ports are read by no register, since
    # every register takes SI (the partitions' views carry only their func arcs).
    # The spare flops need no exception: their tie cell holds every pin at a constant, so none
    # of them is an endpoint. One whose D an ECO wires to logic with its clock still tied fails.
    set excepted {}
    set open {}
    set inputs [lmap port [all_inputs] {get_full_name $port}]
    foreach endpoint $endpoints {
      set pattern [string map {[ \\[ ] \\]} $endpoint]
      set object [get_pins -quiet $pattern]
      if {[llength $object] == 0} {
        set object [get_ports -quiet $pattern]
      }
      if {[llength $object] != 1} {
        error "endpoint $endpoint found [llength $object] times"
      }
      set starts [get_fanin -to $object -startpoints_only]
      set listed [expr {[llength $starts] > 0}]
      foreach start $starts {
        set name [get_full_name $start]
        if {$mode eq "func" && ![string match {scan_in*} $name]} {
          set listed 0
        }
        if {$mode eq "shift" && ($name ni $inputs || [string match {scan_*} $name])} {
          set listed 0
        }
      }
      if {$listed} {
        lappend excepted $endpoint
      } else {
        lappend open $endpoint
      }
    }
    set reason [expr {$mode eq "func" ? "reached only from scan_in" : "reached only from functional inputs"}]
    item "endpoints/$mode" [expr {[llength $open] == 0}] "[llength $open] unconstrained, [llength $excepted] $reason"
    foreach endpoint [lrange $open 0 9] {
      puts "  $endpoint"
    }
  }
}
set block [ord::get_db_block]

# macros
# place_macro puts a macro on the routing track grid rather than on the rows' sites, so a
# macro is held to the manufacturing grid. Standard cells are held to the sites by
# check_placement below.
run_step "macros" {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid < 1} {
    set grid 1
  }
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name off the manufacturing grid"
    }
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $boxes {
    foreach second $boxes {
      if {[lindex $first 0] >= [lindex $second 0]} continue
      lassign $first first_name x0 y0 x1 y1
      lassign $second second_name u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$first_name overlaps $second_name"
      }
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach macro $boxes {
      lassign $macro name u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && [$box yMin] < $v1 && $v0 < [$box yMax]} {
        lappend faults "[$inst getName] overlaps $name"
      }
    }
  }
  item "macros" [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
}

run_step "placement" {
  set placement_file [file rootname $report_file]_placement.txt
  file delete $placement_file
  set legal [expr {![catch {check_placement -verbose -report_file_name $placement_file} message]}]
  set faults 0
  if {[file exists $placement_file]} {
    set faults [regexp -all -line {^\s*\S} [read_text $placement_file]]
  }
  item "placement" $legal [expr {$legal ? "legal" : "illegal, $faults report lines ($message)"}]
}

# supplies
run_step "supply/pins" {
  set open 0
  set pins 0
  set examples {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
        if {[llength $examples] < 10} {
          lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  item "supply/pins" [expr {$open == 0 && $pins > 0}] "$open of $pins supply pins unconnected"
  foreach example $examples {
    puts "  $example"
  }
}

run_step "supply/nets" {
  set supplies 0
  set floating {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[llength [$net getSWires]] == 0 || [llength [$net getITerms]] == 0 || [llength [$net getBTerms]] == 0} {
      lappend floating [$net getName]
    }
  }
  foreach name $floating {
    puts "  $name"
  }
  item "supply/nets" [expr {[llength $floating] == 0 && $supplies > 0}] "$supplies supply nets, [llength $floating] floating"
}

# wires
run_step "routing" {
  set signal_nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
      lappend unrouted [$net getName]
    }
  }
  item "routing" [expr {[llength $unrouted] == 0 && $signal_nets > 0}] "[llength $unrouted] of $signal_nets signal nets without wires"
  foreach name [lrange $unrouted 0 9] {
    puts "  $name"
  }
}

# router's own count after detailed routing
# The ECO routes again only where it repaired, so the count is the last one of the newest
# log of the routed and ECO stages that has one. An ECO level routes in holds and eco, and
# its final stage checks the routed database again.
run_step "router" {
  set last {}
  set logs [glob -nocomplain $build/droute/*.log $build/holds/*.log $stage_dir/*.log $build/final/*.log]
  foreach log [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs] {
    set counts [regexp -all -inline -line -- $::env(CHECK_DRC_COUNT) [read_text $log]]
    if {[llength $counts]} {
      set last [lindex $counts end]
      set last_log [file tail $log]
    }
  }
  if {$last eq {}} {
    error "no violation count in the logs of $build/droute, $build/holds, $stage_dir or $build/final"
  }
  set markers 0
  foreach report [glob -nocomplain $build/droute/drc.rpt $build/holds/drc.rpt $stage_dir/drc_*.rpt $build/final/drc.rpt] {
    incr markers [regexp -all -line {^\s*violation type} [read_text $report]]
  }
  item "router" [expr {$last == 0 && $markers == 0}] "$last violations at the end of $last_log, $markers in the DRC reports"
}

# slack of the flow's timing of the routed stage
run_step "slack" {
  set pending {}
  foreach line [split [read_text $pending_file] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set clock_file $stage_dir/clocks_${mode}_$corner.rpt
      set rows [lrange [split [string trim [read_text $clock_file]] \n] 1 end]
      if {[llength $rows] == 0} {
        error "no clock in $clock_file"
      }
      foreach check {setup hold} column {1 4} {
        set worst {}
        set worst_clock {}
        foreach row $rows {
          set value [lindex $row $column]
          if {![string is double -strict $value]} {
            error "no $check slack for [lindex $row 0] in $clock_file"
          }
          if {$worst eq {} || $value < $worst} {
            set worst $value
            set worst_clock [lindex $row 0]
          }
        }
        set name "$check/$mode/$corner"
        set passed [expr {$worst >= 0}]
        if {!$passed} {
          # The flow's own figure is listed under a key of the project's own, since
          # sign-off may read the same path as met.
          foreach key $pending {
            if {$key eq "flow_slack_${top}_${check}_${mode}_$corner"} {
              set passed pending
            }
          }
        }
        item "slack/$name" $passed "$worst ps ($worst_clock)"
      }
    }
  }
}

if {[write_report] ne "PASS"} {
  exit 1
}
