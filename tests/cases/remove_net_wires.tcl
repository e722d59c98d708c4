# Fault for the layout check: a copy of a routed database with one net's wires taken out

read_db $::env(STAGE_ROOT)/eco/jannu_chan.odb
set net [[ord::get_db_block] findNet $::env(FAULT_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net $::env(FAULT_NET)"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(FAULT_DB)
