# Hand-off of the block to the die: layouts, views, parasitics and constraints, and their checks

.PHONY: handoff views check-timing-model check-timing-model-selftest integration-trial integration-trial-selftest \
  check-handoff-sdc check-handoff-sdc-selftest

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHAN_VIEWS := $(dir $(CHECK_CHAN_LEF))
HANDOFF_SELFTEST := $(HANDOFF)/selftest
corner_tt := TT

HANDOFF_LEVELS := jannu_chan jannu_mbist
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v)
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,ss tt ff,$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDC_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,ss tt ff,$(level)_$(mode)_$(corner))))
HANDOFF_SDC := $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF)/$(case).sdc)
HANDOFF_VIEWS := $(HANDOFF)/jannu_mbist.lef $(foreach corner,ss tt ff,$(HANDOFF)/jannu_mbist_$(corner).lib) \
  $(HANDOFF)/jannu_mbist_references.txt
# the reference pin of every clock in each SDC, from which the SDCs take theirs
HANDOFF_SDC_INCLUDES := $(HANDOFF)/jannu_mbist_sdc_references.txt
# The port budget references that the top alone gives, which flat timing of the layout also
# counts from. The model check reads them here, so that it needs nothing beyond the hand-off.
HANDOFF_REFERENCES := $(foreach corner,SS FF,$(HANDOFF_WORK)/reference_func_$(corner).tcl)
# the spare cells that a metal-only change may use, group by group
HANDOFF_SPARES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_spares.txt)
# The hand-off carries sign-off's extraction of each level (check_spef in flow/checks.mk), the
# one that sign-off and flat timing read. Its checks time the layout flat on it too, with the
# references measured on it.
HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_CHECK_VARS = $(CHECK_VARS) REFERENCE_DIR=$(HANDOFF_WORK)
# Sign-off's parasitics run writes SS, TT and FF together, and only SS and FF have a rule, so
# TT is read from the same folder once that run has made the other two.
handoff_spef = $(call check_spef,$(1),$(corner_$(2)))
handoff_spef_run = $(call check_spef,$(1),SS) $(call check_spef,$(1),FF)
HANDOFF_FILES := $(HANDOFF_LAYOUTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SDC_INCLUDES) $(HANDOFF_VIEWS) $(HANDOFF_SPARES)

handoff: $(HANDOFF)/manifest.txt $(HANDOFF)/views/stamp $(HANDOFF_REFERENCES)

# layouts and parasitics of both levels
$(HANDOFF)/jannu_chan.gds $(HANDOFF)/jannu_chan.v: $(CHAN_FINAL)/jannu_chan.gds
$(HANDOFF)/jannu_mbist.gds $(HANDOFF)/jannu_mbist.v: $(TOP_FINAL)/jannu_mbist.gds
$(HANDOFF)/jannu_chan.gds $(HANDOFF)/jannu_chan.v $(HANDOFF)/jannu_mbist.gds $(HANDOFF)/jannu_mbist.v:
	@mkdir -p $(@D)
	cp $(dir $<)$(@F) $@

$(HANDOFF)/jannu_chan_spares.txt: $(CHAN_FINAL)/jannu_chan_spares.txt
$(HANDOFF)/jannu_mbist_spares.txt: $(TOP_FINAL)/jannu_mbist_spares.txt
$(HANDOFF_SPARES):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/jannu_chan_%.spef: $(call handoff_spef_run,jannu_chan)
	@mkdir -p $(@D)
	cp $(call handoff_spef,jannu_chan,$*) $@

$(HANDOFF)/jannu_mbist_%.spef: $(call handoff_spef_run,jannu_mbist)
	@mkdir -p $(@D)
	cp $(call handoff_spef,jannu_mbist,$*) $@

# constraints of both levels, one file for each mode and corner
# The project's SDCs measure their references on the layout with the sign-off helper. Each
# level, mode and corner has a session of its own that reads the SDC so and notes the pins,
# and the hand-off's SDCs have those pins and the partition's budgets written in.
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
sdc_case_mode = $(word 3,$(subst _, ,$(1)))
sdc_case_corner = $(corner_$(word 4,$(subst _, ,$(1))))
HANDOFF_REFERENCE_VARS := CHAN_FINAL=$(CHAN_FINAL) TOP_FINAL=$(TOP_FINAL) TOP_SDC_DIR=$(TOP_CONSTRAINTS) \
  CHAN_VIEWS=$(HANDOFF_CHAN_VIEWS)

