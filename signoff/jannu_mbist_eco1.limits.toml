# Jannu-MBIST top level after its first ECO: the specification's limits, the same as the top's
kind = "block"
kit = "asap7"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 2.71186

[[timing.clock]]
name = "ck_dfi"
modes = ["func"]
period_ns = 0.67797
uncertainty_ns = [0.008, 0.02034]

[[timing.clock]]
name = "ck_half"
modes = ["func"]
period_ns = 1.35593
uncertainty_ns = [0.008, 0.04068]

[[timing.clock]]
name = "ck_qtr"
modes = ["func"]
period_ns = 2.71186
uncertainty_ns = [0.008, 0.08136]

[[timing.clock]]
name = "ck_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ch*_phy_dfi_*"
modes = ["func"]
input_ns = [0.070, 0.441]
output_ns = [-0.030, 0.441]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ch*_mc_dfi_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_column_gap_cycles"
max = 2

[[goal]]
figure = "bench_log_gap_cycles"
max = 1

# Outline at the specification's utilizations: four partitions at 68% (15,699 um2 each),
# the column at 62% (its 12,719 um2 of SRAMs and cells over 20,515 um2), the two 10 um
# repeater channels and the partitions' north and south port strips: about 88,100 um2,
# within 2.5%
[[goal]]
figure = "die_area_um2"
min = 85900
max = 90300
