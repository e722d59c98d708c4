# Continuous integration, the project's checks and the whole sign-off

include tools/checks.mk

.PHONY: ci ci-simulation ci-implementation ci-scan-flush ci-function ci-flow ci-early ci-floorplan check-floorplan check-floorplan-chan check-floorplan-top \
  check-floorplan-selftest check-spares check-spares-chan check-spares-top check-spares-selftest \
  ci-layout check-layout check-layout-chan check-layout-top check-layout-selftest ci-equivalence check-equivalence check-equivalence-chan check-equivalence-top \
  check-equivalence-selftest check-equivalence-top-selftest \
  signoff signoff-scripts

KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_LEF := $(KIT_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/jannu_chan/views/jannu_chan.lef
FLOORPLAN_CHECK = openroad -no_splash -python -exit scripts/check_floorplan.py --
SPARES_CHECK = openroad -no_splash -python -exit scripts/check_spares.py --

# The simulations of the RTL need no layout, so they run beside the flow and its checks. Each
# half is a make of its own, so that no file is built by both at once.
ci:
	@mkdir -p build/ci
	$(MAKE) -k ci-simulation > build/ci/simulation.log 2>&1 & simulation=$$!; \
	$(MAKE) -k ci-implementation; implementation=$$?; \
	wait $$simulation; simulation=$$?; \
	cat build/ci/simulation.log; \
	echo "simulation exit $$simulation, implementation exit $$implementation"; \
	test $$simulation -eq 0 && test $$implementation -eq 0

ci-simulation: ci-function bench-engines2 check-reset-x check-reset-x-selftest check-scan-exit check-scan-exit-selftest

ci-implementation: ci-flow ci-layout ci-equivalence ci-early ci-floorplan check-spares check-spares-selftest ci-scan-flush

# every chain of both routed levels, and a broken chain, an opened hold and a bypassed scan_out
# gate that the flush must refuse
ci-scan-flush: ci-flow
	$(MAKE) scan-flush scan-flush-selftest scan-flush-top-selftest

# function at both levels
# Coverage and mutants run at both levels.
CI_FUNCTION_CHAN := lock,design,bench,coverage,mutants
CI_FUNCTION_TOP := lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/jannu_chan.toml --only $(CI_FUNCTION_CHAN) --out build/ci/jannu_chan.function
	signoff run signoff/jannu_mbist.toml --only $(CI_FUNCTION_TOP) --out build/ci/jannu_mbist.function

# the flow at full size through detailed routing and GDS at both levels
ci-flow: final chan-views top-final

# constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/jannu_chan.toml --early build/jannu_chan/place/jannu_chan.def --out build/ci/jannu_chan.early
	signoff run signoff/jannu_mbist.toml --early build/jannu_mbist/place/jannu_mbist.def --out build/ci/jannu_mbist.early

ci-floorplan: check-floorplan check-floorplan-selftest

# The utilization of the specification is that of the finished layout, so the final DEFs
# are checked.
check-floorplan: check-floorplan-chan check-floorplan-top

# A rule that fails and that signoff/pending lists under RULE_LEVEL is let through as a listed
# miss; any other failure, or a check that ends without its verdict line, fails. The selftest
# gives it an empty list.
PENDING ?= signoff/pending
floorplan_listed_cmd = grep -q "^FLOORPLAN FAIL" $(1) && \
  for rule in $$(sed -n 's/^FAIL \([a-z ]*\):.*/\1/p' $(1) | tr ' ' '_' | sort -u); do \
  grep -q "^$${rule}_$(2) " $(or $(3),$(PENDING)) || { echo "FAIL $$rule of $(2) is not listed in $(or $(3),$(PENDING))"; exit 1; }; \
  echo "listed miss: $${rule}_$(2) ($(or $(3),$(PENDING)))"; done

check-floorplan-chan: ci-flow
	@mkdir -p build/ci
	$(FLOORPLAN_CHECK) jannu_chan build/jannu_chan/final/jannu_chan.def flow/jannu_chan/setup.tcl $(KIT_LEF) \
	  > build/ci/floorplan_jannu_chan.txt 2>&1; status=$$?; grep "^FAIL\|^FLOORPLAN" build/ci/floorplan_jannu_chan.txt; \
	  [ $$status -eq 0 ] || { $(call floorplan_listed_cmd,build/ci/floorplan_jannu_chan.txt,jannu_chan); }

check-floorplan-top: ci-flow
	@mkdir -p build/ci
	$(FLOORPLAN_CHECK) jannu_mbist build/jannu_mbist/final/jannu_mbist.def flow/jannu_mbist/setup.tcl $(TOP_LEF) \
	  > build/ci/floorplan_jannu_mbist.txt 2>&1; status=$$?; grep "^FAIL\|^FLOORPLAN" build/ci/floorplan_jannu_mbist.txt; \
	  [ $$status -eq 0 ] || { $(call floorplan_listed_cmd,build/ci/floorplan_jannu_mbist.txt,jannu_mbist); }

# the check must refuse a partition whose settings route above M5, and the placed partition,
# which lies below the utilization window until the tree and repair are in
check-floorplan-selftest: ci-flow
	@mkdir -p build/ci
	! $(FLOORPLAN_CHECK) jannu_chan build/jannu_chan/final/jannu_chan.def tests/cases/bad_layers_setup.tcl $(KIT_LEF) \
	  > build/ci/floorplan_selftest.log 2>&1
	grep -q "FAIL routing layers" build/ci/floorplan_selftest.log
	! $(FLOORPLAN_CHECK) jannu_chan build/jannu_chan/place/jannu_chan.def flow/jannu_chan/setup.tcl $(KIT_LEF) \
	  > build/ci/floorplan_selftest_placed.log 2>&1
	grep -q "FAIL utilization" build/ci/floorplan_selftest_placed.log
	! ( $(call floorplan_listed_cmd,build/ci/floorplan_selftest_placed.log,jannu_chan,/dev/null) ) > build/ci/floorplan_selftest_unlisted.log
	grep -q "FAIL utilization of jannu_chan is not listed" build/ci/floorplan_selftest_unlisted.log

# spare groups of each final layout against the list that the place stage wrote, with a report
# of each level in SPARES_REPORTS
SPARES_REPORTS ?= build/checks
check-spares: check-spares-chan check-spares-top

check-spares-chan: ci-flow
	@mkdir -p $(SPARES_REPORTS)
	$(SPARES_CHECK) --report $(SPARES_REPORTS)/spares_jannu_chan.rpt \
	  jannu_chan build/jannu_chan/final/jannu_chan.def build/jannu_chan/final/jannu_chan_spares.txt $(KIT_LEF)

check-spares-top: ci-flow
	@mkdir -p $(SPARES_REPORTS)
	$(SPARES_CHECK) --report $(SPARES_REPORTS)/spares_jannu_mbist.rpt \
	  jannu_mbist build/jannu_mbist/final/jannu_mbist.def build/jannu_mbist/final/jannu_mbist_spares.txt $(TOP_LEF)

# The check must fail on a copy of the final partition without its middle group, once with the
# full list (cells and groups missing) and once with the list that matches the copy (reach),
# and on the list with a functional register added. Each report must end in the same failure.
SPARES_FAULT := build/ci/spares_fault
spares_fault_check = ! $(SPARES_CHECK) --report $(SPARES_FAULT)/$(1).rpt jannu_chan $(2) $(3) $(KIT_LEF) \
  > $(SPARES_FAULT)/$(1).log 2>&1 && grep -q "^SPARES FAIL (.*) jannu_chan$$" $(SPARES_FAULT)/$(1).rpt

check-spares-selftest: ci-flow
	rm -rf $(SPARES_FAULT) && mkdir -p $(SPARES_FAULT)
	python3 tests/cases/remove_spare_group.py build/jannu_chan/final/jannu_chan.def build/jannu_chan/final/jannu_chan_spares.txt \
	  $(SPARES_FAULT)/jannu_chan.def $(SPARES_FAULT)/trimmed_spares.txt
	$(call spares_fault_check,removed,$(SPARES_FAULT)/jannu_chan.def,build/jannu_chan/final/jannu_chan_spares.txt)
	grep -E "^FAIL (groups|list cells present)" $(SPARES_FAULT)/removed.log
	grep -q "^FAIL groups" $(SPARES_FAULT)/removed.log
	$(call spares_fault_check,trimmed,$(SPARES_FAULT)/jannu_chan.def,$(SPARES_FAULT)/trimmed_spares.txt)
	grep "^FAIL reach" $(SPARES_FAULT)/trimmed.log
	cat build/jannu_chan/final/jannu_chan_spares.txt tests/cases/spares_functional_register.txt > $(SPARES_FAULT)/functional_spares.txt
	$(call spares_fault_check,functional,build/jannu_chan/final/jannu_chan.def,$(SPARES_FAULT)/functional_spares.txt)
	grep -A1 "^FAIL list cells are spares: 1 listed" $(SPARES_FAULT)/functional.log
	grep "^exemptions .*: not equal" $(SPARES_FAULT)/functional.rpt

# routed layout of each level
ci-layout: check-layout check-layout-selftest

check-layout: check-layout-chan check-layout-top

check-layout-chan: ci-flow
	@mkdir -p build/ci
	$(call check_layout_run,jannu_chan,build/ci/jannu_chan.layout.rpt,STAGE_ROOT=build/jannu_chan) \
	  || { cat build/ci/jannu_chan.layout.rpt; exit 1; }
	cat build/ci/jannu_chan.layout.rpt

check-layout-top: ci-flow
	@mkdir -p build/ci
	$(call check_layout_run,jannu_mbist,build/ci/jannu_mbist.layout.rpt,STAGE_ROOT=build/jannu_mbist $(TOP_LAYOUT_VARS)) \
	  || { cat build/ci/jannu_mbist.layout.rpt; exit 1; }
	cat build/ci/jannu_mbist.layout.rpt

# The check must fail on a copy of the routed partition with the wires of one net taken out,
# read with an SDC line that names a missing pin. It must also fail on a copy in which a spare
# flop's D is wired to a functional register and its clock left tied, in both modes and on
# nothing else, since no spare flop is exempt.
LAYOUT_FAULT := build/ci/layout_fault
check-layout-selftest: ci-flow
	rm -rf $(LAYOUT_FAULT) && mkdir -p $(LAYOUT_FAULT)
	$(call layout_run,tests/cases/remove_net_wires.tcl,build/jannu_chan,$(LAYOUT_FAULT)/fault.log,FAULT_NET=bc_valid FAULT_DB=$(LAYOUT_FAULT)/jannu_chan.odb)
	! $(call check_layout_run,jannu_chan,$(LAYOUT_FAULT)/check.rpt,STAGE_ROOT=build/jannu_chan \
	  CHECK_DB=$(LAYOUT_FAULT)/jannu_chan.odb CHECK_EXTRA_SDC=tests/cases/missing_pin.sdc)
	cat $(LAYOUT_FAULT)/check.rpt
	grep -Eq "^FAIL +routing +1 of" $(LAYOUT_FAULT)/check.rpt
	grep -Eq "^FAIL +constraints/func +1 unmatched" $(LAYOUT_FAULT)/check.rpt
	$(call layout_run,tests/cases/wire_spare_flop.tcl,build/jannu_chan,$(LAYOUT_FAULT)/wire_spare_flop.log,FAULT_SPARE=spare_0_flop0 \
	  FAULT_DRIVER='u_mode_ctrl.settled$$_SDFF_PP0_' FAULT_DB=$(LAYOUT_FAULT)/spare_flop.odb)
	! $(call check_layout_run,jannu_chan,$(LAYOUT_FAULT)/spare_flop.rpt,STAGE_ROOT=build/jannu_chan CHECK_DB=$(LAYOUT_FAULT)/spare_flop.odb)
	cat $(LAYOUT_FAULT)/spare_flop.rpt
	grep -Eq "^FAIL +endpoints/func +1 unconstrained" $(LAYOUT_FAULT)/spare_flop.rpt
	grep -Eq "^FAIL +endpoints/shift +1 unconstrained" $(LAYOUT_FAULT)/spare_flop.rpt
	test $$(grep -c "^FAIL" $(LAYOUT_FAULT)/spare_flop.rpt) -eq 2
	test $$(grep -c "^  spare_0_flop0/D$$" $(LAYOUT_FAULT)/spare_flop.log) -eq 2

# equivalence of each level's last netlist and its RTL, with scan held off
EQUIVALENCE := build/equivalence
CHAN_EQUIVALENCE_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
TOP_EQUIVALENCE_RTL := rtl/jannu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_BOXES := jannu_chan fakeram_256x64
TOP_BOX_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CHAN_VIEWS)/jannu_chan_ss.lib

