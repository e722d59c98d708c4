# Jannu-MBIST channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at the specification's 68% utilization, from the cell area of the frozen RTL's
# signed-off layout (10,675 um2 / 0.68 = 15,699 um2), within 66.5% to 69.5%
[[goal]]
figure = "die_area_um2"
min = 15350
max = 16050
