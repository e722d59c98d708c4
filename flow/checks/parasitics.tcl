# parasitics of a final layout at one corner

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set final $::env(FINAL_DIR)

source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
if {$level eq "jannu_mbist"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(CHAN_LEF)
}
read_def $final/$level.def

# ASAP7 has one set of extraction rules, so both corners get the same wires. Each
# corner still has its own file, which the timing of that corner reads.
source $platform/setRC.tcl
# The reach of the flow's own timing (extraction_args in the levels' settings), which came
# closest to sign-off's parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -context_depth 1 -cc_model 2
write_spef $final/${level}_[string tolower $corner].spef
