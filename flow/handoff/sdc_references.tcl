# the registers that one level's port budgets count from, in one mode at one corner, as its
# own SDC chooses them on the routed layout

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set suffix [string tolower $corner]

# design
# The top is read alone, with the partitions as their views, as its sign-off reads it.
source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
if {$level eq "jannu_mbist"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(CHAN_VIEWS)/jannu_chan.lef
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(CHAN_VIEWS)/jannu_chan_$suffix.lib
  read_def $::env(TOP_FINAL)/jannu_mbist.def
} else {
  read_def $::env(CHAN_FINAL)/jannu_chan.def
}
read_spef $::env(SPEF)

# calls of the helper
# Each file that the SDC sources may define at_mean_arrival or budget_reference anew, so
# after every source the two are wrapped again, and each call's clock and pin is kept.
set calls {}

proc record_reference {name clock words} {
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "$name $clock gave no reference pin: is the clock tree built?"
  }
  lappend ::calls [list $name $clock [get_full_name [lindex $words $at+1]]]
  return $words
}

proc wrap_reference {name} {
  if {[info procs ::$name] eq "" || [string match *record_reference* [info body ::$name]]} {
    return
  }
  catch {rename ::measured_$name {}}
  rename ::$name ::measured_$name
  proc ::$name {clock} "record_reference $name \$clock \[::measured_$name \$clock\]"
}

rename source tcl_source
proc source {args} {
  set result [uplevel 1 [list tcl_source {*}$args]]
  wrap_reference at_mean_arrival
  wrap_reference budget_reference
  return $result
}

# constraints
# The partition's func SDC takes its clock offsets at the corner that sign-off names.
set ::env(SIGNOFF_CORNER) $corner
set sdc [expr {$level eq "jannu_mbist" ? "$::env(TOP_SDC_DIR)/$mode.sdc" : "constraints/$level/$mode.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
rename source {}
rename tcl_source source

# one pin for each clock, however often it was asked for
set pins {}
foreach call $calls {
  lassign $call name clock pin
  if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
    error "$clock has two references, [dict get $pins $clock] and $pin"
  }
  dict set pins $clock $pin
}
if {![dict size $pins]} {
  error "$sdc asked for no reference"
}

set out [open $::env(REFERENCES) w]
dict for {clock pin} $pins {
  puts $out "$level $mode $corner $clock pin $pin"
}
close $out
