# Top level: four hardened partitions, the SRAM column and the shared functions
include = "signoff/jannu_mbist.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/jannu_mbist/synth/jannu_mbist.v"
def = "build/jannu_mbist/final/jannu_mbist.def"
gds = "build/jannu_mbist/final/jannu_mbist.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan"