ci-equivalence: check-equivalence check-equivalence-selftest check-equivalence-top-selftest

# The top's netlist feeds its chains into the partitions' scan_in, which the RTL ties low.
# The partition's own proof shows that scan_in is not read while scan_en is low, so the
# copy of the top's netlist ties those pins low too.
check-equivalence: check-equivalence-chan check-equivalence-top

check-equivalence-chan: ci-flow
	$(call equivalence_inputs,jannu_chan,$(EQUIVALENCE)/jannu_chan,$(CHAN_EQUIVALENCE_RTL),build/jannu_chan/final/jannu_chan.v)
	$(call equivalence_check,$(EQUIVALENCE)/jannu_chan)

# The top's proof holds only scan_en, so that the holds that scan_mode switches are inside it.
# TOP_NETLIST (tests/scan_flush/scan_flush.mk) and TOP_SYNTH, whose stages are the hints, can
# name another netlist of the same RTL.
TOP_SYNTH := $(TOP)/synth

check-equivalence-top: ci-flow
	$(call equivalence_inputs,jannu_mbist,$(EQUIVALENCE)/jannu_mbist,$(TOP_EQUIVALENCE_RTL),$(TOP_NETLIST),$(TOP_BOXES),$(TOP_BOX_LIBS),--tie-low jannu_chan.scan_in,,$(TOP_SYNTH))
	$(call equivalence_check,$(EQUIVALENCE)/jannu_mbist)

