# jannu_mbist views for the die: the timing model of one corner, and at SS the abstract

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set top_final $::env(TOP_FINAL)
set chan_views $::env(CHAN_VIEWS)
set out $::env(HANDOFF_DIR)
set suffix [string tolower $corner]

# libraries and layout
source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
read_lef $platform/lef/fakeram_256x64.lef
read_lef $chan_views/jannu_chan.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(CHAN_MODELS)/jannu_chan_$suffix.lib
read_def $top_final/jannu_mbist.def
read_spef $::env(TOP_SPEF)

# constraints
# The SDC is the func one less its set_driving_cell lines, which would put the slow library's
# port driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name jannu_mbist_$suffix $out/jannu_mbist_$suffix.lib

# The abstract is the same at every corner.
if {$corner eq "SS"} {
  source flow/handoff/abstract.tcl
}

# budget references
# The port budgets count from the mean arrival at the top's own registers of each clock, the
# partitions' registers being inside their models. The die needs that arrival at each corner.
set references [open $out/work/references_$suffix.txt w]
foreach clock {ck_dfi ck_cfg} {
  set words [at_mean_arrival $clock]
  set reference [get_full_name [lindex $words [lsearch $words -reference_pin]+1]]
  set found [::clock_arrival::sinks $clock]
  set sinks [dict get $found [lindex [dict keys $found] 0]]
  set total 0.0
  dict for {pin latency} $sinks {
    set total [expr {$total + $latency}]
  }
  puts $references [format "%s %s reference_ps %.2f registers %d pin %s" $corner $clock \
    [expr {$total / [dict size $sinks]}] [dict size $sinks] $reference]
  if {[dict size $sinks] <= 16} {
    dict for {pin latency} $sinks {
      puts $references [format "  %s %.2f" [get_full_name $pin] $latency]
    }
  }
}
close $references
