# Continuous integration and the floorplan check

.PHONY: ci ci-function ci-flow ci-early ci-floorplan check-floorplan check-floorplan-selftest

KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/jannu_chan/views/jannu_chan.lef
FLOORPLAN_CHECK = openroad -no_splash -python -exit scripts/check_floorplan.py --

ci: ci-function check-reset-x check-reset-x-selftest ci-flow ci-early ci-floorplan

# lock, design description and the benches at both levels
ci-function:
	signoff run signoff/jannu_chan.toml --only lock,design,bench --out build/ci/jannu_chan.function
	signoff run signoff/jannu_mbist.toml --only lock,design,bench --out build/ci/jannu_mbist.function

# the flow at full size, as far as it goes at each level
ci-flow: place top-place

# constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/jannu_chan.toml --early build/jannu_chan/place/jannu_chan.def --out build/ci/jannu_chan.early
	signoff run signoff/jannu_mbist.toml --early build/jannu_mbist/place/jannu_mbist.def --out build/ci/jannu_mbist.early

ci-floorplan: check-floorplan check-floorplan-selftest

check-floorplan: ci-flow
	$(FLOORPLAN_CHECK) jannu_chan build/jannu_chan/place/jannu_chan.def flow/jannu_chan/setup.tcl $(KIT_LEF)
	$(FLOORPLAN_CHECK) jannu_mbist build/jannu_mbist/place/jannu_mbist.def flow/jannu_mbist/setup.tcl $(TOP_LEF)

# the check must refuse a partition whose settings route above M5
check-floorplan-selftest: ci-flow
	! $(FLOORPLAN_CHECK) jannu_chan build/jannu_chan/place/jannu_chan.def tests/cases/bad_layers_setup.tcl $(KIT_LEF) \
	  > build/ci/floorplan_selftest.log 2>&1
	grep -q "FAIL routing layers" build/ci/floorplan_selftest.log

# four-state reset check: no control output unknown once reset has acted
.PHONY: check-reset-x check-reset-x-selftest
RESET_X_FAULT := build/reset_x/fault

check-reset-x:
	@mkdir -p build/reset_x
	$(call sim_four_state,tests/reset_x/jannu_mbist_reset_x.f,jannu_mbist_reset_x_tb,build/reset_x/top.log)
	grep "RESET X PASS" build/reset_x/top.log

# the check must fail on a copy whose FIFO read pointer keeps its unknown start value
check-reset-x-selftest:
	rm -rf $(RESET_X_FAULT) && mkdir -p $(RESET_X_FAULT)
	cp -r rtl tb tests $(RESET_X_FAULT)/
	cd $(RESET_X_FAULT) && patch -p1 < tests/cases/reset_x_fifo_pointer.patch
	! (cd $(RESET_X_FAULT) && $(call sim_four_state,tests/reset_x/jannu_mbist_reset_x.f,jannu_mbist_reset_x_tb,fault.log))
	grep -q "RESET X FAIL" $(RESET_X_FAULT)/fault.log