# The same proof must refuse a copy of the top's netlist with all 74 holds opened, each gate
# found from its port and its scan_mode input tied to the value of functional mode.
check-equivalence-top-selftest: ci-flow
	@mkdir -p build/ci
	python3 tests/scan_flush/release_hold.py --held $(TOP_NETLIST) build/ci/jannu_mbist_open_holds.v > build/ci/open_holds.txt
	tail -n 1 build/ci/open_holds.txt
	$(call equivalence_inputs,jannu_mbist,$(EQUIVALENCE)/open_holds,$(TOP_EQUIVALENCE_RTL),build/ci/jannu_mbist_open_holds.v,$(TOP_BOXES),$(TOP_BOX_LIBS),--tie-low jannu_chan.scan_in,,$(TOP_SYNTH))
	$(call equivalence_refused,$(EQUIVALENCE)/open_holds)

# the check must fail on a copy of the partition's netlist with two output bits swapped
check-equivalence-selftest: ci-flow
	@mkdir -p build/ci
	sed -f tests/cases/swap_outputs.sed build/jannu_chan/final/jannu_chan.v > build/ci/jannu_chan_swapped.v
	$(call equivalence_inputs,jannu_chan,$(EQUIVALENCE)/swapped,$(CHAN_EQUIVALENCE_RTL),build/ci/jannu_chan_swapped.v)
	$(call equivalence_refused,$(EQUIVALENCE)/swapped)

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

