# sizing of the hand-built clock trunks

set leaf_sizes {BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# The size of a cell on one branch that brings two pins' latencies closest at SS, with the
# wires as the stage estimates them.
set trunk_parasitics -placement
proc tune_drive {inst masters reference pin clock} {
  set best [$inst getMaster]
  set best_gap 1e30
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics $::trunk_parasitics
    set gap [expr {abs([pin_latency [get_pins $reference] $clock SS] - [pin_latency [get_pins $pin] $clock SS])}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best [$inst getMaster]
    }
  }
  $inst swapMaster $best
  $inst setDoNotTouch $kept
  return $best_gap
}
