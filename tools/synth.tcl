# Synthesis of one level at the SS corner (gatesyn script)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, SS, three thresholds
set libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend libs $lib
}
read_liberty {*}$libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source $platform/setRC.tcl

# cells
# Flops are held to DFFHQN, whose SDFH twin has the same pins and polarity, so the
# scan swap after the floorplan is one for one. Clock gates come only from the RTL.
set_dont_use {
  *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* SDFH* SDFL* DHL* DLL* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
# The port budgets count from the registers' mean clock arrival once the tree is built, so
# port paths lose no tree latency (latency 0). SLVT is priced like the other thresholds
# (leak_price 0), which left it under 10% of the cells against a limit of 32%.
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_R -figures {latency 0 leak_price 0.0}

# registers as written, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instances kept as written (SYNTH_KEEP in tools.mk)
if {[info exists ::env(SYNTH_KEEP)]} {
  foreach cell $::env(SYNTH_KEEP) {
    set_dont_touch $cell
  }
}

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
write_register_record $out/registers.txt