$(HANDOFF_WORK)/references_jannu_chan_%.txt: $(CHAN_FINAL)/jannu_chan.def $(call handoff_spef_run,jannu_chan) \
  $(CHAN_SDC) $(SIGNOFF_SDC_HELPER) flow/handoff/sdc_references.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	$(call check_run,flow/handoff/sdc_references.tcl,$(@:.txt=.log),$(HANDOFF_REFERENCE_VARS) LEVEL=jannu_chan \
	  MODE=$(call sdc_case_mode,jannu_chan_$*) CORNER=$(call sdc_case_corner,jannu_chan_$*) REFERENCES=$@ \
	  SPEF=$(call check_spef,jannu_chan,$(call sdc_case_corner,jannu_chan_$*)))

$(HANDOFF_WORK)/references_jannu_mbist_%.txt: $(TOP_FINAL)/jannu_mbist.def $(call handoff_spef_run,jannu_mbist) \
  $(CHECK_CHAN_LEF) $(foreach corner,ss tt ff,$(HANDOFF_CHAN_VIEWS)jannu_chan_$(corner).lib) $(CHECK_TOP_SDC) \
  $(SIGNOFF_SDC_HELPER) flow/handoff/sdc_references.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	$(call check_run,flow/handoff/sdc_references.tcl,$(@:.txt=.log),$(HANDOFF_REFERENCE_VARS) LEVEL=jannu_mbist \
	  MODE=$(call sdc_case_mode,jannu_mbist_$*) CORNER=$(call sdc_case_corner,jannu_mbist_$*) REFERENCES=$@ \
	  SPEF=$(call check_spef,jannu_mbist,$(call sdc_case_corner,jannu_mbist_$*)))

$(HANDOFF_WORK)/reference_%.tcl: $(CHECK_SPEF_FILES) $(CHECK_CHAN_LEF) flow/checks/top_ports.tcl $(CHECK_TOP_SDC)
	@mkdir -p $(@D)
	$(call check_run,flow/checks/top_ports.tcl,$(@:.tcl=.log),$(HANDOFF_CHECK_VARS) CHECKS_DIR=$(HANDOFF_WORK) \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

$(HANDOFF)/jannu_mbist_sdc_references.txt: $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_WORK)/references_$(case).txt)
	{ echo "# Generated by flow/handoff/sdc_references.tcl (make handoff); do not edit."; \
	  echo "# level, mode, corner, clock and the register clock pin that the SDC's port budgets count from"; \
	  cat $^; } > $@

# The files keep the block's name, jannu_mbist, whichever level of the top they come from.
sdc_folder_jannu_chan = constraints/jannu_chan
sdc_folder_jannu_mbist = $(TOP_CONSTRAINTS)
HANDOFF_SDC_SCRIPT = python3 scripts/handoff_sdc.py $(sdc_folder_$(1))/$(call sdc_case_mode,$(1)_$(2)).sdc $@ \
  --level $(1) --mode $(call sdc_case_mode,$(1)_$(2)) --corner $(call sdc_case_corner,$(1)_$(2)) \
  --references $(HANDOFF)/jannu_mbist_sdc_references.txt

$(HANDOFF)/jannu_chan_%.sdc: $(HANDOFF)/jannu_mbist_sdc_references.txt $(CHAN_SDC) scripts/handoff_sdc.py
	$(call HANDOFF_SDC_SCRIPT,jannu_chan,$*) --budgets constraints/jannu_chan/budgets.tcl \
	  --offsets constraints/jannu_chan/clock_latency.tcl

# The model's session measures the top's func references too, and must agree.
model_references = $(if $(filter func_%,$(1)),--model-references $(HANDOFF)/jannu_mbist_references.txt)

$(HANDOFF)/jannu_mbist_%.sdc: $(HANDOFF)/jannu_mbist_sdc_references.txt $(CHECK_TOP_SDC) scripts/handoff_sdc.py \
  $(HANDOFF)/jannu_mbist_references.txt
	$(call HANDOFF_SDC_SCRIPT,jannu_mbist,$*) --reference-proc constraints/jannu_mbist/reference.tcl $(call model_references,$*)

