# setup, hold and clock to output of each interface port at one corner, from the flat layout
# (VIEW=flat) or from the block's timing model (VIEW=model)

set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set corner $::env(CORNER)
set report $::env(REPORT)
set mode func
set ::env(FLAT_SDC) flow/handoff/port_timing.sdc

if {$view eq "flat"} {
  source flow/checks/flat_design.tcl
} else {
  source flow/common/kit.tcl
  read_kit $platform {R L SL} $corner
  read_lef $::env(MODEL_LEF)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design jannu_mbist_model
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  # The model's checks carry the block's derate, and its delay arcs carry none, so the die's
  # own 5% is put on those here as it is on every other cell.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}

# Each port's slack against a zero delay outside it gives its own figure: an input's setup is
# the period less its setup slack and its hold the negated hold slack, and an output's clock to
# output is the period less its setup slack (latest) and its hold slack (earliest).
set period {ck_dfi 677.97 ck_cfg 4000}
set out [open $report w]
puts $out "# view $view corner $corner"
foreach {clock ports} [list ck_dfi [concat $dfi_inputs $dfi_outputs] ck_cfg [concat $cfg_inputs $cfg_outputs]] {
  set cycle [dict get $period $clock]
  foreach port $ports {
    set name [get_full_name $port]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
      puts $out [format "%s input %s %.3f %.3f" $name $clock [expr {$cycle - $late}] [expr {-$early}]]
    } else {
      puts $out [format "%s output %s %.3f %.3f" $name $clock [expr {$cycle - $late}] $early]
    }
  }
}
close $out
