# port budget reference of a clock, for the top's SDCs

# Here the partitions are macros, so the SDC's helper measures the top's own registers only.
# A flat session, where the partitions' registers would move the mean, names beforehand in
# flat_reference the register that the top alone chose.
proc budget_reference {clock} {
  if {[info exists ::flat_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
