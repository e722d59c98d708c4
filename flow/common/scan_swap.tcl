# scan flop swap

# Every DFFHQN becomes its SDFH twin, with SE on the scan enable. SI stays open until the
# chains are stitched by location after placement.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm $scan_enable_port]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "swap_scan_flops: no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }

  # A flop of any other kind would stay off the chains.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "swap_scan_flops: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "swap_scan_flops: $swapped flops now scan flops"
  return $swapped
}
