# jannu_mbist_eco1 final layout: its wiring checked, its cells against the released top's

source flow/jannu_mbist/setup.tcl
source flow/common/eco.tcl

set final $::env(FINAL_DIR)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
apply_routing_layers

# wiring and the router's rules
set faults [check_wiring]
detailed_route -check_only -output_drc $final/drc.rpt

set released {}
set fields {}
set in [open $::env(RELEASED_CELLS)]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name master x y orient
  dict set released $name $master
  dict set fields $name [list $x $y $orient]
}
close $in

set added {}
set removed {}
set resized {}
set moved {}
dict for {name master} [instance_masters] {
  if {![dict exists $released $name]} {
    lappend added "$name $master"
    continue
  }
  if {[dict get $released $name] ne $master} {
    lappend resized "$name [dict get $released $name] $master"
  }
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $fields $name]} {
    lappend moved "$name [dict get $fields $name] [$inst getLocation] [$inst getOrient]"
  }
}
dict for {name master} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name $master"
  }
}

set out [open $final/changes.rpt w]
puts $out "## jannu_mbist_eco1 against the released top, fill left out"
puts $out "wiring_faults $faults"
foreach kind {added removed resized moved} {
  puts $out "$kind [llength [set $kind]]"
}
foreach kind {added removed resized moved} {
  puts $out "## $kind"
  puts $out [join [lsort [set $kind]] \n]
}
close $out
if {[llength $moved]} {
  error "changes: [llength $moved] released cells moved"
}
