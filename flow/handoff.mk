# Hand-off of the block to the die: layouts, views, parasitics and constraints, and their checks

.PHONY: handoff views check-timing-model check-timing-model-selftest integration-trial integration-trial-selftest

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHAN_VIEWS := $(dir $(CHECK_CHAN_LEF))
HANDOFF_SELFTEST := $(HANDOFF)/selftest
corner_tt := TT

HANDOFF_LEVELS := jannu_chan jannu_mbist
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v)
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,ss tt ff,$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))
HANDOFF_VIEWS := $(HANDOFF)/jannu_mbist.lef $(foreach corner,ss tt ff,$(HANDOFF)/jannu_mbist_$(corner).lib) \
  $(HANDOFF)/jannu_mbist_references.txt
# files that the SDCs source, under the names of their folders here
HANDOFF_SDC_INCLUDES := $(HANDOFF)/jannu_chan_budgets.tcl $(HANDOFF)/jannu_mbist_reference.tcl
# The port budget references that the top alone gives, which flat timing of the layout also
# counts from. The model check reads them here, so that it needs nothing beyond the hand-off.
HANDOFF_REFERENCES := $(foreach corner,SS FF,$(HANDOFF_WORK)/reference_func_$(corner).tcl)
HANDOFF_FILES := $(HANDOFF_LAYOUTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SDC_INCLUDES) $(HANDOFF_VIEWS)

handoff: $(HANDOFF)/manifest.txt $(HANDOFF)/views/stamp $(HANDOFF_REFERENCES)

# layouts and parasitics of both levels
$(HANDOFF)/jannu_chan.gds $(HANDOFF)/jannu_chan.v: $(CHAN_FINAL)/jannu_chan.gds
$(HANDOFF)/jannu_mbist.gds $(HANDOFF)/jannu_mbist.v: $(TOP_FINAL)/jannu_mbist.gds
$(HANDOFF)/jannu_chan.gds $(HANDOFF)/jannu_chan.v $(HANDOFF)/jannu_mbist.gds $(HANDOFF)/jannu_mbist.v:
	@mkdir -p $(@D)
	cp $(dir $<)$(@F) $@

$(HANDOFF)/jannu_chan_%.spef: $(CHAN_FINAL)/jannu_chan_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jannu_mbist_%.spef: $(TOP_FINAL)/jannu_mbist_%.spef
	@mkdir -p $(@D)
	cp $< $@

# constraints of both modes at both levels
$(HANDOFF)/jannu_chan_%.sdc: constraints/jannu_chan/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jannu_mbist_%.sdc: constraints/jannu_mbist/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/reference_%.tcl: $(CHECKS)/reference_%.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jannu_chan_budgets.tcl: constraints/jannu_chan/budgets.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jannu_mbist_reference.tcl: constraints/jannu_mbist/reference.tcl
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract, its timing models, each corner in a session of its own, and the clock
# arrivals that its port budgets count from
HANDOFF_VIEW_INPUTS := $(TOP_FINAL)/jannu_mbist.gds $(foreach corner,ss tt ff,$(TOP_FINAL)/jannu_mbist_$(corner).spef) \
  $(CHECK_CHAN_LEF) $(foreach corner,ss tt ff,$(HANDOFF_CHAN_VIEWS)jannu_chan_$(corner).lib) \
  constraints/jannu_mbist/func.sdc flow/handoff/views.tcl flow/handoff/abstract.tcl flow/common/kit.tcl
HANDOFF_VIEW_VARS := TOP_FINAL=$(TOP_FINAL) CHAN_VIEWS=$(HANDOFF_CHAN_VIEWS) HANDOFF_DIR=$(HANDOFF) \
  VIEWS_SDC=$(HANDOFF_WORK)/func_views.sdc

$(HANDOFF_VIEWS) &: $(HANDOFF_VIEW_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell' constraints/jannu_mbist/func.sdc > $(HANDOFF_WORK)/func_views.sdc
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_SS.log,$(HANDOFF_VIEW_VARS) CORNER=SS)
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_TT.log,$(HANDOFF_VIEW_VARS) CORNER=TT)
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_FF.log,$(HANDOFF_VIEW_VARS) CORNER=FF)
	cat $(foreach corner,ss tt ff,$(HANDOFF_WORK)/references_$(corner).txt) > $(HANDOFF)/jannu_mbist_references.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(notdir $(HANDOFF_FILES)) > $@.new
	mv $@.new $@
	@cat $@

# views for the repository
# Each file is headed with its generator and the last commit of the sources that the layouts
# and views are built from. A later commit that changes none of them keeps the header, so
# sign-off's comparison of the committed views with these, which reads the LEF and the SDCs
# as text, sees the header only when the sources have moved on.
VIEW_SOURCES := rtl constraints flow tools Makefile design.json
VIEW_NAMES := jannu_mbist.lef $(foreach corner,ss tt ff,jannu_mbist_$(corner).lib) $(notdir $(HANDOFF_SDC))
VIEW_HEADER = python3 scripts/view_header.py --generator "make handoff (flow/handoff.mk)" \
  --commit "$$(git log -1 --format=%H -- $(VIEW_SOURCES) ':(exclude)*.rst')$$(git status --porcelain -- $(VIEW_SOURCES) | grep -q . && echo ' with uncommitted changes')"

