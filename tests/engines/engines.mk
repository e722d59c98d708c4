# Both testbenches at ENGINES = 2, on a build copy of the package. Sign-off's bench runs them at
# the design's setting (1), and the interface asks for the same behaviour at both.
.PHONY: bench-engines2

ENGINES2 := build/engines2
bench_plusargs = $(shell python3 -c "import json, sys; print(' '.join(a.split('=', 1)[1] for a in json.load(open('$(1)'))['bench']['plusargs']))")
ENGINES2_TESTS_jannu_chan := $(call bench_plusargs,designs/jannu_chan.json)
ENGINES2_TESTS_jannu_mbist := $(call bench_plusargs,design.json)
engines2_models_jannu_chan := tb/models/cells/ICGx2_ASAP7_75t_R.sv
engines2_models_jannu_mbist := $(shell cat tb/own_cells.f)

# a file list of one bench with the package copy in place of rtl/jannu_pkg.sv
$(ENGINES2)/%.f: tb/%_tb.f $(CHAN)/engines2/jannu_pkg.sv FORCE
	@mkdir -p $(@D)
	@{ grep -v '^tb/' $< | sed 's|^rtl/jannu_pkg.sv$$|$(CHAN)/engines2/jannu_pkg.sv|'; \
	  printf '%s\n' $(engines2_models_$*); grep '^tb/' $<; } > $@
	@grep -q '^$(CHAN)/engines2/jannu_pkg.sv$$' $@

# Each run leaves pass or fail in its folder. A run that ends without BENCH PASS fails, whatever
# its exit status.
define engines2_rule
$(ENGINES2)/$(1)/$(2)/result: $(ENGINES2)/$(1).f FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@if $$(call sim_four_state,$$< +test=$(2),$(1)_tb,$$(@D)/sim.log) && grep -q '^BENCH PASS' $$(@D)/sim.log; \
	  then echo pass; else echo fail; fi > $$@
	@echo "$(1) +test=$(2) at ENGINES 2: $$$$(cat $$@)"
endef
$(foreach level,jannu_chan jannu_mbist,$(foreach test,$(ENGINES2_TESTS_$(level)),$(eval $(call engines2_rule,$(level),$(test)))))

ENGINES2_RESULTS := $(foreach level,jannu_chan jannu_mbist,$(foreach test,$(ENGINES2_TESTS_$(level)),$(ENGINES2)/$(level)/$(test)/result))

bench-engines2: $(ENGINES2_RESULTS)
	@test -n "$(ENGINES2_TESTS_jannu_chan)" && test -n "$(ENGINES2_TESTS_jannu_mbist)"
	@failed=$$(grep -L '^pass$$' $(ENGINES2_RESULTS)); \
	if [ -n "$$failed" ]; then echo "bench at ENGINES 2 failed:"; echo "$$failed"; exit 1; fi
	@echo "bench at ENGINES 2: $(words $(ENGINES2_RESULTS)) runs pass"
