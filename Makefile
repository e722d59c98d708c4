# Jannu-MBIST build

include tools/tools.mk

.PHONY: synth synth-engines1 synth-engines2 floorplan place chains clock groute droute eco final chan-views FORCE
.DELETE_ON_ERROR:
.SECONDARY:

CHAN := build/jannu_chan
CHAN_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
CHAN_SDC := constraints/jannu_chan/func.sdc constraints/jannu_chan/shift.sdc constraints/jannu_chan/budgets.tcl \
  constraints/jannu_chan/clock_latency.tcl
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# A stage is redone when the content of its inputs or its command changes, not their
# dates: each stage depends on a sum file that is rewritten only when the sum differs.
# Files are named relative to the project, and files outside it (the kit's) by their name
# alone, so that a clone in another folder gets the same sums from the same sources.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@sed -i -e '2,$$ s|  $(CURDIR)/|  |' -e '2,$$ s|  /.*/|  |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(CHAN)/synth/jannu_chan.v

$(CHAN)/synth/inputs.md5: FORCE
	$(call content_sum,$(CHAN_RTL) tools/synth.tcl tools/tools.mk $(CHAN_SDC))

$(CHAN)/synth/jannu_chan.v: $(CHAN)/synth/inputs.md5
	$(call synth_run,jannu_chan,$(CHAN)/synth,constraints/jannu_chan/func.sdc,$(CHAN_RTL),)
	@grep -h "$(SYNTH_SUMMARY)" $(CHAN)/synth/synth.log
	@grep -o '_ASAP7_75t_[A-Z]*' $@ | sort | uniq -c

# cell counts at each ENGINES setting, from build copies of the package
synth-engines1: $(CHAN)/engines1/jannu_chan.v
synth-engines2: $(CHAN)/engines2/jannu_chan.v

$(CHAN)/engines%/jannu_pkg.sv: rtl/jannu_pkg.sv
	@mkdir -p $(@D)
	sed -e 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $*;/' $< > $@
	grep -q 'localparam int ENGINES = $*;' $@

$(CHAN)/engines%/inputs.md5: $(CHAN)/engines%/jannu_pkg.sv FORCE
	$(call content_sum,$(CHAN)/engines$*/jannu_pkg.sv $(filter-out rtl/jannu_pkg.sv,$(CHAN_RTL)) tools/synth.tcl tools/tools.mk $(CHAN_SDC))

$(CHAN)/engines%/jannu_chan.v: $(CHAN)/engines%/inputs.md5
	$(call synth_run,jannu_chan,$(CHAN)/engines$*,constraints/jannu_chan/func.sdc,$(CHAN)/engines$*/jannu_pkg.sv $(filter-out rtl/jannu_pkg.sv,$(CHAN_RTL)),)
	@grep -h "$(SYNTH_SUMMARY)" $(CHAN)/engines$*/synth.log
	@grep -o '_ASAP7_75t_[A-Z]*' $@ | sort | uniq -c

# floorplan, then the scan swap
floorplan: $(CHAN)/scan/jannu_chan.odb

$(CHAN)/floorplan/inputs.md5: $(CHAN)/synth/jannu_chan.v FORCE
	$(call content_sum,$(CHAN)/synth/jannu_chan.v $(FLOW_COMMON) constraints/jannu_chan/func.sdc \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/floorplan.tcl flow/jannu_chan/pdn.tcl flow/jannu_chan/pins.tcl tools/tools.mk)

$(CHAN)/floorplan/jannu_chan.odb: $(CHAN)/floorplan/inputs.md5
	$(call layout_run,flow/jannu_chan/floorplan.tcl,$(CHAN),$(CHAN)/floorplan/floorplan.log)

$(CHAN)/scan/inputs.md5: $(CHAN)/floorplan/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/floorplan/jannu_chan.odb $(FLOW_COMMON) flow/jannu_chan/setup.tcl flow/jannu_chan/scan.tcl tools/tools.mk)

$(CHAN)/scan/jannu_chan.odb: $(CHAN)/scan/inputs.md5
	$(call layout_run,flow/jannu_chan/scan.tcl,$(CHAN),$(CHAN)/scan/scan.log)

