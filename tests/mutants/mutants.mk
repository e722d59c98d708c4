# Mutant tests
# Each tested survivor is a patch LEVEL_NUMBER.patch of rtl/ and a run of its level's mutant testbench, which
# must pass on rtl/ and fail on a patched copy in build/mutants/. A run listed in MUTANT_CHECKS answers no
# survivor and only has to pass on rtl/. The patches in proved/ and open/ are not run, but each must apply.

.PHONY: mutant-tests

MUTANTS := build/mutants
MUTANT_TESTS := tests/mutants

# LEVEL:NUMBER:TEST for each tested survivor, LEVEL:TEST for each run on rtl/ alone
MUTANT_RUNS := jannu_chan:9:short_trcd jannu_chan:25:column_rate jannu_chan:93:power_up \
  jannu_chan:101:unpaired_write jannu_mbist:28:out_backpressure jannu_mbist:91:unpaired_read
MUTANT_CHECKS := jannu_chan:refresh_bound
MUTANT_PROVED := jannu_chan:14 jannu_mbist:13 jannu_mbist:14 jannu_mbist:98
MUTANT_OPEN := jannu_chan:8 jannu_chan:98

mutant_field = $(word $(2),$(subst :, ,$(1)))
mutant_name = $(call mutant_field,$(1),1)_$(call mutant_field,$(1),2)
MUTANT_UNMODIFIED := $(sort $(foreach run,$(MUTANT_RUNS),$(call mutant_field,$(run),1):$(call mutant_field,$(run),3)) \
  $(MUTANT_CHECKS))

# The mutant benches reuse the locked bench's packages and models in tb/ by reference.
mutant_top_jannu_chan := jannu_chan_mutant_tb
mutant_top_jannu_mbist := jannu_mbist_mutant_tb
mutant_rtl_jannu_chan = $(1)/jannu_pkg.sv $(1)/lib/*.sv $(1)/chan/*.sv
mutant_rtl_jannu_mbist = $(1)/jannu_pkg.sv $(1)/lib/*.sv $(1)/chan/*.sv $(1)/top/*.sv
mutant_models_jannu_chan := tb/models/cells/ICGx2_ASAP7_75t_R.sv
mutant_models_jannu_mbist := $(sort $(wildcard tb/models/cells/*.sv)) tb/models/fakeram_256x64.sv
MUTANT_BENCH_FILES := tb/jannu_ref_pkg.sv tb/jannu_mem_model.sv tb/jannu_bench_pkg.sv

# mutant_run LEVEL, RTL folder, TEST, output folder: writes files.f, sim.log and result (pass, fail or error:
# a run that ends without its verdict line could not run). One shell line, so that a recipe can nest it.
mutant_run = printf '%s\n' $(call mutant_rtl_$(1),$(2)) $(mutant_models_$(1)) $(MUTANT_BENCH_FILES) \
  $(MUTANT_TESTS)/$(1)_mutant_tb.sv > $(4)/files.f; \
  $(call sim_four_state,$(4)/files.f +test=$(3),$(mutant_top_$(1)),$(4)/sim.log); \
  if grep -q "^MUTANT TEST PASS $(3)$$" $(4)/sim.log; then echo pass; \
  elif grep -q "^MUTANT TEST FAIL $(3)\|^watchdog: run $(3) did not finish" $(4)/sim.log; then echo fail; \
  else echo error; fi > $(4)/result

# each test on rtl/ as it is
define mutant_unmodified_rule
$(MUTANTS)/unmodified/$(subst :,_,$(1))/result: FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "$(call mutant_field,$(1),1) +test=$(call mutant_field,$(1),2) on rtl/"
	@$$(call mutant_run,$(call mutant_field,$(1),1),rtl,$(call mutant_field,$(1),2),$$(@D))
endef
$(foreach run,$(MUTANT_UNMODIFIED),$(eval $(call mutant_unmodified_rule,$(run))))

# each patch on a copy of rtl/
define mutant_patched_rule
$(MUTANTS)/$(call mutant_name,$(1))/result: FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "$(call mutant_field,$(1),1) +test=$(call mutant_field,$(1),3) on rtl/ with $(call mutant_name,$(1)).patch"
	@cp -r rtl $$(@D)/rtl
	@if patch -s -d $$(@D) -p1 < $(MUTANT_TESTS)/$(call mutant_name,$(1)).patch > $$(@D)/patch.log 2>&1; then \
	  $$(call mutant_run,$(call mutant_field,$(1),1),$$(@D)/rtl,$(call mutant_field,$(1),3),$$(@D)); \
	  else echo error > $$(@D)/result; fi
endef
$(foreach run,$(MUTANT_RUNS),$(eval $(call mutant_patched_rule,$(run))))

MUTANT_RESULTS := $(foreach run,$(MUTANT_UNMODIFIED),$(MUTANTS)/unmodified/$(subst :,_,$(run))/result) \
  $(foreach run,$(MUTANT_RUNS),$(MUTANTS)/$(call mutant_name,$(run))/result)

# The table: a tested survivor is caught when its test passes on rtl/ and fails on the patched copy.
mutant-tests: $(MUTANT_RESULTS)
	@{ printf '%-9s %-12s %-17s %-11s %-8s %s\n' survivor level test unmodified patched result; \
	  for run in $(MUTANT_RUNS); do \
	    level=$${run%%:*}; rest=$${run#*:}; number=$${rest%%:*}; test=$${rest#*:}; \
	    clean=$$(cat $(MUTANTS)/unmodified/$${level}_$${test}/result); patched=$$(cat $(MUTANTS)/$${level}_$${number}/result); \
	    if [ $$clean = pass ] && [ $$patched = fail ]; then verdict=caught; \
	    elif [ $$clean != pass ] || [ $$patched = error ]; then verdict="not run"; else verdict="not caught"; fi; \
	    printf '%-9s %-12s %-17s %-11s %-8s %s\n' $$number $$level $$test $$clean $$patched "$$verdict"; \
	  done; \
	  for run in $(MUTANT_CHECKS); do \
	    level=$${run%%:*}; test=$${run#*:}; clean=$$(cat $(MUTANTS)/unmodified/$${level}_$${test}/result); \
	    if [ $$clean = pass ]; then verdict="passes, no survivor"; else verdict="not passed"; fi; \
	    printf '%-9s %-12s %-17s %-11s %-8s %s\n' - $$level $$test $$clean - "$$verdict"; \
	  done; \
	  for run in $(MUTANT_PROVED); do \
	    verdict="changes no output (specification, Mutant tests)"; \
	    patch -s --dry-run -p1 < $(MUTANT_TESTS)/proved/$${run%%:*}_$${run#*:}.patch > /dev/null 2>&1 || verdict="not run, patch does not apply"; \
	    printf '%-9s %-12s %-17s %-11s %-8s %s\n' $${run#*:} $${run%%:*} - - - "$$verdict"; \
	  done; \
	  for run in $(MUTANT_OPEN); do \
	    verdict="open (specification, Mutant tests)"; \
	    patch -s --dry-run -p1 < $(MUTANT_TESTS)/open/$${run%%:*}_$${run#*:}.patch > /dev/null 2>&1 || verdict="not run, patch does not apply"; \
	    printf '%-9s %-12s %-17s %-11s %-8s %s\n' $${run#*:} $${run%%:*} - - - "$$verdict"; \
	  done; } > $(MUTANTS)/mutant_tests.rpt
	@cat $(MUTANTS)/mutant_tests.rpt
	@! grep -q "not run\|not caught\|not passed" $(MUTANTS)/mutant_tests.rpt
