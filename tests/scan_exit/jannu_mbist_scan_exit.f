rtl/jannu_pkg.sv
rtl/lib/jannu_clk_gate.sv
rtl/lib/jannu_clk_mux.sv
rtl/lib/jannu_sram.sv
rtl/lib/jannu_sync.sv
-y rtl/chan
-y rtl/top
+libext+.sv
tb/models/cells/ICGx2_ASAP7_75t_R.sv
tb/models/cells/INVx2_ASAP7_75t_R.sv
tb/models/cells/AO22x2_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tests/scan_exit/jannu_mbist_scan_exit_tb.sv
