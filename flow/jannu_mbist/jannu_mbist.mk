# jannu_mbist: synthesis of the top's own logic, floorplan and placement

.PHONY: top-synth top-floorplan top-place top-chains top-clock top-route top-droute top-eco top-final top-rebuild top-signoff top-bumps

TOP := build/jannu_mbist
TOP_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/jannu_mbist/func.sdc constraints/jannu_mbist/shift.sdc constraints/jannu_mbist/reference.tcl
TOP_FLOW := flow/jannu_mbist/setup.tcl $(FLOW_COMMON) tools/tools.mk

# The partitions are macros here: their abstract and timing views per corner come from the partition's
# flow. Until that exists, CHAN_VIEWS can name a folder with placeholder views.
CHAN_VIEWS ?= build/jannu_chan/views
CHAN_VIEW_FILES := $(CHAN_VIEWS)/jannu_chan.lef $(CHAN_VIEWS)/jannu_chan_ss.lib $(CHAN_VIEWS)/jannu_chan_ff.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CHAN_VIEWS)/jannu_chan_ss.lib
TOP_LAYOUT_VARS := CHAN_VIEWS=$(CHAN_VIEWS)

# timing of a saved stage in both modes, at SS and FF
define top_timing
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/$(1)/timing_func_SS.log,$(TOP_LAYOUT_VARS) STAGE=$(1) MODE=func CORNER=SS)
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/$(1)/timing_func_FF.log,$(TOP_LAYOUT_VARS) STAGE=$(1) MODE=func CORNER=FF)
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/$(1)/timing_shift_SS.log,$(TOP_LAYOUT_VARS) STAGE=$(1) MODE=shift CORNER=SS)
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/$(1)/timing_shift_FF.log,$(TOP_LAYOUT_VARS) STAGE=$(1) MODE=shift CORNER=FF)
	@for report in $(TOP)/$(1)/clocks_*.rpt; do echo $$report; cat $$report; done
endef

# The partition's views are made by its own flow when the top asks for them.
$(TOP)/synth/inputs.md5 $(TOP)/floorplan/inputs.md5: $(CHAN_VIEW_FILES)

# synthesis
top-synth: $(TOP)/synth/jannu_mbist.v

$(TOP)/synth/inputs.md5: FORCE
	$(call content_sum,$(TOP_RTL) constraints/jannu_mbist/func.sdc $(CHAN_VIEWS)/jannu_chan_ss.lib tools/synth.tcl tools/tools.mk)

$(TOP)/synth/jannu_mbist.v: $(TOP)/synth/inputs.md5
	$(call synth_run,jannu_mbist,$(TOP)/synth,constraints/jannu_mbist/func.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS))
	@grep -h "$(SYNTH_SUMMARY)" $(TOP)/synth/synth.log

# floorplan, then the scan swap
top-floorplan: $(TOP)/scan/jannu_mbist.odb

$(TOP)/floorplan/inputs.md5: $(TOP)/synth/jannu_mbist.v FORCE
	$(call content_sum,$(TOP)/synth/jannu_mbist.v $(TOP_FLOW) $(CHAN_VIEW_FILES) constraints/jannu_mbist/func.sdc \
	  flow/jannu_mbist/floorplan.tcl flow/jannu_mbist/pdn.tcl flow/jannu_mbist/pins.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/floorplan/jannu_mbist.odb: $(TOP)/floorplan/inputs.md5
	$(call layout_run,flow/jannu_mbist/floorplan.tcl,$(TOP),$(TOP)/floorplan/floorplan.log,$(TOP_LAYOUT_VARS))

$(TOP)/scan/inputs.md5: $(TOP)/floorplan/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/floorplan/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) flow/jannu_mbist/scan.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/scan/jannu_mbist.odb: $(TOP)/scan/inputs.md5
	$(call layout_run,flow/jannu_mbist/scan.tcl,$(TOP),$(TOP)/scan/scan.log,$(TOP_LAYOUT_VARS))

# placement, its timing in both modes and a picture
top-place: $(TOP)/place/jannu_mbist.odb build/jannu_mbist_placed.png

$(TOP)/place/inputs.md5: $(TOP)/scan/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/scan/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) $(TOP_SDC) \
	  flow/jannu_mbist/place.tcl flow/jannu_mbist/timing.tcl $(PLACE_REPORT_HOOK),$(TOP_LAYOUT_VARS))

$(TOP)/place/jannu_mbist.odb: $(TOP)/place/inputs.md5
	$(call layout_run,flow/jannu_mbist/place.tcl,$(TOP),$(TOP)/place/place.log,$(TOP_LAYOUT_VARS))
	$(call top_timing,place)

# scan chains stitched by location
top-chains: $(TOP)/chains/jannu_mbist.odb

$(TOP)/chains/inputs.md5: $(TOP)/place/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/place/jannu_mbist.odb $(TOP)/place/spares.txt $(TOP_FLOW) $(CHAN_VIEW_FILES) constraints/jannu_mbist/func.sdc \
	  flow/jannu_mbist/chains.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/chains/jannu_mbist.odb: $(TOP)/chains/inputs.md5
	$(call layout_run,flow/jannu_mbist/chains.tcl,$(TOP),$(TOP)/chains/chains.log,$(TOP_LAYOUT_VARS))
	@cat $(TOP)/chains/chains.rpt

# clock trunks and trees, then repair in func and in shift
top-clock: $(TOP)/clock/jannu_mbist.odb

