# jannu_mbist: synthesis of the top's own logic, floorplan and placement

.PHONY: top-synth top-floorplan top-place

TOP := build/jannu_mbist
TOP_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/jannu_mbist/func.sdc constraints/jannu_mbist/shift.sdc
TOP_FLOW := flow/jannu_mbist/setup.tcl $(FLOW_COMMON) tools/tools.mk

# The partitions are macros here: their abstract and SS timing view come from the partition's
# flow. Until that exists, CHAN_VIEWS can name a folder with placeholder views.
CHAN_VIEWS ?= build/jannu_chan/views
CHAN_VIEW_FILES := $(CHAN_VIEWS)/jannu_chan.lef $(CHAN_VIEWS)/jannu_chan.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CHAN_VIEWS)/jannu_chan.lib
TOP_LAYOUT_VARS := CHAN_VIEWS=$(CHAN_VIEWS)

# synthesis
top-synth: $(TOP)/synth/jannu_mbist.v

$(TOP)/synth/inputs.md5: FORCE
	$(call content_sum,$(TOP_RTL) constraints/jannu_mbist/func.sdc $(CHAN_VIEWS)/jannu_chan.lib tools/synth.tcl tools/tools.mk)

$(TOP)/synth/jannu_mbist.v: $(TOP)/synth/inputs.md5
	$(call synth_run,jannu_mbist,$(TOP)/synth,constraints/jannu_mbist/func.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS))
	@grep -h "FLOW-040" $(TOP)/synth/synth.log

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
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/place/timing_func.log,$(TOP_LAYOUT_VARS) STAGE=place MODE=func)
	$(call layout_run,flow/jannu_mbist/timing.tcl,$(TOP),$(TOP)/place/timing_shift.log,$(TOP_LAYOUT_VARS) STAGE=place MODE=shift)
	@cat $(TOP)/place/clocks_func.rpt $(TOP)/place/clocks_shift.rpt

# The picture script in flow/common reads no macro abstracts, so the top has its own.
build/jannu_mbist_placed.png: $(TOP)/place/jannu_mbist.odb flow/jannu_mbist/picture.tcl
	env PICTURE_DEF=$(TOP)/place/jannu_mbist.def PICTURE_PNG=$@ $(TOP_LAYOUT_VARS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/jannu_mbist/picture.tcl > $(@:.png=.log) 2>&1
