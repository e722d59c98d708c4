/^set_propagated_clock \[all_clocks\]$/i\
source /opt/signoff/sdc.tcl
s/-clock ck_dfi -reference_pin \[get_pins {[^}]*}\]/{*}[at_mean_arrival ck_dfi]/