# timing of a saved stage in both modes, at SS and FF
define stage_timing
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/$(1)/timing_func_SS.log,STAGE=$(1) MODE=func CORNER=SS)
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/$(1)/timing_func_FF.log,STAGE=$(1) MODE=func CORNER=FF)
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/$(1)/timing_shift_SS.log,STAGE=$(1) MODE=shift CORNER=SS)
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/$(1)/timing_shift_FF.log,STAGE=$(1) MODE=shift CORNER=FF)
	@for report in $(CHAN)/$(1)/clocks_*.rpt; do echo $$report; cat $$report; done
endef
STAGE_TIMING := $(CHAN_SDC) flow/jannu_chan/timing.tcl $(PLACE_REPORT_HOOK)

# placement
place: $(CHAN)/place/jannu_chan.odb build/jannu_chan_placed.png

$(CHAN)/place/inputs.md5: $(CHAN)/scan/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/scan/jannu_chan.odb $(FLOW_COMMON) $(STAGE_TIMING) flow/jannu_chan/setup.tcl \
	  flow/jannu_chan/place.tcl tools/tools.mk)

$(CHAN)/place/jannu_chan.odb: $(CHAN)/place/inputs.md5
	$(call layout_run,flow/jannu_chan/place.tcl,$(CHAN),$(CHAN)/place/place.log)
	$(call stage_timing,place)

build/jannu_chan_placed.png: $(CHAN)/place/jannu_chan.odb flow/common/picture.tcl
	$(call picture_run,$(CHAN)/place/jannu_chan.def,$@)

# scan chains, stitched by location
chains: $(CHAN)/chains/jannu_chan.odb

$(CHAN)/chains/inputs.md5: $(CHAN)/place/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/place/jannu_chan.odb $(CHAN)/place/spares.txt $(FLOW_COMMON) constraints/jannu_chan/func.sdc \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/chains.tcl tools/tools.mk)

$(CHAN)/chains/jannu_chan.odb: $(CHAN)/chains/inputs.md5
	$(call layout_run,flow/jannu_chan/chains.tcl,$(CHAN),$(CHAN)/chains/chains.log)
	@cat $(CHAN)/chains/chains.rpt

# clock trees, then repair behind them
clock: $(CHAN)/clock/jannu_chan.odb

$(CHAN)/clock/inputs.md5: $(CHAN)/chains/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/chains/jannu_chan.odb $(FLOW_COMMON) $(STAGE_TIMING) \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/clock.tcl flow/jannu_chan/clock_shift.tcl tools/tools.mk)

$(CHAN)/clock/jannu_chan.odb: $(CHAN)/clock/inputs.md5
	$(call layout_run,flow/jannu_chan/clock.tcl,$(CHAN),$(CHAN)/clock/clock.log)
	$(call layout_run,flow/jannu_chan/clock_shift.tcl,$(CHAN),$(CHAN)/clock/clock_shift.log)
	@cat $(CHAN)/clock/latency_SS.rpt
	$(call stage_timing,clock)

# global route
groute: $(CHAN)/groute/jannu_chan.odb

$(CHAN)/groute/inputs.md5: $(CHAN)/clock/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/clock/jannu_chan.odb $(FLOW_COMMON) $(STAGE_TIMING) \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/groute.tcl tools/tools.mk)

$(CHAN)/groute/jannu_chan.odb: $(CHAN)/groute/inputs.md5
	$(call layout_run,flow/jannu_chan/groute.tcl,$(CHAN),$(CHAN)/groute/groute.log)
	$(call stage_timing,groute)

# detailed route and fill
droute: $(CHAN)/droute/jannu_chan.odb

$(CHAN)/droute/inputs.md5: $(CHAN)/groute/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/groute/jannu_chan.odb $(FLOW_COMMON) $(STAGE_TIMING) \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/droute.tcl tools/tools.mk)

$(CHAN)/droute/jannu_chan.odb: $(CHAN)/droute/inputs.md5
	$(call layout_run,flow/jannu_chan/droute.tcl,$(CHAN),$(CHAN)/droute/droute.log)
	$(call stage_timing,droute)