$(TOP)/clock/inputs.md5: $(TOP)/chains/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/chains/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) $(TOP_SDC) \
	  flow/jannu_mbist/clock.tcl flow/jannu_mbist/shift_hold.tcl flow/jannu_mbist/timing.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/clock/jannu_mbist.odb: $(TOP)/clock/inputs.md5
	$(call layout_run,flow/jannu_mbist/clock.tcl,$(TOP),$(TOP)/clock/clock.log,$(TOP_LAYOUT_VARS))
	@cat $(TOP)/cts/latency.rpt
	$(call layout_run,flow/jannu_mbist/shift_hold.tcl,$(TOP),$(TOP)/clock/shift_hold.log,$(TOP_LAYOUT_VARS) STAGE=clock)
	$(call top_timing,clock)

# global route and repair on its wires
top-groute: $(TOP)/groute/jannu_mbist.odb

$(TOP)/groute/inputs.md5: $(TOP)/clock/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/clock/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) $(TOP_SDC) \
	  flow/jannu_mbist/groute.tcl flow/jannu_mbist/timing.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/groute/jannu_mbist.odb: $(TOP)/groute/inputs.md5
	$(call layout_run,flow/jannu_mbist/groute.tcl,$(TOP),$(TOP)/groute/groute.log,$(TOP_LAYOUT_VARS))
	@grep -h "overflow\|Total" $(TOP)/groute/groute.log | tail -4

# detailed route, antennas and fill
top-droute: $(TOP)/droute/jannu_mbist.odb

$(TOP)/droute/inputs.md5: $(TOP)/groute/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/groute/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) $(TOP_SDC) \
	  flow/jannu_mbist/droute.tcl flow/jannu_mbist/timing.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/droute/jannu_mbist.odb: $(TOP)/droute/inputs.md5
	$(call layout_run,flow/jannu_mbist/droute.tcl,$(TOP),$(TOP)/droute/droute.log,$(TOP_LAYOUT_VARS))
	$(call top_timing,droute)

# ECO on the routed layout: the last repairs, in rounds of one mode and corner each
top-eco: $(TOP)/eco/jannu_mbist.odb

$(TOP)/eco/inputs.md5: $(TOP)/droute/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/droute/jannu_mbist.odb $(TOP_FLOW) $(CHAN_VIEW_FILES) $(TOP_SDC) \
	  flow/jannu_mbist/eco.tcl flow/jannu_mbist/timing.tcl,$(TOP_LAYOUT_VARS))

$(TOP)/eco/jannu_mbist.odb: $(TOP)/eco/inputs.md5
	$(call eco_rounds,flow/jannu_mbist/eco.tcl,$(TOP),$(TOP_LAYOUT_VARS))
	@head -8 $(TOP)/eco/changes_?.rpt
	$(call top_timing,eco)

# final DEF, netlist and GDS with the partition's layout; the SRAMs have no layout in the kit and stay as their abstracts
top-final: $(TOP)/final/jannu_mbist.gds build/jannu_mbist_final.png

TOP_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath build/jannu_chan/final/jannu_chan.gds)
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(CHAN_VIEWS)/jannu_chan.lef)

$(TOP)/final/inputs.md5: $(TOP)/eco/jannu_mbist.odb FORCE
	$(call content_sum,$(TOP)/eco/jannu_mbist.def $(TOP)/eco/jannu_mbist.v $(TOP)/place/spares.txt flow/common/gds_merge.py \
	  $(TOP_GDS_CELLS) $(TOP_GDS_LEFS) tools/tools.mk)

$(TOP)/final/jannu_mbist.gds: $(TOP)/final/inputs.md5
	cp $(TOP)/eco/jannu_mbist.def $(TOP)/eco/jannu_mbist.v $(TOP)/final/
	cp $(TOP)/place/spares.txt $(TOP)/final/jannu_mbist_spares.txt
	$(GDS_TOOL) -zz -r flow/common/gds_merge.py -rd def_file=$(TOP)/final/jannu_mbist.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd abstract_only=fakeram_256x64 > $(@:.gds=.log) 2>&1

# The top again from its chains on, on the placed layout and the partition's views as they
# stand, without remaking them, for a copy of the build that holds only those (sign-off's fault
# copies).
top-rebuild:
	$(MAKE) --no-print-directory $(TOP)/final/jannu_mbist.gds \
	  $(addprefix -o ,$(TOP)/place/jannu_mbist.odb $(CHAN_VIEW_FILES) $(CHAN_VIEWS)/jannu_chan_tt.lib build/jannu_chan/final/jannu_chan.gds)

build/jannu_mbist_final.png: $(TOP)/final/jannu_mbist.gds flow/jannu_mbist/picture.tcl
	env PICTURE_DEF=$(TOP)/final/jannu_mbist.def PICTURE_PNG=$@ $(TOP_LAYOUT_VARS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/jannu_mbist/picture.tcl > $(@:.png=.log) 2>&1

# sign-off of the routed top's timing, electrical limits and clocks
top-signoff: $(TOP)/final/jannu_mbist.gds
	signoff run signoff/jannu_mbist.toml --only slack,electrical,clocks --out build/signoff/top_timing

# bump feed points for sign-off's drop analysis, to be copied into [power] of signoff/jannu_mbist.toml
top-bumps: $(TOP)/droute/bumps.toml

$(TOP)/droute/bumps.toml: $(TOP)/droute/jannu_mbist.odb flow/jannu_mbist/bumps.tcl
	$(call layout_run,flow/jannu_mbist/bumps.tcl,$(TOP),$(@:.toml=.log),STAGE=droute)
	@tail -2 $(@:.toml=.log)

# The picture script in flow/common reads no macro abstracts, so the top has its own.
build/jannu_mbist_placed.png: $(TOP)/place/jannu_mbist.odb flow/jannu_mbist/picture.tcl
	env PICTURE_DEF=$(TOP)/place/jannu_mbist.def PICTURE_PNG=$@ $(TOP_LAYOUT_VARS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/jannu_mbist/picture.tcl > $(@:.png=.log) 2>&1