# the partition's timing views on sign-off's extraction, which the top's model is written with
# The partition's own views come from the flow's extraction, which reads the partition's clock
# tree early. A top model built on them was 2.9 to 5.7 ps early against flat timing at every
# DFI port, so the hand-off writes the partition's views again from sign-off's extraction.
HANDOFF_CHAN_MODELS := $(foreach corner,ss tt ff,$(HANDOFF_WORK)/jannu_chan_$(corner).lib)
HANDOFF_CHAN_MODEL_VARS := CHAN_FINAL=$(CHAN_FINAL) MODEL_DIR=$(HANDOFF_WORK) VIEWS_SDC=$(HANDOFF_WORK)/chan_func_views.sdc

$(HANDOFF_CHAN_MODELS) &: $(CHAN_FINAL)/jannu_chan.def $(call handoff_spef_run,jannu_chan) $(CHAN_SDC) \
  flow/handoff/chan_views.tcl flow/common/kit.tcl
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell' constraints/jannu_chan/func.sdc > $(HANDOFF_WORK)/chan_func_views.sdc
	$(call check_run,flow/handoff/chan_views.tcl,$(HANDOFF_WORK)/chan_views_SS.log,$(HANDOFF_CHAN_MODEL_VARS) CORNER=SS \
	  SPEF=$(call handoff_spef,jannu_chan,ss))
	$(call check_run,flow/handoff/chan_views.tcl,$(HANDOFF_WORK)/chan_views_TT.log,$(HANDOFF_CHAN_MODEL_VARS) CORNER=TT \
	  SPEF=$(call handoff_spef,jannu_chan,tt))
	$(call check_run,flow/handoff/chan_views.tcl,$(HANDOFF_WORK)/chan_views_FF.log,$(HANDOFF_CHAN_MODEL_VARS) CORNER=FF \
	  SPEF=$(call handoff_spef,jannu_chan,ff))

# the top's abstract, its timing models, each corner in a session of its own, and the clock
# arrivals that its port budgets count from
HANDOFF_VIEW_INPUTS := $(TOP_FINAL)/jannu_mbist.gds $(call handoff_spef_run,jannu_mbist) \
  $(CHECK_CHAN_LEF) $(HANDOFF_CHAN_MODELS) \
  $(TOP_CONSTRAINTS)/func.sdc flow/handoff/views.tcl flow/handoff/abstract.tcl flow/common/kit.tcl
HANDOFF_VIEW_VARS := TOP_FINAL=$(TOP_FINAL) CHAN_VIEWS=$(HANDOFF_CHAN_VIEWS) CHAN_MODELS=$(HANDOFF_WORK) \
  HANDOFF_DIR=$(HANDOFF) VIEWS_SDC=$(HANDOFF_WORK)/func_views.sdc

$(HANDOFF_VIEWS) &: $(HANDOFF_VIEW_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(TOP_CONSTRAINTS)/func.sdc > $(HANDOFF_WORK)/func_views.sdc
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_SS.log,$(HANDOFF_VIEW_VARS) CORNER=SS \
	  TOP_SPEF=$(call handoff_spef,jannu_mbist,ss))
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_TT.log,$(HANDOFF_VIEW_VARS) CORNER=TT \
	  TOP_SPEF=$(call handoff_spef,jannu_mbist,tt))
	$(call check_run,flow/handoff/views.tcl,$(HANDOFF_WORK)/views_FF.log,$(HANDOFF_VIEW_VARS) CORNER=FF \
	  TOP_SPEF=$(call handoff_spef,jannu_mbist,ff))
	cat $(foreach corner,ss tt ff,$(HANDOFF_WORK)/references_$(corner).txt) > $(HANDOFF)/jannu_mbist_references.txt

# manifest
HANDOFF_SPEF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,ss tt ff, \
  --source "$(level)_$(corner).spef=$(call handoff_spef,$(level),$(corner)), sign-off's extraction"))

