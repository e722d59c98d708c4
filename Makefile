# Jannu-MBIST build

include tools/tools.mk

.PHONY: synth synth-engines1 synth-engines2 floorplan place FORCE
.DELETE_ON_ERROR:
.SECONDARY:

CHAN := build/jannu_chan
CHAN_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
CHAN_SDC := constraints/jannu_chan/func.sdc constraints/jannu_chan/shift.sdc
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# A stage is redone when the content of its inputs or its command changes, not their
# dates: each stage depends on a sum file that is rewritten only when the sum differs.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(CHAN)/synth/jannu_chan.v

$(CHAN)/synth/inputs.md5: FORCE
	$(call content_sum,$(CHAN_RTL) tools/synth.tcl tools/tools.mk $(CHAN_SDC))

$(CHAN)/synth/jannu_chan.v: $(CHAN)/synth/inputs.md5
	$(call synth_run,jannu_chan,$(CHAN)/synth,constraints/jannu_chan/func.sdc,$(CHAN_RTL),)
	@grep -h "FLOW-040" $(CHAN)/synth/synth.log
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
	@grep -h "FLOW-040" $(CHAN)/engines$*/synth.log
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

# placement
place: $(CHAN)/place/jannu_chan.odb build/jannu_chan_placed.png

$(CHAN)/place/inputs.md5: $(CHAN)/scan/jannu_chan.odb FORCE
	$(call content_sum,$(CHAN)/scan/jannu_chan.odb $(FLOW_COMMON) $(CHAN_SDC) flow/jannu_chan/setup.tcl \
	  flow/jannu_chan/place.tcl flow/jannu_chan/timing.tcl $(PLACE_REPORT_HOOK) tools/tools.mk)

$(CHAN)/place/jannu_chan.odb: $(CHAN)/place/inputs.md5
	$(call layout_run,flow/jannu_chan/place.tcl,$(CHAN),$(CHAN)/place/place.log)
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/place/timing_func.log,STAGE=place MODE=func)
	$(call layout_run,flow/jannu_chan/timing.tcl,$(CHAN),$(CHAN)/place/timing_shift.log,STAGE=place MODE=shift)
	@cat $(CHAN)/place/clocks_func.rpt $(CHAN)/place/clocks_shift.rpt

build/jannu_chan_placed.png: $(CHAN)/place/jannu_chan.odb flow/common/picture.tcl
	$(call picture_run,$(CHAN)/place/jannu_chan.def,$@)

include flow/jannu_mbist/jannu_mbist.mk
include ci.mk