$(HANDOFF)/views/stamp: $(HANDOFF_VIEWS) $(HANDOFF_SDC) scripts/view_header.py
	@mkdir -p $(@D)
	for name in $(VIEW_NAMES); do $(VIEW_HEADER) $(HANDOFF)/$$name $(@D)/$$name || exit 1; done
	touch $@

views: $(HANDOFF)/views/stamp
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/views/,$(VIEW_NAMES)) views/

# the timing model against flat timing of the layout, at SS and FF
MODEL_CHECK := $(HANDOFF)/timing_model
model_check_vars = $(CHECK_VARS) REFERENCE_DIR=$(HANDOFF_WORK) MODEL_LEF=$(HANDOFF)/jannu_mbist.lef \
  MODEL_WRAPPER=$(1)/model_wrapper.v

# judge_timing_model FOLDER, model folder: each session of the check, then the table
define judge_timing_model
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/model_wrapper.py $(TOP_FINAL)/jannu_mbist.v jannu_mbist jannu_mbist_model -o $(1)/model_wrapper.v
	-$(call check_run,flow/handoff/port_timing.tcl,$(1)/flat_SS.log,$(call model_check_vars,$(1)) VIEW=flat CORNER=SS REPORT=$(1)/flat_SS.txt)
	-$(call check_run,flow/handoff/port_timing.tcl,$(1)/flat_FF.log,$(call model_check_vars,$(1)) VIEW=flat CORNER=FF REPORT=$(1)/flat_FF.txt)
	-$(call check_run,flow/handoff/port_timing.tcl,$(1)/model_SS.log,$(call model_check_vars,$(1)) VIEW=model CORNER=SS \
	  MODEL_LIB=$(2)/jannu_mbist_ss.lib REPORT=$(1)/model_SS.txt)
	-$(call check_run,flow/handoff/port_timing.tcl,$(1)/model_FF.log,$(call model_check_vars,$(1)) VIEW=model CORNER=FF \
	  MODEL_LIB=$(2)/jannu_mbist_ff.lib REPORT=$(1)/model_FF.txt)
	python3 scripts/timing_model_check.py $(1) SS FF > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status
endef

# It reads the final layouts and what make handoff has left, and builds nothing, so that it
# also runs on a copy of the build with a view damaged in place.
check-timing-model:
	$(call judge_timing_model,$(MODEL_CHECK),$(HANDOFF))

# a copy of the SS model whose setup and hold at the PHY inputs of channel 1 are 10 ps larger
check-timing-model-selftest:
	rm -rf $(HANDOFF_SELFTEST)/timing_model_view && mkdir -p $(HANDOFF_SELFTEST)/timing_model_view
	cp $(HANDOFF)/jannu_mbist_ff.lib $(HANDOFF_SELFTEST)/timing_model_view/
	python3 scripts/damage_liberty.py $(HANDOFF)/jannu_mbist_ss.lib $(HANDOFF_SELFTEST)/timing_model_view/jannu_mbist_ss.lib
	! $(MAKE) --no-print-directory judge-timing-model-copy
	grep -Eq "^FAIL ch1 +phy_in +SS +setup" $(HANDOFF_SELFTEST)/timing_model/table.txt
	grep -Eq "^FAIL ch1 +phy_in +SS +hold" $(HANDOFF_SELFTEST)/timing_model/table.txt

.PHONY: judge-timing-model-copy
judge-timing-model-copy:
	$(call judge_timing_model,$(HANDOFF_SELFTEST)/timing_model,$(HANDOFF_SELFTEST)/timing_model_view)

# the block placed in a die of its own, from a hand-off folder and the kit alone
INTEGRATION := build/integration

# integration_trial HAND-OFF folder, trial folder
define integration_trial
	rm -rf $(2) && mkdir -p $(2)
	-python3 tests/integration/die_netlist.py $(1) $(2)
	-$(call check_run,tests/integration/die.tcl,$(2)/die_SS.log,HANDOFF_DIR=$(1) TRIAL_DIR=$(2) CORNER=SS)
	-$(call check_run,tests/integration/die.tcl,$(2)/die_FF.log,HANDOFF_DIR=$(1) TRIAL_DIR=$(2) CORNER=FF)
	python3 tests/integration/judge.py $(2) SS FF > $(2)/result.txt; status=$$?; cat $(2)/result.txt; exit $$status
endef

integration-trial:
	$(call integration_trial,$(HANDOFF),$(INTEGRATION)/trial)

# the same trial on an abstract with one DFI pin taken out, which must stop it
MISSING_PIN := $(INTEGRATION)/missing_pin
integration-trial-selftest:
	rm -rf $(MISSING_PIN) && mkdir -p $(MISSING_PIN)/handoff
	cp $(HANDOFF)/jannu_mbist_ss.lib $(HANDOFF)/jannu_mbist_ff.lib $(HANDOFF)/jannu_mbist_references.txt $(MISSING_PIN)/handoff/
	python3 tests/integration/remove_pin.py $(HANDOFF)/jannu_mbist.lef 'ch2_phy_dfi_wrdata[17]' $(MISSING_PIN)/handoff/jannu_mbist.lef
	! $(MAKE) --no-print-directory integration-trial-missing-pin
	grep -q "^FAIL pins: ch2_phy_dfi_wrdata\[17\] in the SS timing model, not in the abstract" $(MISSING_PIN)/trial/result.txt

.PHONY: integration-trial-missing-pin
integration-trial-missing-pin:
	$(call integration_trial,$(MISSING_PIN)/handoff,$(MISSING_PIN)/trial)
