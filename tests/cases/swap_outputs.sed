# Fault for the equivalence check: two read data outputs of the controller side change places
s/(mc_dfi_rddata\[0\])/(swap_marker)/
s/(mc_dfi_rddata\[1\])/(mc_dfi_rddata[0])/
s/(swap_marker)/(mc_dfi_rddata[1])/