# test-mode exit: the scan_clk edge on which each side's held outputs clear
.PHONY: check-scan-exit check-scan-exit-selftest
SCAN_EXIT := build/scan_exit
SCAN_EXIT_FILES := tests/scan_exit/jannu_mbist_scan_exit.f

check-scan-exit:
	@mkdir -p $(SCAN_EXIT)
	$(call sim_four_state,$(SCAN_EXIT_FILES),jannu_mbist_scan_exit_tb,$(SCAN_EXIT)/exit.log)
	grep "SCAN EXIT PASS" $(SCAN_EXIT)/exit.log

# The check must fail with one pulse too few, and on a copy whose two reset synchronizers on
# ck_cfg have a third stage, so that the ck_cfg side clears one edge late.
check-scan-exit-selftest:
	@mkdir -p $(SCAN_EXIT)
	! $(call sim_four_state,$(SCAN_EXIT_FILES) +exit_pulses=4,jannu_mbist_scan_exit_tb,$(SCAN_EXIT)/four_pulses.log)
	grep -q "FAIL the ck_dfi side was still busy after pulse 4" $(SCAN_EXIT)/four_pulses.log
	rm -rf $(SCAN_EXIT)/fault && mkdir -p $(SCAN_EXIT)/fault
	cp -r rtl tb tests $(SCAN_EXIT)/fault/
	cd $(SCAN_EXIT)/fault && patch -p1 < tests/cases/scan_exit_cfg_sync.patch
	! (cd $(SCAN_EXIT)/fault && $(call sim_four_state,$(SCAN_EXIT_FILES),jannu_mbist_scan_exit_tb,fault.log))
	grep -q "FAIL the ck_cfg side cleared on edge 4, not on edge 3" $(SCAN_EXIT)/fault/fault.log

