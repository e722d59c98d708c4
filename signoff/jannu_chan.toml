# Channel partition, hardened once and placed four times
include = "signoff/jannu_chan.limits.toml"
design = "designs/jannu_chan.json"
patience = 4

# ck_half and ck_qtr are ck_dfi pulse trains that the divider gates at the top cut, so every
# rising edge of either is a ck_dfi rising edge and the three keep a fixed phase.
related_clocks = [["ck_dfi", "ck_half", "ck_qtr"]]

[files]
synth = "build/jannu_chan/synth/jannu_chan.v"
def = "build/jannu_chan/final/jannu_chan.def"
gds = "build/jannu_chan/final/jannu_chan.gds"

[[mode]]
name = "func"
sdc = ["constraints/jannu_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jannu_chan/shift.sdc"]

# Partition port budgets: the top's budgets plus its port buffer and wire and the offset
# between the two levels' references, widened by each interface's guard band, as
# constraints/jannu_chan/budgets.tcl gives them from the routed top (least rounded up,
# greatest down, to the ps)
[[timing.port]]
name = ["phy_dfi_rddata*", "phy_dfi_rddata_valid*"]
modes = ["func"]
input_ns = [0.048, 0.464]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["phy_dfi_row*", "phy_dfi_col*", "phy_dfi_wrdata*", "phy_dfi_wrdata_en*", "phy_dfi_rddata_en*"]
modes = ["func"]
output_ns = [0.003, 0.544]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["mc_dfi_row*", "mc_dfi_col*", "mc_dfi_wrdata*", "mc_dfi_wrdata_en*", "mc_dfi_rddata_en*"]
modes = ["func"]
input_ns = [-0.024, 0.297]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["mc_dfi_rddata*", "mc_dfi_rddata_valid*"]
modes = ["func"]
output_ns = [0.013, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.045, 0.396]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Column-facing ports: half a ck_qtr period on each side of the boundary
[[timing.port]]
name = ["bc_*", "chan_id*", "fr_ready"]
modes = ["func"]
input_ns = [0.0, 1.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["st_*", "fr_valid", "fr_data*"]
modes = ["func"]
output_ns = [0.0, 1.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift: 2 ns of the 10 ns scan_clk period outside the partition on each side, since
# the chain's last lockup latch releases scan_out only at mid-period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.085, 2.0]
output_ns = [0.015, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch ends each scan chain, open while its last flop's clock is low, so the next segment of the top's chain may be clocked up to half a period later"

[[allow]]
what = "unread_input"
names = ["bc_op[32]", "bc_op[33]", "bc_op[34]", "bc_op[35]", "bc_op[36]", "bc_op[37]", "bc_op[38]", "bc_op[39]"]
reason = "bits 39 to 32 of the broadcast operation are reserved in every operation kind"
