# Top level: four hardened partitions, the SRAM column and the shared functions
include = "signoff/jannu_mbist.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/jannu_mbist/synth/jannu_mbist.v"
def = "build/jannu_mbist/final/jannu_mbist.def"
gds = "build/jannu_mbist/final/jannu_mbist.gds"

[power]
# Each partition draws what its own whole sign-off run measured at TT (44.62 mW). Without
# this its Liberty view gives it no power at all, and the top's drop leaves it out.
macro_mw.jannu_chan = 44.62
# Feed points of the bumps, written by flow/jannu_mbist/bumps.tcl from the droute stage's grid
# VDD: 36 bumps
sources.VDD = [
  ["M9", 24.350, 12.040],
  ["M9", 24.350, 18.040],
  ["M9", 24.350, 24.040],
  ["M9", 30.600, 12.040],
  ["M9", 30.600, 18.040],
  ["M9", 30.600, 24.040],
  ["M9", 24.350, 62.040],
  ["M9", 24.350, 68.040],
  ["M9", 24.350, 74.040],
  ["M9", 30.600, 62.040],
  ["M9", 30.600, 68.040],
  ["M9", 30.600, 74.040],
  ["M9", 24.350, 112.040],
  ["M9", 24.350, 118.040],
  ["M9", 24.350, 124.040],
  ["M9", 30.600, 112.040],
  ["M9", 30.600, 118.040],
  ["M9", 30.600, 124.040],
  ["M9", 74.350, 12.040],
  ["M9", 74.350, 18.040],
  ["M9", 74.350, 24.040],
  ["M9", 80.600, 12.040],
  ["M9", 80.600, 18.040],
  ["M9", 80.600, 24.040],
  ["M9", 74.350, 62.040],
  ["M9", 74.350, 68.040],
  ["M9", 74.350, 74.040],
  ["M9", 80.600, 62.040],
  ["M9", 80.600, 68.040],
  ["M9", 80.600, 74.040],
  ["M9", 74.350, 112.040],
  ["M9", 74.350, 118.040],
  ["M9", 74.350, 124.040],
  ["M9", 80.600, 112.040],
  ["M9", 80.600, 118.040],
  ["M9", 80.600, 124.040],
  ["M9", 124.350, 12.040],
  ["M9", 124.350, 18.040],
  ["M9", 124.350, 24.040],
  ["M9", 130.600, 12.040],
  ["M9", 130.600, 18.040],
  ["M9", 130.600, 24.040],
  ["M9", 124.350, 62.040],
  ["M9", 124.350, 68.040],
  ["M9", 124.350, 74.040],
  ["M9", 130.600, 62.040],
  ["M9", 130.600, 68.040],
  ["M9", 130.600, 74.040],
  ["M9", 124.350, 112.040],
  ["M9", 124.350, 118.040],
  ["M9", 124.350, 124.040],
  ["M9", 130.600, 112.040],
  ["M9", 130.600, 118.040],
  ["M9", 130.600, 124.040],
  ["M9", 174.350, 12.040],
  ["M9", 174.350, 18.040],
  ["M9", 174.350, 24.040],
  ["M9", 180.600, 12.040],
  ["M9", 180.600, 18.040],
  ["M9", 180.600, 24.040],
  ["M9", 174.350, 62.040],
  ["M9", 174.350, 68.040],
  ["M9", 174.350, 74.040],
  ["M9", 180.600, 62.040],
  ["M9", 180.600, 68.040],
  ["M9", 180.600, 74.040],
  ["M9", 174.350, 112.040],
  ["M9", 174.350, 118.040],
  ["M9", 174.350, 124.040],
  ["M9", 180.600, 112.040],
  ["M9", 180.600, 118.040],
  ["M9", 180.600, 124.040],
  ["M9", 224.350, 12.040],
  ["M9", 224.350, 18.040],
  ["M9", 224.350, 24.040],
  ["M9", 230.600, 12.040],
  ["M9", 230.600, 18.040],
  ["M9", 230.600, 24.040],
  ["M9", 224.350, 62.040],
  ["M9", 224.350, 68.040],
  ["M9", 224.350, 74.040],
  ["M9", 230.600, 62.040],
  ["M9", 230.600, 68.040],
  ["M9", 230.600, 74.040],
  ["M9", 224.350, 112.040],
  ["M9", 224.350, 118.040],
  ["M9", 224.350, 124.040],
  ["M9", 230.600, 112.040],
  ["M9", 230.600, 118.040],
  ["M9", 230.600, 124.040],
  ["M9", 274.350, 12.040],
  ["M9", 274.350, 18.040],
  ["M9", 274.350, 24.040],
  ["M9", 280.600, 12.040],
  ["M9", 280.600, 18.040],
  ["M9", 280.600, 24.040],
  ["M9", 274.350, 62.040],
  ["M9", 274.350, 68.040],
  ["M9", 274.350, 74.040],
  ["M9", 280.600, 62.040],
  ["M9", 280.600, 68.040],
  ["M9", 280.600, 74.040],
  ["M9", 274.350, 112.040],
  ["M9", 274.350, 118.040],
  ["M9", 274.350, 124.040],
  ["M9", 280.600, 112.040],
  ["M9", 280.600, 118.040],
  ["M9", 280.600, 124.040],
  ["M9", 324.350, 12.040],
  ["M9", 324.350, 18.040],
  ["M9", 324.350, 24.040],
  ["M9", 330.600, 12.040],
  ["M9", 330.600, 18.040],
  ["M9", 330.600, 24.040],
  ["M9", 324.350, 62.040],
  ["M9", 324.350, 68.040],
  ["M9", 324.350, 74.040],
  ["M9", 330.600, 62.040],
  ["M9", 330.600, 68.040],
  ["M9", 330.600, 74.040],
  ["M9", 324.350, 112.040],
  ["M9", 324.350, 118.040],
  ["M9", 324.350, 124.040],
  ["M9", 330.600, 112.040],
  ["M9", 330.600, 118.040],
  ["M9", 330.600, 124.040],
  ["M9", 374.350, 12.040],
  ["M9", 374.350, 18.040],
  ["M9", 374.350, 24.040],
  ["M9", 380.600, 12.040],
  ["M9", 380.600, 18.040],
  ["M9", 380.600, 24.040],
  ["M9", 374.350, 62.040],
  ["M9", 374.350, 68.040],
  ["M9", 374.350, 74.040],
  ["M9", 380.600, 62.040],
  ["M9", 380.600, 68.040],
  ["M9", 380.600, 74.040],
  ["M9", 374.350, 112.040],
  ["M9", 374.350, 118.040],
  ["M9", 374.350, 124.040],
  ["M9", 380.600, 112.040],
  ["M9", 380.600, 118.040],
  ["M9", 380.600, 124.040],
  ["M9", 424.350, 12.040],
  ["M9", 424.350, 18.040],
  ["M9", 424.350, 24.040],
  ["M9", 430.600, 12.040],
  ["M9", 430.600, 18.040],
  ["M9", 430.600, 24.040],
  ["M9", 424.350, 62.040],
  ["M9", 424.350, 68.040],
  ["M9", 424.350, 74.040],
  ["M9", 430.600, 62.040],
  ["M9", 430.600, 68.040],
  ["M9", 430.600, 74.040],
  ["M9", 424.350, 112.040],
  ["M9", 424.350, 118.040],
  ["M9", 424.350, 124.040],
  ["M9", 430.600, 112.040],
  ["M9", 430.600, 118.040],
  ["M9", 430.600, 124.040],
  ["M9", 474.350, 12.040],
  ["M9", 474.350, 18.040],
  ["M9", 474.350, 24.040],
  ["M9", 480.600, 12.040],
  ["M9", 480.600, 18.040],
  ["M9", 480.600, 24.040],
  ["M9", 474.350, 62.040],
  ["M9", 474.350, 68.040],
  ["M9", 474.350, 74.040],
  ["M9", 480.600, 62.040],
  ["M9", 480.600, 68.040],
  ["M9", 480.600, 74.040],
  ["M9", 474.350, 112.040],
  ["M9", 474.350, 118.040],
  ["M9", 474.350, 124.040],
  ["M9", 480.600, 112.040],
  ["M9", 480.600, 118.040],
  ["M9", 480.600, 124.040],
  ["M9", 524.350, 12.040],
  ["M9", 524.350, 18.040],
  ["M9", 524.350, 24.040],
  ["M9", 530.600, 12.040],
  ["M9", 530.600, 18.040],
  ["M9", 530.600, 24.040],
  ["M9", 524.350, 62.040],
  ["M9", 524.350, 68.040],
  ["M9", 524.350, 74.040],
  ["M9", 530.600, 62.040],
  ["M9", 530.600, 68.040],
  ["M9", 530.600, 74.040],
  ["M9", 524.350, 112.040],
  ["M9", 524.350, 118.040],
  ["M9", 524.350, 124.040],
  ["M9", 530.600, 112.040],
  ["M9", 530.600, 118.040],
  ["M9", 530.600, 124.040],
  ["M9", 574.350, 12.040],
  ["M9", 574.350, 18.040],
  ["M9", 574.350, 24.040],
  ["M9", 580.600, 12.040],
  ["M9", 580.600, 18.040],
  ["M9", 580.600, 24.040],
  ["M9", 574.350, 62.040],
  ["M9", 574.350, 68.040],
  ["M9", 574.350, 74.040],
  ["M9", 580.600, 62.040],
  ["M9", 580.600, 68.040],
  ["M9", 580.600, 74.040],
  ["M9", 574.350, 112.040],
  ["M9", 574.350, 118.040],
  ["M9", 574.350, 124.040],
  ["M9", 580.600, 112.040],
  ["M9", 580.600, 118.040],
  ["M9", 580.600, 124.040],
]
# VSS: 36 bumps
sources.VSS = [
  ["M9", 46.750, 12.040],
  ["M9", 46.750, 18.040],
  ["M9", 46.750, 24.040],
  ["M9", 53.000, 12.040],
  ["M9", 53.000, 18.040],
  ["M9", 53.000, 24.040],
  ["M9", 46.750, 62.040],
  ["M9", 46.750, 68.040],
  ["M9", 46.750, 74.040],
  ["M9", 53.000, 62.040],
  ["M9", 53.000, 68.040],
  ["M9", 53.000, 74.040],
  ["M9", 46.750, 112.040],
  ["M9", 46.750, 118.040],
  ["M9", 46.750, 124.040],
  ["M9", 53.000, 112.040],
  ["M9", 53.000, 118.040],
  ["M9", 53.000, 124.040],
  ["M9", 96.750, 12.040],
  ["M9", 96.750, 18.040],
  ["M9", 96.750, 24.040],
  ["M9", 103.000, 12.040],
  ["M9", 103.000, 18.040],
  ["M9", 103.000, 24.040],
  ["M9", 96.750, 62.040],
  ["M9", 96.750, 68.040],
  ["M9", 96.750, 74.040],
  ["M9", 103.000, 62.040],
  ["M9", 103.000, 68.040],
  ["M9", 103.000, 74.040],
  ["M9", 96.750, 112.040],
  ["M9", 96.750, 118.040],
  ["M9", 96.750, 124.040],
  ["M9", 103.000, 112.040],
  ["M9", 103.000, 118.040],
  ["M9", 103.000, 124.040],
  ["M9", 146.750, 12.040],
  ["M9", 146.750, 18.040],
  ["M9", 146.750, 24.040],
  ["M9", 153.000, 12.040],
  ["M9", 153.000, 18.040],
  ["M9", 153.000, 24.040],
  ["M9", 146.750, 62.040],
  ["M9", 146.750, 68.040],
  ["M9", 146.750, 74.040],
  ["M9", 153.000, 62.040],
  ["M9", 153.000, 68.040],
  ["M9", 153.000, 74.040],
  ["M9", 146.750, 112.040],
  ["M9", 146.750, 118.040],
  ["M9", 146.750, 124.040],
  ["M9", 153.000, 112.040],
  ["M9", 153.000, 118.040],
  ["M9", 153.000, 124.040],
  ["M9", 196.750, 12.040],
  ["M9", 196.750, 18.040],
  ["M9", 196.750, 24.040],
  ["M9", 203.000, 12.040],
  ["M9", 203.000, 18.040],
  ["M9", 203.000, 24.040],
  ["M9", 196.750, 62.040],
  ["M9", 196.750, 68.040],
  ["M9", 196.750, 74.040],
  ["M9", 203.000, 62.040],
  ["M9", 203.000, 68.040],
  ["M9", 203.000, 74.040],
  ["M9", 196.750, 112.040],
  ["M9", 196.750, 118.040],
  ["M9", 196.750, 124.040],
  ["M9", 203.000, 112.040],
  ["M9", 203.000, 118.040],
  ["M9", 203.000, 124.040],
  ["M9", 246.750, 12.040],
  ["M9", 246.750, 18.040],
  ["M9", 246.750, 24.040],
  ["M9", 253.000, 12.040],
  ["M9", 253.000, 18.040],
  ["M9", 253.000, 24.040],
  ["M9", 246.750, 62.040],
  ["M9", 246.750, 68.040],
  ["M9", 246.750, 74.040],
  ["M9", 253.000, 62.040],
  ["M9", 253.000, 68.040],
  ["M9", 253.000, 74.040],
  ["M9", 246.750, 112.040],
  ["M9", 246.750, 118.040],
  ["M9", 246.750, 124.040],
  ["M9", 253.000, 112.040],
  ["M9", 253.000, 118.040],
  ["M9", 253.000, 124.040],
  ["M9", 296.750, 12.040],
  ["M9", 296.750, 18.040],
  ["M9", 296.750, 24.040],
  ["M9", 303.000, 12.040],
  ["M9", 303.000, 18.040],
  ["M9", 303.000, 24.040],
  ["M9", 296.750, 62.040],
  ["M9", 296.750, 68.040],
  ["M9", 296.750, 74.040],
  ["M9", 303.000, 62.040],
  ["M9", 303.000, 68.040],
  ["M9", 303.000, 74.040],
  ["M9", 296.750, 112.040],
  ["M9", 296.750, 118.040],
  ["M9", 296.750, 124.040],
  ["M9", 303.000, 112.040],
  ["M9", 303.000, 118.040],
  ["M9", 303.000, 124.040],
  ["M9", 346.750, 12.040],
  ["M9", 346.750, 18.040],
  ["M9", 346.750, 24.040],
  ["M9", 353.000, 12.040],
  ["M9", 353.000, 18.040],
  ["M9", 353.000, 24.040],
  ["M9", 346.750, 62.040],
  ["M9", 346.750, 68.040],
  ["M9", 346.750, 74.040],
  ["M9", 353.000, 62.040],
  ["M9", 353.000, 68.040],
  ["M9", 353.000, 74.040],
  ["M9", 346.750, 112.040],
  ["M9", 346.750, 118.040],
  ["M9", 346.750, 124.040],
  ["M9", 353.000, 112.040],
  ["M9", 353.000, 118.040],
  ["M9", 353.000, 124.040],
  ["M9", 396.750, 12.040],
  ["M9", 396.750, 18.040],
  ["M9", 396.750, 24.040],
  ["M9", 403.000, 12.040],
  ["M9", 403.000, 18.040],
  ["M9", 403.000, 24.040],
  ["M9", 396.750, 62.040],
  ["M9", 396.750, 68.040],
  ["M9", 396.750, 74.040],
  ["M9", 403.000, 62.040],
  ["M9", 403.000, 68.040],
  ["M9", 403.000, 74.040],
  ["M9", 396.750, 112.040],
  ["M9", 396.750, 118.040],
  ["M9", 396.750, 124.040],
  ["M9", 403.000, 112.040],
  ["M9", 403.000, 118.040],
  ["M9", 403.000, 124.040],
  ["M9", 446.750, 12.040],
  ["M9", 446.750, 18.040],
  ["M9", 446.750, 24.040],
  ["M9", 453.000, 12.040],
  ["M9", 453.000, 18.040],
  ["M9", 453.000, 24.040],
  ["M9", 446.750, 62.040],
  ["M9", 446.750, 68.040],
  ["M9", 446.750, 74.040],
  ["M9", 453.000, 62.040],
  ["M9", 453.000, 68.040],
  ["M9", 453.000, 74.040],
  ["M9", 446.750, 112.040],
  ["M9", 446.750, 118.040],
  ["M9", 446.750, 124.040],
  ["M9", 453.000, 112.040],
  ["M9", 453.000, 118.040],
  ["M9", 453.000, 124.040],
  ["M9", 496.750, 12.040],
  ["M9", 496.750, 18.040],
  ["M9", 496.750, 24.040],
  ["M9", 503.000, 12.040],
  ["M9", 503.000, 18.040],
  ["M9", 503.000, 24.040],
  ["M9", 496.750, 62.040],
  ["M9", 496.750, 68.040],
  ["M9", 496.750, 74.040],
  ["M9", 503.000, 62.040],
  ["M9", 503.000, 68.040],
  ["M9", 503.000, 74.040],
  ["M9", 496.750, 112.040],
  ["M9", 496.750, 118.040],
  ["M9", 496.750, 124.040],
  ["M9", 503.000, 112.040],
  ["M9", 503.000, 118.040],
  ["M9", 503.000, 124.040],
  ["M9", 546.750, 12.040],
  ["M9", 546.750, 18.040],
  ["M9", 546.750, 24.040],
  ["M9", 553.000, 12.040],
  ["M9", 553.000, 18.040],
  ["M9", 553.000, 24.040],
  ["M9", 546.750, 62.040],
  ["M9", 546.750, 68.040],
  ["M9", 546.750, 74.040],
  ["M9", 553.000, 62.040],
  ["M9", 553.000, 68.040],
  ["M9", 553.000, 74.040],
  ["M9", 546.750, 112.040],
  ["M9", 546.750, 118.040],
  ["M9", 546.750, 124.040],
  ["M9", 553.000, 112.040],
  ["M9", 553.000, 118.040],
  ["M9", 553.000, 124.040],
  ["M9", 596.750, 12.040],
  ["M9", 596.750, 18.040],
  ["M9", 596.750, 24.040],
  ["M9", 603.000, 12.040],
  ["M9", 603.000, 18.040],
  ["M9", 603.000, 24.040],
  ["M9", 596.750, 62.040],
  ["M9", 596.750, 68.040],
  ["M9", 596.750, 74.040],
  ["M9", 603.000, 62.040],
  ["M9", 603.000, 68.040],
  ["M9", 603.000, 74.040],
  ["M9", 596.750, 112.040],
  ["M9", 596.750, 118.040],
  ["M9", 596.750, 124.040],
  ["M9", 603.000, 112.040],
  ["M9", 603.000, 118.040],
  ["M9", 603.000, 124.040],
]

