# Fault for the layout check: a constraint on a pin that the layout does not have
set_false_path -to [get_pins u_missing_register/D]