# SDCs and the files they sourced in earlier hand-offs are removed, so that the folder holds
# only what the manifest lists.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	rm -f $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF)/*.sdc $(HANDOFF)/*.tcl))
	python3 scripts/handoff_manifest.py $(HANDOFF) $(notdir $(HANDOFF_FILES)) \
	  --top-source "jannu_mbist: $(TOP_FINAL) with $(TOP_CONSTRAINTS)" $(HANDOFF_SPEF_SOURCES) > $@.new
	mv $@.new $@
	@cat $@

# views for the repository
# Each file is headed by one line with its generator, the level of the layout it comes from
# and the last commit of the sources that the layouts and views are built from. A later commit
# that changes none of them keeps the header, so sign-off's comparison of the committed views
# with these, which reads the LEF and the SDCs as text, sees the header only when the sources
# have moved on.
VIEW_SOURCES := rtl constraints flow tools Makefile design.json
VIEW_NAMES := jannu_mbist.lef $(foreach corner,ss tt ff,jannu_mbist_$(corner).lib) $(notdir $(HANDOFF_SDC))
VIEW_COMMIT = $$(git log -1 --format=%H -- $(VIEW_SOURCES) ':(exclude)*.rst')$$(git status --porcelain -- $(VIEW_SOURCES) | grep -q . && echo ' with uncommitted changes')
view_generator_lef := flow/handoff/views.tcl (make handoff)
view_generator_lib := flow/handoff/views.tcl (make handoff)
view_generator_sdc := scripts/handoff_sdc.py (make handoff)
view_level = $(if $(filter jannu_chan_%,$(1)),jannu_chan,jannu_mbist)

define view_header
	python3 scripts/view_header.py $(HANDOFF)/$(1) $(@D)/$(1) --generator "$(view_generator_$(subst .,,$(suffix $(1))))" \
	  --level $(call view_level,$(1)) --commit "$(VIEW_COMMIT)" --stamp "$(TOOL_STAMP)"

endef

