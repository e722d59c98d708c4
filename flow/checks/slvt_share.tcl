# SLVT cells of each level's final netlist and of the whole block

set platform $::env(PLATFORM_DIR)
set report_dir $::env(CHECKS_DIR)

source flow/common/kit.tcl
read_kit_lefs $platform {R L SL}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(CHAN_FINAL)/jannu_chan.v
read_verilog $::env(TOP_FINAL)/jannu_mbist.v
link_design -hier jannu_mbist

# Fill, decap and tap cells carry no logic and are left out of the count.
set block [ord::get_db_block]
set module_names {}
foreach child [[$block getTopModule] getChildren] {
  dict set module_names [[$child getMaster] getName] [$child getName]
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set module [[$inst getModule] getName]
  set level [expr {[dict exists $module_names $module] ? [dict get $module_names $module] : "top"}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts $level,physical
    continue
  }
  dict incr counts $level,cells
  dict incr counts $level,slvt [string match *_ASAP7_75t_SL [$master getName]]
}

set out [open $report_dir/slvt_share.rpt w]
puts $out "## levels"
foreach level [concat [lsort [dict values $module_names]] top] {
  foreach key {cells slvt physical} {
    if {![dict exists $counts $level,$key]} {
      dict set counts $level,$key 0
    }
  }
  puts $out "level $level cells [dict get $counts $level,cells] slvt [dict get $counts $level,slvt] physical_only [dict get $counts $level,physical]"
}
close $out
