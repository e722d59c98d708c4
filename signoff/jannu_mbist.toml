# Top level: four hardened partitions, the SRAM column and the shared functions
include = "signoff/jannu_mbist.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/jannu_mbist/synth/jannu_mbist.v"
def = "build/jannu_mbist/final/jannu_mbist.def"
gds = "build/jannu_mbist/final/jannu_mbist.gds"

[power]
# Each partition draws what its own whole sign-off run measured at TT (46.99 mW, record run
# of release 2.2). Without this its Liberty view gives it no power at all, and the top's drop
# leaves it out.
macro_mw.jannu_chan = 46.99
# Feed points of the bumps, written by flow/jannu_mbist/bumps.tcl from the droute stage's grid
# VDD: 39 bumps
sources.VDD = [
  ["M9", 24.650, 10.420],
  ["M9", 24.650, 16.420],
  ["M9", 24.650, 22.420],
  ["M9", 30.900, 10.420],
  ["M9", 30.900, 16.420],
  ["M9", 30.900, 22.420],
  ["M9", 24.650, 60.420],
  ["M9", 24.650, 66.420],
  ["M9", 24.650, 72.420],
  ["M9", 30.900, 60.420],
  ["M9", 30.900, 66.420],
  ["M9", 30.900, 72.420],
  ["M9", 24.650, 110.420],
  ["M9", 24.650, 116.420],
  ["M9", 24.650, 122.420],
  ["M9", 30.900, 110.420],
  ["M9", 30.900, 116.420],
  ["M9", 30.900, 122.420],
  ["M9", 74.650, 10.420],
  ["M9", 74.650, 16.420],
  ["M9", 74.650, 22.420],
  ["M9", 80.900, 10.420],
  ["M9", 80.900, 16.420],
  ["M9", 80.900, 22.420],
  ["M9", 74.650, 60.420],
  ["M9", 74.650, 66.420],
  ["M9", 74.650, 72.420],
  ["M9", 80.900, 60.420],
  ["M9", 80.900, 66.420],
  ["M9", 80.900, 72.420],
  ["M9", 74.650, 110.420],
  ["M9", 74.650, 116.420],
  ["M9", 74.650, 122.420],
  ["M9", 80.900, 110.420],
  ["M9", 80.900, 116.420],
  ["M9", 80.900, 122.420],
  ["M9", 124.650, 10.420],
  ["M9", 124.650, 16.420],
  ["M9", 124.650, 22.420],
  ["M9", 130.900, 10.420],
  ["M9", 130.900, 16.420],
  ["M9", 130.900, 22.420],
  ["M9", 124.650, 60.420],
  ["M9", 124.650, 66.420],
  ["M9", 124.650, 72.420],
  ["M9", 130.900, 60.420],
  ["M9", 130.900, 66.420],
  ["M9", 130.900, 72.420],
  ["M9", 124.650, 110.420],
  ["M9", 124.650, 116.420],
  ["M9", 124.650, 122.420],
  ["M9", 130.900, 110.420],
  ["M9", 130.900, 116.420],
  ["M9", 130.900, 122.420],
  ["M9", 174.650, 10.420],
  ["M9", 174.650, 16.420],
  ["M9", 174.650, 22.420],
  ["M9", 180.900, 10.420],
  ["M9", 180.900, 16.420],
  ["M9", 180.900, 22.420],
  ["M9", 174.650, 60.420],
  ["M9", 174.650, 66.420],
  ["M9", 174.650, 72.420],
  ["M9", 180.900, 60.420],
  ["M9", 180.900, 66.420],
  ["M9", 180.900, 72.420],
  ["M9", 174.650, 110.420],
  ["M9", 174.650, 116.420],
  ["M9", 174.650, 122.420],
  ["M9", 180.900, 110.420],
  ["M9", 180.900, 116.420],
  ["M9", 180.900, 122.420],
  ["M9", 224.650, 10.420],
  ["M9", 224.650, 16.420],
  ["M9", 224.650, 22.420],
  ["M9", 230.900, 10.420],
  ["M9", 230.900, 16.420],
  ["M9", 230.900, 22.420],
  ["M9", 224.650, 60.420],
  ["M9", 224.650, 66.420],
  ["M9", 224.650, 72.420],
  ["M9", 230.900, 60.420],
  ["M9", 230.900, 66.420],
  ["M9", 230.900, 72.420],
  ["M9", 224.650, 110.420],
  ["M9", 224.650, 116.420],
  ["M9", 224.650, 122.420],
  ["M9", 230.900, 110.420],
  ["M9", 230.900, 116.420],
  ["M9", 230.900, 122.420],
  ["M9", 274.650, 10.420],
  ["M9", 274.650, 16.420],
  ["M9", 274.650, 22.420],
  ["M9", 280.900, 10.420],
  ["M9", 280.900, 16.420],
  ["M9", 280.900, 22.420],
  ["M9", 274.650, 60.420],
  ["M9", 274.650, 66.420],
  ["M9", 274.650, 72.420],
  ["M9", 280.900, 60.420],
  ["M9", 280.900, 66.420],
  ["M9", 280.900, 72.420],
  ["M9", 274.650, 110.420],
  ["M9", 274.650, 116.420],
  ["M9", 274.650, 122.420],
  ["M9", 280.900, 110.420],
  ["M9", 280.900, 116.420],
  ["M9", 280.900, 122.420],
  ["M9", 324.650, 10.420],
  ["M9", 324.650, 16.420],
  ["M9", 324.650, 22.420],
  ["M9", 330.900, 10.420],
  ["M9", 330.900, 16.420],
  ["M9", 330.900, 22.420],
  ["M9", 324.650, 60.420],
  ["M9", 324.650, 66.420],
  ["M9", 324.650, 72.420],
  ["M9", 330.900, 60.420],
  ["M9", 330.900, 66.420],
  ["M9", 330.900, 72.420],
  ["M9", 324.650, 110.420],
  ["M9", 324.650, 116.420],
  ["M9", 324.650, 122.420],
  ["M9", 330.900, 110.420],
  ["M9", 330.900, 116.420],
  ["M9", 330.900, 122.420],
  ["M9", 374.650, 10.420],
  ["M9", 374.650, 16.420],
  ["M9", 374.650, 22.420],
  ["M9", 380.900, 10.420],
  ["M9", 380.900, 16.420],
  ["M9", 380.900, 22.420],
  ["M9", 374.650, 60.420],
  ["M9", 374.650, 66.420],
  ["M9", 374.650, 72.420],
  ["M9", 380.900, 60.420],
  ["M9", 380.900, 66.420],
  ["M9", 380.900, 72.420],
  ["M9", 374.650, 110.420],
  ["M9", 374.650, 116.420],
  ["M9", 374.650, 122.420],
  ["M9", 380.900, 110.420],
  ["M9", 380.900, 116.420],
  ["M9", 380.900, 122.420],
  ["M9", 424.650, 10.420],
  ["M9", 424.650, 16.420],
  ["M9", 424.650, 22.420],
  ["M9", 430.900, 10.420],
  ["M9", 430.900, 16.420],
  ["M9", 430.900, 22.420],
  ["M9", 424.650, 60.420],
  ["M9", 424.650, 66.420],
  ["M9", 424.650, 72.420],
  ["M9", 430.900, 60.420],
  ["M9", 430.900, 66.420],
  ["M9", 430.900, 72.420],
  ["M9", 424.650, 110.420],
  ["M9", 424.650, 116.420],
  ["M9", 424.650, 122.420],
  ["M9", 430.900, 110.420],
  ["M9", 430.900, 116.420],
  ["M9", 430.900, 122.420],
  ["M9", 474.650, 10.420],
  ["M9", 474.650, 16.420],
  ["M9", 474.650, 22.420],
  ["M9", 480.900, 10.420],
  ["M9", 480.900, 16.420],
  ["M9", 480.900, 22.420],
  ["M9", 474.650, 60.420],
  ["M9", 474.650, 66.420],
  ["M9", 474.650, 72.420],
  ["M9", 480.900, 60.420],
  ["M9", 480.900, 66.420],
  ["M9", 480.900, 72.420],
  ["M9", 474.650, 110.420],
  ["M9", 474.650, 116.420],
  ["M9", 474.650, 122.420],
  ["M9", 480.900, 110.420],
  ["M9", 480.900, 116.420],
  ["M9", 480.900, 122.420],
  ["M9", 524.650, 10.420],
  ["M9", 524.650, 16.420],
  ["M9", 524.650, 22.420],
  ["M9", 530.900, 10.420],
  ["M9", 530.900, 16.420],
  ["M9", 530.900, 22.420],
  ["M9", 524.650, 60.420],
  ["M9", 524.650, 66.420],
  ["M9", 524.650, 72.420],
  ["M9", 530.900, 60.420],
  ["M9", 530.900, 66.420],
  ["M9", 530.900, 72.420],
  ["M9", 524.650, 110.420],
  ["M9", 524.650, 116.420],
  ["M9", 524.650, 122.420],
  ["M9", 530.900, 110.420],
  ["M9", 530.900, 116.420],
  ["M9", 530.900, 122.420],
  ["M9", 574.650, 10.420],
  ["M9", 574.650, 16.420],
  ["M9", 574.650, 22.420],
  ["M9", 580.900, 10.420],
  ["M9", 580.900, 16.420],
  ["M9", 580.900, 22.420],
  ["M9", 574.650, 60.420],
  ["M9", 574.650, 66.420],
  ["M9", 574.650, 72.420],
  ["M9", 580.900, 60.420],
  ["M9", 580.900, 66.420],
  ["M9", 580.900, 72.420],
  ["M9", 574.650, 110.420],
  ["M9", 574.650, 116.420],
  ["M9", 574.650, 122.420],
  ["M9", 580.900, 110.420],
  ["M9", 580.900, 116.420],
  ["M9", 580.900, 122.420],
  ["M9", 624.650, 10.420],
  ["M9", 624.650, 16.420],
  ["M9", 624.650, 22.420],
  ["M9", 630.900, 10.420],
  ["M9", 630.900, 16.420],
  ["M9", 630.900, 22.420],
  ["M9", 624.650, 60.420],
  ["M9", 624.650, 66.420],
  ["M9", 624.650, 72.420],
  ["M9", 630.900, 60.420],
  ["M9", 630.900, 66.420],
  ["M9", 630.900, 72.420],
  ["M9", 624.650, 110.420],
  ["M9", 624.650, 116.420],
  ["M9", 624.650, 122.420],
  ["M9", 630.900, 110.420],
  ["M9", 630.900, 116.420],
  ["M9", 630.900, 122.420],
]
# VSS: 39 bumps
sources.VSS = [
  ["M9", 46.750, 10.420],
  ["M9", 46.750, 16.420],
  ["M9", 46.750, 22.420],
  ["M9", 53.000, 10.420],
  ["M9", 53.000, 16.420],
  ["M9", 53.000, 22.420],
  ["M9", 46.750, 60.420],
  ["M9", 46.750, 66.420],
  ["M9", 46.750, 72.420],
  ["M9", 53.000, 60.420],
  ["M9", 53.000, 66.420],
  ["M9", 53.000, 72.420],
  ["M9", 46.750, 110.420],
  ["M9", 46.750, 116.420],
  ["M9", 46.750, 122.420],
  ["M9", 53.000, 110.420],
  ["M9", 53.000, 116.420],
  ["M9", 53.000, 122.420],
  ["M9", 96.750, 10.420],
  ["M9", 96.750, 16.420],
  ["M9", 96.750, 22.420],
  ["M9", 103.000, 10.420],
  ["M9", 103.000, 16.420],
  ["M9", 103.000, 22.420],
  ["M9", 96.750, 60.420],
  ["M9", 96.750, 66.420],
  ["M9", 96.750, 72.420],
  ["M9", 103.000, 60.420],
  ["M9", 103.000, 66.420],
  ["M9", 103.000, 72.420],
  ["M9", 96.750, 110.420],
  ["M9", 96.750, 116.420],
  ["M9", 96.750, 122.420],
  ["M9", 103.000, 110.420],
  ["M9", 103.000, 116.420],
  ["M9", 103.000, 122.420],
  ["M9", 146.750, 10.420],
  ["M9", 146.750, 16.420],
  ["M9", 146.750, 22.420],
  ["M9", 153.000, 10.420],
  ["M9", 153.000, 16.420],
  ["M9", 153.000, 22.420],
  ["M9", 146.750, 60.420],
  ["M9", 146.750, 66.420],
  ["M9", 146.750, 72.420],
  ["M9", 153.000, 60.420],
  ["M9", 153.000, 66.420],
  ["M9", 153.000, 72.420],
  ["M9", 146.750, 110.420],
  ["M9", 146.750, 116.420],
  ["M9", 146.750, 122.420],
  ["M9", 153.000, 110.420],
  ["M9", 153.000, 116.420],
  ["M9", 153.000, 122.420],
  ["M9", 196.750, 10.420],
  ["M9", 196.750, 16.420],
  ["M9", 196.750, 22.420],
  ["M9", 203.000, 10.420],
  ["M9", 203.000, 16.420],
  ["M9", 203.000, 22.420],
  ["M9", 196.750, 60.420],
  ["M9", 196.750, 66.420],
  ["M9", 196.750, 72.420],
  ["M9", 203.000, 60.420],
  ["M9", 203.000, 66.420],
  ["M9", 203.000, 72.420],
  ["M9", 196.750, 110.420],
  ["M9", 196.750, 116.420],
  ["M9", 196.750, 122.420],
  ["M9", 203.000, 110.420],
  ["M9", 203.000, 116.420],
  ["M9", 203.000, 122.420],
  ["M9", 246.750, 10.420],
  ["M9", 246.750, 16.420],
  ["M9", 246.750, 22.420],
  ["M9", 253.000, 10.420],
  ["M9", 253.000, 16.420],
  ["M9", 253.000, 22.420],
  ["M9", 246.750, 60.420],
  ["M9", 246.750, 66.420],
  ["M9", 246.750, 72.420],
  ["M9", 253.000, 60.420],
  ["M9", 253.000, 66.420],
  ["M9", 253.000, 72.420],
  ["M9", 246.750, 110.420],
  ["M9", 246.750, 116.420],
  ["M9", 246.750, 122.420],
  ["M9", 253.000, 110.420],
  ["M9", 253.000, 116.420],
  ["M9", 253.000, 122.420],
  ["M9", 296.750, 10.420],
  ["M9", 296.750, 16.420],
  ["M9", 296.750, 22.420],
  ["M9", 303.000, 10.420],
  ["M9", 303.000, 16.420],
  ["M9", 303.000, 22.420],
  ["M9", 296.750, 60.420],
  ["M9", 296.750, 66.420],
  ["M9", 296.750, 72.420],
  ["M9", 303.000, 60.420],
  ["M9", 303.000, 66.420],
  ["M9", 303.000, 72.420],
  ["M9", 296.750, 110.420],
  ["M9", 296.750, 116.420],
  ["M9", 296.750, 122.420],
  ["M9", 303.000, 110.420],
  ["M9", 303.000, 116.420],
  ["M9", 303.000, 122.420],
  ["M9", 346.750, 10.420],
  ["M9", 346.750, 16.420],
  ["M9", 346.750, 22.420],
  ["M9", 353.000, 10.420],
  ["M9", 353.000, 16.420],
  ["M9", 353.000, 22.420],
  ["M9", 346.750, 60.420],
  ["M9", 346.750, 66.420],
  ["M9", 346.750, 72.420],
  ["M9", 353.000, 60.420],
  ["M9", 353.000, 66.420],
  ["M9", 353.000, 72.420],
  ["M9", 346.750, 110.420],
  ["M9", 346.750, 116.420],
  ["M9", 346.750, 122.420],
  ["M9", 353.000, 110.420],
  ["M9", 353.000, 116.420],
  ["M9", 353.000, 122.420],
  ["M9", 396.750, 10.420],
  ["M9", 396.750, 16.420],
  ["M9", 396.750, 22.420],
  ["M9", 403.000, 10.420],
  ["M9", 403.000, 16.420],
  ["M9", 403.000, 22.420],
  ["M9", 396.750, 60.420],
  ["M9", 396.750, 66.420],
  ["M9", 396.750, 72.420],
  ["M9", 403.000, 60.420],
  ["M9", 403.000, 66.420],
  ["M9", 403.000, 72.420],
  ["M9", 396.750, 110.420],
  ["M9", 396.750, 116.420],
  ["M9", 396.750, 122.420],
  ["M9", 403.000, 110.420],
  ["M9", 403.000, 116.420],
  ["M9", 403.000, 122.420],
  ["M9", 446.750, 10.420],
  ["M9", 446.750, 16.420],
  ["M9", 446.750, 22.420],
  ["M9", 453.000, 10.420],
  ["M9", 453.000, 16.420],
  ["M9", 453.000, 22.420],
  ["M9", 446.750, 60.420],
  ["M9", 446.750, 66.420],
  ["M9", 446.750, 72.420],
  ["M9", 453.000, 60.420],
  ["M9", 453.000, 66.420],
  ["M9", 453.000, 72.420],
  ["M9", 446.750, 110.420],
  ["M9", 446.750, 116.420],
  ["M9", 446.750, 122.420],
  ["M9", 453.000, 110.420],
  ["M9", 453.000, 116.420],
  ["M9", 453.000, 122.420],
  ["M9", 496.750, 10.420],
  ["M9", 496.750, 16.420],
  ["M9", 496.750, 22.420],
  ["M9", 503.000, 10.420],
  ["M9", 503.000, 16.420],
  ["M9", 503.000, 22.420],
  ["M9", 496.750, 60.420],
  ["M9", 496.750, 66.420],
  ["M9", 496.750, 72.420],
  ["M9", 503.000, 60.420],
  ["M9", 503.000, 66.420],
  ["M9", 503.000, 72.420],
  ["M9", 496.750, 110.420],
  ["M9", 496.750, 116.420],
  ["M9", 496.750, 122.420],
  ["M9", 503.000, 110.420],
  ["M9", 503.000, 116.420],
  ["M9", 503.000, 122.420],
  ["M9", 546.750, 10.420],
  ["M9", 546.750, 16.420],
  ["M9", 546.750, 22.420],
  ["M9", 553.000, 10.420],
  ["M9", 553.000, 16.420],
  ["M9", 553.000, 22.420],
  ["M9", 546.750, 60.420],
  ["M9", 546.750, 66.420],
  ["M9", 546.750, 72.420],
  ["M9", 553.000, 60.420],
  ["M9", 553.000, 66.420],
  ["M9", 553.000, 72.420],
  ["M9", 546.750, 110.420],
  ["M9", 546.750, 116.420],
  ["M9", 546.750, 122.420],
  ["M9", 553.000, 110.420],
  ["M9", 553.000, 116.420],
  ["M9", 553.000, 122.420],
  ["M9", 596.750, 10.420],
  ["M9", 596.750, 16.420],
  ["M9", 596.750, 22.420],
  ["M9", 603.000, 10.420],
  ["M9", 603.000, 16.420],
  ["M9", 603.000, 22.420],
  ["M9", 596.750, 60.420],
  ["M9", 596.750, 66.420],
  ["M9", 596.750, 72.420],
  ["M9", 603.000, 60.420],
  ["M9", 603.000, 66.420],
  ["M9", 603.000, 72.420],
  ["M9", 596.750, 110.420],
  ["M9", 596.750, 116.420],
  ["M9", 596.750, 122.420],
  ["M9", 603.000, 110.420],
  ["M9", 603.000, 116.420],
  ["M9", 603.000, 122.420],
  ["M9", 646.750, 10.420],
  ["M9", 646.750, 16.420],
  ["M9", 646.750, 22.420],
  ["M9", 653.000, 10.420],
  ["M9", 653.000, 16.420],
  ["M9", 653.000, 22.420],
  ["M9", 646.750, 60.420],
  ["M9", 646.750, 66.420],
  ["M9", 646.750, 72.420],
  ["M9", 653.000, 60.420],
  ["M9", 653.000, 66.420],
  ["M9", 653.000, 72.420],
  ["M9", 646.750, 110.420],
  ["M9", 646.750, 116.420],
  ["M9", 646.750, 122.420],
  ["M9", 653.000, 110.420],
  ["M9", 653.000, 116.420],
  ["M9", 653.000, 122.420],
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

# The chains are stitched one clock tree at a time, so the top's last segment of chain 7
# ends on the ck_cfg tree, and its lockup latch hands the bit on to u_chan0's chain on ck_dfi.
[[crossing]]
scheme = "other"
from = ["scan_lockup_7_top"]
to = ["u_chan0.scan_in"]
reason = "scan data, which moves only in shift, where scan_clk clocks both ends and the lockup latch holds the bit for half a period; in func scan_en is low and no flop takes its SI"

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

[[fault]]
patch = "tests/faults/divider_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_reset_sync.patch"
fails = "bench"

# A missing scan_out gate must fail gate simulation, whose runs check scan_out at 0 in every
# cycle with scan_mode low. The top is rebuilt from its chains on, on the placed layout and the
# partition's views as they stand.
[[fault]]
patch = "tests/faults/scan_out_gate.patch"
build = "make top-rebuild"
fails = "gatesim"
needs = ["build/jannu_mbist/place/jannu_mbist.odb", "build/jannu_mbist/place/jannu_mbist.def",
  "build/jannu_chan/views/jannu_chan.lef", "build/jannu_chan/views/jannu_chan_ss.lib",
  "build/jannu_chan/views/jannu_chan_ff.lib", "build/jannu_chan/views/jannu_chan_tt.lib",
  "build/jannu_chan/final/jannu_chan.gds"]

# An exit sequence without reset pulses must fail the bench's scan_hold run.
[[fault]]
patch = "tests/faults/no_exit_pulses.patch"
fails = "bench"

# The views committed in views/ equal those that make handoff writes; the LEF and the SDCs are
# compared as text, header included, and the header names the last commit of the layouts'
# sources, so a rebuild from unchanged sources keeps it.
[[rebuilt]]
committed = "views/jannu_mbist.lef"
built = "build/handoff/views/jannu_mbist.lef"

[[rebuilt]]
committed = "views/jannu_mbist_*.lib"
built = "build/handoff/views/jannu_mbist_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/views/*.sdc"

# A timing model whose setup and hold at channel 1's PHY inputs are 10 ps larger than the
# layout gives: the project's check of the model against flat timing must refuse it.
[[fault]]
name = "damaged_timing_model"
build = "python3 scripts/damage_liberty.py build/handoff/jannu_mbist_ss.lib build/handoff/jannu_mbist_ss.lib"
command = "make check-timing-model"
says = "FAIL timing model: 2 of 72 rows beyond 5.0 ps, 0 other faults"
needs = ["build/jannu_chan/final/jannu_chan.v", "build/jannu_mbist/final/jannu_mbist.v",
  "build/handoff/jannu_chan_ss.spef", "build/handoff/jannu_chan_ff.spef",
  "build/handoff/jannu_mbist_ss.spef", "build/handoff/jannu_mbist_ff.spef",
  "build/handoff/jannu_mbist.lef", "build/handoff/jannu_mbist_ss.lib", "build/handoff/jannu_mbist_ff.lib",
  "build/handoff/work/reference_func_SS.tcl", "build/handoff/work/reference_func_FF.tcl"]