$(HANDOFF)/views/stamp: $(HANDOFF_VIEWS) $(HANDOFF_SDC) scripts/view_header.py
	@mkdir -p $(@D)
	rm -f $(@D)/*.sdc
	$(foreach name,$(VIEW_NAMES),$(call view_header,$(name)))
	touch $@

views: $(HANDOFF)/views/stamp
	@mkdir -p views
	rm -f views/*.sdc
	cp $(addprefix $(HANDOFF)/views/,$(VIEW_NAMES)) views/

# the timing model against flat timing of the layout, at SS and FF
MODEL_CHECK := $(HANDOFF)/timing_model
# Flat timing here reads the hand-off's copies of sign-off's extraction, because sign-off's
# copy of the project, where a fault runs this check, leaves out its own parasitics folders.
model_check_vars = $(HANDOFF_CHECK_VARS) MODEL_LEF=$(HANDOFF)/jannu_mbist.lef \
  MODEL_WRAPPER=$(1)/model_wrapper.v \
  CHAN_SPEF_SS=$(HANDOFF)/jannu_chan_ss.spef CHAN_SPEF_FF=$(HANDOFF)/jannu_chan_ff.spef \
  TOP_SPEF_SS=$(HANDOFF)/jannu_mbist_ss.spef TOP_SPEF_FF=$(HANDOFF)/jannu_mbist_ff.spef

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
	python3 scripts/timing_model_check.py $(1) SS FF > $(1)/table.txt; status=$$?; cat $(1)/table.txt; \
	for session in flat_SS flat_FF model_SS model_FF; do \
	  test -s $(1)/$$session.txt || { echo "session $$session left no report, its log ends:"; tail -n 12 $(1)/$$session.log; }; \
	done; exit $$status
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

# the hand-off's SDCs against the project's, at SS and FF
# The project's side times the final layout with the project's SDCs, the top flat with the
# references that the top alone chose (make references). The hand-off's side reads nothing but
# the hand-off folder and the kit's libraries.
SDC_CHECK := $(HANDOFF)/sdc_check
SDC_SELFTEST := $(HANDOFF_SELFTEST)/sdc_check

# judge_handoff_sdc FOLDER, hand-off folder, levels, modes: both sides of each case, then the table
define judge_handoff_sdc
	rm -rf $(1) && mkdir -p $(1)
	for level in $(3); do for mode in $(4); do for corner in SS FF; do for side in project handoff; do \
	  $(call check_run,flow/handoff/sdc_timing.tcl,$(1)/$${side}_$${level}_$${mode}_$${corner}.log,$(HANDOFF_CHECK_VARS) \
	    HANDOFF_DIR=$(2) LEVEL=$$level MODE=$$mode CORNER=$$corner SIDE=$$side \
	    REPORT=$(1)/$${side}_$${level}_$${mode}_$${corner}.rpt) || true; \
	done; done; done; done
	python3 scripts/handoff_sdc_check.py $(1) $(foreach level,$(3),$(foreach mode,$(4),$(foreach corner,SS FF,$(level)_$(mode)_$(corner)))) \
	  > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status
endef

# Like the model's check, it reads what make handoff has left and builds none of it.
check-handoff-sdc: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/reference_$(session).tcl)
	$(call judge_handoff_sdc,$(SDC_CHECK),$(HANDOFF),$(HANDOFF_LEVELS),func shift)

# Copies of the partition's SDCs: func SS sources the sign-off helper and calls it, func FF
# only calls it, and shift SS counts from the FF corner's register. Shift FF is left whole.
check-handoff-sdc-selftest:
	rm -rf $(SDC_SELFTEST) && mkdir -p $(SDC_SELFTEST)/handoff
	ln -s $(abspath $(HANDOFF)/jannu_chan.v $(HANDOFF)/jannu_chan_ss.spef $(HANDOFF)/jannu_chan_ff.spef) $(SDC_SELFTEST)/handoff/
	sed -f tests/cases/helper_sdc.sed $(HANDOFF)/jannu_chan_func_ss.sdc > $(SDC_SELFTEST)/handoff/jannu_chan_func_ss.sdc
	sed -f tests/cases/helper_sdc.sed $(HANDOFF)/jannu_chan_func_ff.sdc | grep -v '^source ' > $(SDC_SELFTEST)/handoff/jannu_chan_func_ff.sdc
	grep -q '^source /opt/signoff/sdc.tcl$$' $(SDC_SELFTEST)/handoff/jannu_chan_func_ss.sdc
	grep -q 'at_mean_arrival ck_dfi' $(SDC_SELFTEST)/handoff/jannu_chan_func_ff.sdc
	grep -v '^jannu_chan shift SS ' $(HANDOFF)/jannu_mbist_sdc_references.txt | sed 's/^jannu_chan shift FF /jannu_chan shift SS /' \
	  > $(SDC_SELFTEST)/ff_references.txt
	python3 scripts/handoff_sdc.py constraints/jannu_chan/shift.sdc $(SDC_SELFTEST)/handoff/jannu_chan_shift_ss.sdc \
	  --level jannu_chan --mode shift --corner SS --references $(SDC_SELFTEST)/ff_references.txt \
	  --budgets constraints/jannu_chan/budgets.tcl --offsets constraints/jannu_chan/clock_latency.tcl
	! cmp -s $(HANDOFF)/jannu_chan_shift_ss.sdc $(SDC_SELFTEST)/handoff/jannu_chan_shift_ss.sdc
	cp $(HANDOFF)/jannu_chan_shift_ff.sdc $(SDC_SELFTEST)/handoff/
	! $(MAKE) --no-print-directory judge-handoff-sdc-copy
	grep -q "^FAIL jannu_chan func SS handoff: the hand-off SDC was refused: the SDC sources /opt/signoff/sdc.tcl, outside the hand-off folder" $(SDC_SELFTEST)/judge/table.txt
	grep -q "^FAIL jannu_chan func FF handoff: the hand-off SDC was refused: the SDC calls at_mean_arrival, which is no command here" $(SDC_SELFTEST)/judge/table.txt
	grep -q "^FAIL jannu_chan shift SS reference scan_clk: " $(SDC_SELFTEST)/judge/table.txt
	! grep -q "^FAIL jannu_chan *shift *FF" $(SDC_SELFTEST)/judge/table.txt

.PHONY: judge-handoff-sdc-copy
judge-handoff-sdc-copy:
	$(call judge_handoff_sdc,$(SDC_SELFTEST)/judge,$(SDC_SELFTEST)/handoff,jannu_chan,func shift)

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