# whole sign-off of both levels from their GDS, then the project's own checks on both
# Every level is run and recorded even when an earlier one fails, and the target fails after.
# The top's levels check reads the partition's run, so the partition goes first.
SIGNOFF_FLAT_TIMING ?= flat-timing clock-targets slvt-share
SIGNOFF_SCAN_FLUSH ?= scan-flush-chan scan-flush-top scan-flush-top-selftest

# SIGNOFF_FLAGS=--release makes it the release run, which compares its figures with the
# record (runs/signoff.csv) instead of writing them.
SIGNOFF_FLAGS ?= --record

signoff: final chan-views top-final handoff
	@mkdir -p build/signoff && rm -f build/signoff/failed.txt
	signoff run signoff/jannu_chan.toml $(SIGNOFF_FLAGS) || echo jannu_chan >> build/signoff/failed.txt
	signoff run signoff/jannu_mbist.toml $(SIGNOFF_FLAGS) || echo jannu_mbist >> build/signoff/failed.txt
	$(MAKE) signoff-scripts || echo scripts >> build/signoff/failed.txt
	@if [ -s build/signoff/failed.txt ]; then echo "failed: $$(cat build/signoff/failed.txt)"; exit 1; fi

signoff-scripts:
	$(MAKE) -k check-layout-chan check-layout-top check-equivalence-chan check-equivalence-top check-equivalence-top-selftest \
	  $(SIGNOFF_FLAT_TIMING) $(SIGNOFF_SCAN_FLUSH) check-timing-model check-timing-model-selftest \
	  integration-trial integration-trial-selftest check-handoff-sdc check-handoff-sdc-selftest \
	  check-floorplan-chan check-floorplan-top check-spares check-spares-selftest \
	  area-budget port-compare mutant-tests
