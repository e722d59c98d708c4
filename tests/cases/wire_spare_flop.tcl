# Fault for the layout check: a copy of a routed database in which a spare flop's D is taken off
# its tie and wired to a functional register's output, with its clock still tied

read_db $::env(STAGE_ROOT)/eco/jannu_chan.odb
set block [ord::get_db_block]
set spare [$block findInst $::env(FAULT_SPARE)]
set driver [$block findInst $::env(FAULT_DRIVER)]
if {$spare eq "NULL" || $driver eq "NULL"} {
  error "no instance $::env(FAULT_SPARE) or $::env(FAULT_DRIVER)"
}
set data [$spare findITerm D]
set tie [regsub {_flop[0-9]+$} $::env(FAULT_SPARE) _low]
set output [[$driver findITerm QN] getNet]
if {[$data getNet] eq "NULL" || [[$data getNet] getName] ne $tie || $output eq "NULL"} {
  error "$::env(FAULT_SPARE)/D is not on $tie, or $::env(FAULT_DRIVER)/QN drives no net"
}

# The tie nets are dont_touch, which forbids the edit.
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect $output
write_db $::env(FAULT_DB)