[[mode]]
name = "func"
sdc = ["constraints/jannu_mbist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jannu_mbist/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "jannu_chan"
lef = "build/jannu_chan/views/jannu_chan.lef"
gds = "build/jannu_chan/final/jannu_chan.gds"
lib = { slow = "build/jannu_chan/views/jannu_chan_ss.lib", typical = "build/jannu_chan/views/jannu_chan_tt.lib", fast = "build/jannu_chan/views/jannu_chan_ff.lib" }

# Shift: the tester's scan ports get 2 ns of the 10 ns scan_clk period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan"

[[inserted]]
hold = { "jannu_chan/scan_in" = 0 }
stage = "layout"
reason = "the chains are led through the partitions' scan_in pins, which the RTL ties low; the partition's own rtl and equiv checks show scan_in unread while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of every chain segment, so that a chain may pass from one clock tree to another in shift"

# crossings between ck_cfg and the core clocks, all in the configuration endpoint
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_endpoint.u_in_fifo.read_gray", "u_cfg_endpoint.u_in_fifo.write_gray", "u_cfg_endpoint.u_out_fifo.read_gray", "u_cfg_endpoint.u_out_fifo.write_gray"]
reason = "Gray-coded pointers of the two asynchronous FIFOs, each into a two-flop synchronizer behind the wrapper"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_endpoint.u_sync_core_rst.stage_q", "u_clock_unit.u_sync_dfi_rst.stage_q"]
reason = "the core reset is synchronized to ck_dfi for the core and to ck_cfg for the endpoint's FIFO sides"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_endpoint.u_sync_cfg_rst.stage_q", "u_clock_unit.u_sync_cfg_rst.stage_q"]
reason = "the configuration reset is synchronized to ck_cfg, and to the core clock for the FIFO sides there"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_endpoint.u_out_fifo.storage"]
to = ["cfg_out_data"]
reason = "response words written on ck_qtr are read on ck_cfg only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_endpoint.u_in_fifo.storage"]
reason = "packet words written on ck_cfg are read on ck_qtr only behind the synchronized write pointer"