# ECO on the routed layout: the last repairs, in rounds of one mode and corner each
define eco_rounds
	$(call layout_run,$(1),$(2),$(2)/eco/eco_1.log,$(3) ROUND=1 MODE=func CORNER=SS)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_2.log,$(3) ROUND=2 MODE=func CORNER=FF)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_3.log,$(3) ROUND=3 MODE=func CORNER=SS)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_4.log,$(3) ROUND=4 MODE=shift CORNER=FF)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_5.log,$(3) ROUND=5 MODE=func CORNER=SS)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_6.log,$(3) ROUND=6 MODE=func CORNER=FF)
endef

# The partition's shift round comes before the last setup round, because the kit's flops check
# D in shift too and the shift padding of rst_n takes func setup at SS.
define chan_eco_rounds
	$(call layout_run,$(1),$(2),$(2)/eco/eco_1.log,$(3) ROUND=1 MODE=func CORNER=SS)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_2.log,$(3) ROUND=2 MODE=func CORNER=FF)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_3.log,$(3) ROUND=3 MODE=shift CORNER=FF)
	$(call layout_run,$(1),$(2),$(2)/eco/eco_4.log,$(3) ROUND=4 MODE=func CORNER=SS)
endef

eco: $(CHAN)/eco/jannu_chan.odb

$(CHAN)/eco/inputs.md5: $(CHAN)/droute/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/droute/jannu_chan.odb $(FLOW_COMMON) $(STAGE_TIMING) \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/eco.tcl tools/tools.mk)

$(CHAN)/eco/jannu_chan.odb: $(CHAN)/eco/inputs.md5
	$(call chan_eco_rounds,flow/jannu_chan/eco.tcl,$(CHAN),)
	@head -8 $(CHAN)/eco/changes_?.rpt
	$(call stage_timing,eco)

# final DEF, netlist and GDS
final: $(CHAN)/final/jannu_chan.gds build/jannu_chan_final.png

$(CHAN)/final/inputs.md5: $(CHAN)/eco/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/eco/jannu_chan.def $(CHAN)/eco/jannu_chan.v $(CHAN)/place/spares.txt flow/common/gds_merge.py tools/tools.mk)

$(CHAN)/final/jannu_chan.gds: $(CHAN)/final/inputs.md5
	cp $(CHAN)/eco/jannu_chan.def $(CHAN)/eco/jannu_chan.v $(CHAN)/final/
	cp $(CHAN)/place/spares.txt $(CHAN)/final/jannu_chan_spares.txt
	$(call gds_run,$(CHAN)/final/jannu_chan.def,$@)

build/jannu_chan_final.png: $(CHAN)/final/jannu_chan.gds flow/common/picture.tcl
	$(call picture_run,$(CHAN)/final/jannu_chan.def,$@)

# views for the top, from the routed layout unless VIEWS_STAGE names another stage
VIEWS_STAGE ?= eco
VIEWS := $(CHAN)/views
VIEW_FILES := $(VIEWS)/jannu_chan.lef $(VIEWS)/jannu_chan_ss.lib $(VIEWS)/jannu_chan_ff.lib $(VIEWS)/jannu_chan_tt.lib
chan-views: $(VIEW_FILES)

$(VIEWS)/inputs.md5: $(CHAN)/$(VIEWS_STAGE)/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/$(VIEWS_STAGE)/jannu_chan.odb $(FLOW_COMMON) constraints/jannu_chan/func.sdc \
	  flow/jannu_chan/setup.tcl flow/jannu_chan/views.tcl tools/tools.mk,$(VIEWS_STAGE))

# Each corner's view is written in a session of its own.
$(VIEW_FILES) &: $(VIEWS)/inputs.md5
	grep -v '^set_driving_cell' constraints/jannu_chan/func.sdc > $(VIEWS)/func_views.sdc
	$(call layout_run,flow/jannu_chan/views.tcl,$(CHAN),$(VIEWS)/views_SS.log,VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS) CORNER=SS)
	$(call layout_run,flow/jannu_chan/views.tcl,$(CHAN),$(VIEWS)/views_FF.log,VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS) CORNER=FF)
	$(call layout_run,flow/jannu_chan/views.tcl,$(CHAN),$(VIEWS)/views_TT.log,VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS) CORNER=TT)

include flow/jannu_mbist/jannu_mbist.mk
include ci.mk

include tests/scan_flush/scan_flush.mk
include tests/mutants/mutants.mk
include tests/engines/engines.mk
include flow/checks.mk
include flow/handoff.mk
