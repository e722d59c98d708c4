# the partition alone at one corner: the ck_dfi arrival its port budgets count from

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set chan_final $::env(CHAN_FINAL)
set report_dir $::env(CHECKS_DIR)

source flow/common/kit.tcl
read_kit $platform {R L SL} $corner
read_def $chan_final/jannu_chan.def
read_spef $::env(CHAN_SPEF_$corner)
set ::clock_tree_built 1
read_sdc constraints/jannu_chan/func.sdc
set_propagated_clock [all_clocks]

# the early and late arrival of the register that the SDC's helper chose, which the port
# delays are added to
set reference [lindex $dfi_clock [expr {[lsearch $dfi_clock -reference_pin] + 1}]]
with_output_to_variable text {report_arrival -digits 6 $reference}
if {![regexp {\(ck_dfi \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  error "no ck_dfi rise arrival at [get_full_name $reference]"
}
set out [open $report_dir/chan_reference_$corner.txt w]
puts $out "corner $corner"
puts $out [format "reference_ps %.3f %.3f" $early $late]
puts $out [format "mean_ps %.3f" [mean_clock_arrival ck_dfi]]
close $out
