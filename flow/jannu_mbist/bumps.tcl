# jannu_mbist bump feed points for the static drop analysis, as TOML lines for sign-off's [power]

set build $::env(STAGE_ROOT)
set stage $::env(STAGE)
read_db $build/$stage/jannu_mbist.odb
set block [ord::get_db_block]

# bump grid
# Each rail's bumps stand on a 50 um grid, VSS half a pitch east of VDD, in rows centred on the
# die's height. M9 is thin enough that a single point per bump overstates the drop, so each
# 16 um pad feeds every M9 strap of its net that runs under it, at three heights. Each pad is
# moved to the nearest point midway between two straps of its net, so every pad spans two.
set bump_pitch 50.0
set pad_width 16.0
set bump_layer M9
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set row_count [expr {int(($height - $pad_width) / $bump_pitch) + 1}]
set first_row [expr {($height - ($row_count - 1) * $bump_pitch) / 2.0}]
set columns {VDD 0.5 VSS 1.0}

# straps of each net on the bump layer, as x centres
proc straps {net_name layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  lsort -real -unique $centres
}

set out [open $build/$stage/bumps.toml w]
puts $out "# Feed points of the bumps, written by flow/jannu_mbist/bumps.tcl from the $stage stage's grid"
dict for {net start} $columns {
  set points {}
  set bumps 0
  set centres [straps $net $bump_layer]
  for {set nominal [expr {$start * $bump_pitch}]} {$nominal + $pad_width / 2 <= $width} {set nominal [expr {$nominal + $bump_pitch}]} {
    set x {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      set middle [expr {($left + $right) / 2.0}]
      if {$x eq {} || abs($middle - $nominal) < abs($x - $nominal)} {
        set x $middle
      }
    }
    set under [lmap strap $centres {expr {abs($strap - $x) <= $pad_width / 2 ? $strap : [continue]}}]
    if {![llength $under]} {
      error "bumps: no $bump_layer strap of $net under the bump at x = $x"
    }
    for {set row 0} {$row < $row_count} {incr row} {
      set y [expr {$first_row + $row * $bump_pitch}]
      incr bumps
      foreach strap $under {
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $out "# $net: $bumps bumps"
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: $bumps bumps, [llength $points] feed points"
}
close $out
