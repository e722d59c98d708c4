# Checks on the final layouts: parasitics, flat timing, clock targets and the SLVT share

.PHONY: parasitics references chan-budgets port-compare area-budget flat-timing clock-targets slvt-share checks-selftest \
  flat-timing-selftest clock-targets-selftest slvt-share-selftest check-reports-selftest

TOP_FINAL ?= build/jannu_mbist/final
TOP_CONSTRAINTS ?= constraints/jannu_mbist
CHECKS ?= build/checks
CHECK_TOP_SDC = $(TOP_CONSTRAINTS)/func.sdc $(TOP_CONSTRAINTS)/shift.sdc constraints/jannu_mbist/reference.tcl

CHAN_FINAL ?= build/jannu_chan/final
CHECK_CHAN_LEF ?= build/jannu_chan/views/jannu_chan.lef
CHECK_JUDGE := python3 scripts/check_targets.py
CHECK_VARS = CHAN_FINAL=$(CHAN_FINAL) TOP_FINAL=$(TOP_FINAL) TOP_SDC_DIR=$(TOP_CONSTRAINTS) CHECKS_DIR=$(CHECKS) \
  REFERENCE_DIR=$(CHECKS) CHAN_VIEWS=$(CHAN_VIEWS)
FLAT_REPORTS = $(foreach session,func_SS func_FF shift_SS shift_FF,$(CHECKS)/flat_$(session).rpt)
corner_ss := SS
corner_ff := FF
lower_SS := ss
lower_FF := ff

# parasitics of each level, one session per corner
SPEF_FILES = $(foreach corner,ss ff,$(CHAN_FINAL)/jannu_chan_$(corner).spef $(TOP_FINAL)/jannu_mbist_$(corner).spef)
parasitics: $(SPEF_FILES)

# Parasitics that the checks read: sign-off's own extraction of each final layout, from a run
# of its parasitics group alone. The flow's extraction above reads the top's clock trunk to the
# outer partitions up to 10 ps early at their clock pins (signoff/pending), and the block is
# signed off with sign-off's, which the hand-off carries too.
SIGNOFF_PARASITICS ?= build/parasitics
check_spef = $(SIGNOFF_PARASITICS)/$(1)/parasitics/$(2).spef

$(call check_spef,jannu_chan,SS) $(call check_spef,jannu_chan,FF) &: $(CHAN_FINAL)/jannu_chan.def
	signoff run signoff/jannu_chan.toml --only parasitics --out $(SIGNOFF_PARASITICS)/jannu_chan

$(call check_spef,jannu_mbist,SS) $(call check_spef,jannu_mbist,FF) &: $(TOP_FINAL)/jannu_mbist.def $(CHECK_CHAN_LEF)
	signoff run signoff/jannu_mbist.toml --only parasitics --out $(SIGNOFF_PARASITICS)/jannu_mbist

CHECK_SPEF_FILES = $(foreach level,jannu_chan jannu_mbist,$(foreach corner,SS FF,$(call check_spef,$(level),$(corner))))
CHECK_VARS += $(foreach corner,SS FF TT,CHAN_SPEF_$(corner)=$(call check_spef,jannu_chan,$(corner)) \
  TOP_SPEF_$(corner)=$(call check_spef,jannu_mbist,$(corner)))

# The final DEFs come with the GDS, so a check of the layouts first brings both levels up to
# date with their sources.
build/jannu_chan/final/jannu_chan.def: build/jannu_chan/final/jannu_chan.gds ;
build/jannu_mbist/final/jannu_mbist.def: build/jannu_mbist/final/jannu_mbist.gds ;

$(CHAN_FINAL)/jannu_chan_%.spef: $(CHAN_FINAL)/jannu_chan.def flow/checks/parasitics.tcl
	$(call check_run,flow/checks/parasitics.tcl,$(@:.spef=_spef.log),LEVEL=jannu_chan CORNER=$(corner_$*) FINAL_DIR=$(CHAN_FINAL))

$(TOP_FINAL)/jannu_mbist_%.spef: $(TOP_FINAL)/jannu_mbist.def $(CHECK_CHAN_LEF) flow/checks/parasitics.tcl
	$(call check_run,flow/checks/parasitics.tcl,$(@:.spef=_spef.log),LEVEL=jannu_mbist CORNER=$(corner_$*) \
	  FINAL_DIR=$(TOP_FINAL) CHAN_LEF=$(CHECK_CHAN_LEF))

# the top alone as sign-off times it: the registers its port budgets count from, for flat
# timing, and the delays between the partitions' DFI pins and the die edge
REFERENCES = $(foreach session,func_SS func_FF shift_SS shift_FF,$(CHECKS)/reference_$(session).tcl)
references: $(REFERENCES)

$(CHECKS)/reference_%.tcl: $(CHECK_SPEF_FILES) $(CHECK_CHAN_LEF) \
  flow/checks/top_ports.tcl $(CHECK_TOP_SDC)
	@mkdir -p $(CHECKS)
	$(call check_run,flow/checks/top_ports.tcl,$(@:.tcl=.log),$(CHECK_VARS) MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)))

# The partition's DFI budgets and its ck_half and ck_qtr offsets come from the routed top.
# This may rewrite two committed files, so it runs only when asked, and only on committed
# sources, whose commit the files then name. The top is brought up to date first, so that both
# are measured on a top built around the partition that the current ones made. The files are
# rewritten only when a figure falls outside them, or with REWRITE=1 after a change of the
# guard bands, and a run that rewrites them is followed by another rebuild of both levels.
BUDGET_SOURCES := Makefile rtl constraints flow scripts tools signoff
chan-budgets: final top-final
	@git diff --quiet HEAD -- $(BUDGET_SOURCES) || { echo "chan-budgets: commit the sources first"; exit 1; }
	$(MAKE) $(CHECKS)/reference_func_SS.tcl $(CHECKS)/reference_func_FF.tcl $(CHECKS)/reference_func_TT.tcl \
	  $(CHECKS)/reference_shift_SS.tcl $(CHECKS)/reference_shift_FF.tcl $(CHECK_SPEF_FILES)
	$(call check_run,flow/checks/chan_reference.tcl,$(CHECKS)/chan_reference_SS.log,$(CHECK_VARS) CORNER=SS)
	$(call check_run,flow/checks/chan_reference.tcl,$(CHECKS)/chan_reference_FF.log,$(CHECK_VARS) CORNER=FF)
	python3 scripts/partition_budgets.py $(CHECKS) "$$(git rev-parse --short HEAD)" \
	  constraints/jannu_chan/budgets.tcl constraints/jannu_chan/clock_latency.tcl $(if $(REWRITE),rewrite) > $(CHECKS)/chan_budgets.txt; \
	  status=$$?; cat $(CHECKS)/chan_budgets.txt; exit $$status

# flat timing in both modes at SS and FF
# A session that stops leaves no report, which the judge then fails, so the sessions'
# own errors are let through and every old report is removed first.
flat-timing: $(CHECK_SPEF_FILES) $(REFERENCES)
	@mkdir -p $(CHECKS)
	rm -f $(FLAT_REPORTS)
	-$(call check_run,flow/checks/flat_timing.tcl,$(CHECKS)/flat_func_SS.log,$(CHECK_VARS) MODE=func CORNER=SS)
	-$(call check_run,flow/checks/flat_timing.tcl,$(CHECKS)/flat_func_FF.log,$(CHECK_VARS) MODE=func CORNER=FF)
	-$(call check_run,flow/checks/flat_timing.tcl,$(CHECKS)/flat_shift_SS.log,$(CHECK_VARS) MODE=shift CORNER=SS)
	-$(call check_run,flow/checks/flat_timing.tcl,$(CHECKS)/flat_shift_FF.log,$(CHECK_VARS) MODE=shift CORNER=FF)
	$(CHECK_JUDGE) flat $(FLAT_REPORTS) > $(CHECKS)/flat_timing.txt; status=$$?; cat $(CHECKS)/flat_timing.txt; exit $$status

# clock latency, skew and port registers on the flat block at SS
clock-targets: $(CHECK_SPEF_FILES) $(REFERENCES)
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_targets_func.rpt $(CHECKS)/clock_targets_shift.rpt
	-$(call check_run,flow/checks/clock_targets.tcl,$(CHECKS)/clock_targets_func.log,$(CHECK_VARS) MODE=func)
	-$(call check_run,flow/checks/clock_targets.tcl,$(CHECKS)/clock_targets_shift.log,$(CHECK_VARS) MODE=shift)
	$(CHECK_JUDGE) clocks $(CHECKS)/clock_targets_func.rpt $(CHECKS)/clock_targets_shift.rpt \
	  > $(CHECKS)/clock_targets.txt; status=$$?; cat $(CHECKS)/clock_targets.txt; exit $$status

# share of SLVT cells in each level and in the whole block
slvt-share:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/slvt_share.rpt
	-$(call check_run,flow/checks/slvt_share.tcl,$(CHECKS)/slvt_share.log,$(CHECK_VARS))
	$(CHECK_JUDGE) slvt $(CHECKS)/slvt_share.rpt > $(CHECKS)/slvt_share.txt; status=$$?; cat $(CHECKS)/slvt_share.txt; exit $$status

# Each selftest passes only when its check fails on a bad input as expected.
SELFTEST := $(CHECKS)/selftest
checks-selftest: flat-timing-selftest clock-targets-selftest slvt-share-selftest check-reports-selftest

# the partition's SPEF missing, a func SDC whose ck_dfi is declared on the scan clock port, and
# copies of the shift FF report with hold at +4 ps and with a lockup latch 4 ps short of the
# most it may borrow
flat-timing-selftest: $(CHECK_SPEF_FILES) $(REFERENCES)
	rm -rf $(SELFTEST)/no_spef $(SELFTEST)/wrong_clock && mkdir -p $(SELFTEST)/no_spef $(SELFTEST)/wrong_clock
	! $(call check_run,flow/checks/flat_timing.tcl,$(SELFTEST)/no_spef/flat_func_SS.log,\
	  $(CHECK_VARS) CHAN_SPEF_SS=$(SELFTEST)/no_spef/jannu_chan_ss.spef CHECKS_DIR=$(SELFTEST)/no_spef MODE=func CORNER=SS)
	! $(CHECK_JUDGE) flat $(SELFTEST)/no_spef/flat_func_SS.rpt > $(SELFTEST)/no_spef/judge.txt
	grep -q "^FAIL .*flat_func_SS.rpt: report missing" $(SELFTEST)/no_spef/judge.txt
	patch -s -o - $(TOP_CONSTRAINTS)/func.sdc tests/cases/wrong_clock_func.patch > $(SELFTEST)/wrong_clock/func.sdc
	-$(call check_run,flow/checks/flat_timing.tcl,$(SELFTEST)/wrong_clock/flat_func_SS.log,\
	  $(CHECK_VARS) CHECKS_DIR=$(SELFTEST)/wrong_clock FLAT_SDC=$(SELFTEST)/wrong_clock/func.sdc MODE=func CORNER=SS)
	! $(CHECK_JUDGE) flat $(SELFTEST)/wrong_clock/flat_func_SS.rpt > $(SELFTEST)/wrong_clock/judge.txt
	grep -q "^FAIL clocks func SS: [1-9][0-9]* generated clocks without their master" $(SELFTEST)/wrong_clock/judge.txt
	sed -E 's#^(reference ck_dfi pin )\S+#\1u_chan0/u_write_path.phy_dfi_wrdata[0]$$_DFF_P_/CLK#' \
	  $(CHECKS)/flat_func_FF.rpt > $(SELFTEST)/wrong_clock/partition_reference.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/wrong_clock/partition_reference.rpt > $(SELFTEST)/wrong_clock/reference_judge.txt
	grep -q "^FAIL port reference .*ck_dfi: u_chan0/" $(SELFTEST)/wrong_clock/reference_judge.txt
	rm -rf $(SELFTEST)/shift_figures && mkdir -p $(SELFTEST)/shift_figures
	sed 's/^hold_wns_ps .*/hold_wns_ps 4.000/' $(CHECKS)/flat_shift_FF.rpt > $(SELFTEST)/shift_figures/hold.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/shift_figures/hold.rpt > $(SELFTEST)/shift_figures/hold.txt
	grep -q "^FAIL hold shift FF: worst slack 4.0 ps (at least 5)" $(SELFTEST)/shift_figures/hold.txt
	pin=$$(sed -n 's/^latch_margin_endpoint //p' $(CHECKS)/flat_shift_FF.rpt); \
	sed -e 's/^latch_borrow_ps .*/latch_borrow_ps 100.000/' -e 's/^latch_max_borrow_ps .*/latch_max_borrow_ps 104.000/' \
	  -e 's/^latch_borrow_margin_ps .*/latch_borrow_margin_ps 4.000/' \
	  -e "s#^\(latch $$pin check latch_setup slack_ps [-0-9.]*\) .*#\1 borrow_ps 100.000 max_borrow_ps 104.000#" \
	  $(CHECKS)/flat_shift_FF.rpt > $(SELFTEST)/shift_figures/latch_borrow.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/shift_figures/latch_borrow.rpt > $(SELFTEST)/shift_figures/latch_borrow.txt
	grep -q "^FAIL latch borrow shift FF: .* 4.0 ps inside" $(SELFTEST)/shift_figures/latch_borrow.txt

# the same wrong clock, which leaves ck_dfi without sinks
clock-targets-selftest: $(CHECK_SPEF_FILES) $(REFERENCES)
	rm -rf $(SELFTEST)/clock_targets && mkdir -p $(SELFTEST)/clock_targets
	patch -s -o - $(TOP_CONSTRAINTS)/func.sdc tests/cases/wrong_clock_func.patch > $(SELFTEST)/clock_targets/func.sdc
	-$(call check_run,flow/checks/clock_targets.tcl,$(SELFTEST)/clock_targets/clock_targets_func.log,\
	  $(CHECK_VARS) CHECKS_DIR=$(SELFTEST)/clock_targets FLAT_SDC=$(SELFTEST)/clock_targets/func.sdc MODE=func)
	! $(CHECK_JUDGE) clocks $(SELFTEST)/clock_targets/clock_targets_func.rpt $(SELFTEST)/clock_targets/none.rpt \
	  > $(SELFTEST)/clock_targets/judge.txt
	grep -q "^FAIL .*clock ck_dfi absent or without sinks" $(SELFTEST)/clock_targets/judge.txt
	grep -q "^FAIL .*none.rpt: report missing" $(SELFTEST)/clock_targets/judge.txt

# a copy of the partition's netlist with every RVT cell made SLVT
slvt-share-selftest:
	rm -rf $(SELFTEST)/slvt && mkdir -p $(SELFTEST)/slvt
	sed -f tests/cases/slvt_all_rvt.sed $(CHAN_FINAL)/jannu_chan.v > $(SELFTEST)/slvt/jannu_chan.v
	-$(call check_run,flow/checks/slvt_share.tcl,$(SELFTEST)/slvt/slvt_share.log,\
	  $(CHECK_VARS) CHAN_FINAL=$(SELFTEST)/slvt CHECKS_DIR=$(SELFTEST)/slvt)
	! $(CHECK_JUDGE) slvt $(SELFTEST)/slvt/slvt_share.rpt > $(SELFTEST)/slvt/judge.txt
	grep -q "^FAIL SLVT share jannu_chan:" $(SELFTEST)/slvt/judge.txt
	grep -q "^FAIL SLVT share whole block:" $(SELFTEST)/slvt/judge.txt

# a flat report with a line that does not parse and no hold paths; then a shift report that
# passes, and copies of it with hold at +4 ps, flop setup at +4 ps, a lockup latch 4 ps short
# of the most it may borrow, no latch section, and read as func, where setup must be +5 ps
check-reports-selftest:
	@mkdir -p $(SELFTEST)/reports
	! $(CHECK_JUDGE) flat tests/cases/damaged_flat_report.rpt > $(SELFTEST)/reports/judge.txt
	grep -q "^FAIL .*line does not parse: 'hold_wns_ps" $(SELFTEST)/reports/judge.txt
	grep -q "^FAIL .*section 'hold paths' absent" $(SELFTEST)/reports/judge.txt
	$(CHECK_JUDGE) flat tests/cases/flat_shift_report.rpt > $(SELFTEST)/reports/passing.txt
	sed 's/^hold_wns_ps .*/hold_wns_ps 4.000/' tests/cases/flat_shift_report.rpt > $(SELFTEST)/reports/hold.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/reports/hold.rpt > $(SELFTEST)/reports/hold.txt
	grep -q "^FAIL hold shift FF: worst slack 4.0 ps (at least 5)" $(SELFTEST)/reports/hold.txt
	sed 's/^setup_flop_wns_ps .*/setup_flop_wns_ps 4.000/' tests/cases/flat_shift_report.rpt > $(SELFTEST)/reports/flop_setup.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/reports/flop_setup.rpt > $(SELFTEST)/reports/flop_setup.txt
	grep -q "^FAIL setup shift FF flop endpoints: worst slack 4.0 ps" $(SELFTEST)/reports/flop_setup.txt
	patch -s -o - tests/cases/flat_shift_report.rpt tests/cases/latch_near_limit.patch > $(SELFTEST)/reports/latch_borrow.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/reports/latch_borrow.rpt > $(SELFTEST)/reports/latch_borrow.txt
	grep -q "^FAIL latch borrow shift FF: .* 4.0 ps inside" $(SELFTEST)/reports/latch_borrow.txt
	sed '/^## latch endpoints/,/^## unconstrained endpoints/{/^## unconstrained endpoints/!d}' \
	  tests/cases/flat_shift_report.rpt > $(SELFTEST)/reports/no_latches.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/reports/no_latches.rpt > $(SELFTEST)/reports/no_latches.txt
	grep -q "^FAIL .*section 'latch endpoints' absent" $(SELFTEST)/reports/no_latches.txt
	sed 's/^mode shift/mode func/' tests/cases/flat_shift_report.rpt > $(SELFTEST)/reports/func.rpt
	! $(CHECK_JUDGE) flat $(SELFTEST)/reports/func.rpt > $(SELFTEST)/reports/func.txt
	grep -q "^FAIL setup func FF: worst slack 0.0 ps (at least 5)" $(SELFTEST)/reports/func.txt

# One PHY read, one PHY write and one controller pin, in the partition alone and flat at SS
# and FF, side by side. The partition's budgets are the worst copy's, widened by the guard
# bands and, on the least side, by the flat hold margin, so its own figures are the lower ones.
PORT_COMPARE = $(foreach level,chan flat,$(foreach corner,SS FF,$(CHECKS)/port_compare_$(level)_$(corner).txt))
port-compare: $(CHECK_SPEF_FILES) $(REFERENCES)
	@mkdir -p $(CHECKS)
	rm -f $(PORT_COMPARE)
	$(foreach level,chan flat,$(foreach corner,SS FF,$(call check_run,flow/checks/port_compare.tcl,$(CHECKS)/port_compare_$(level)_$(corner).log,$(CHECK_VARS) LEVEL=$(level) CORNER=$(corner)) && )) true
	python3 scripts/port_compare.py $(PORT_COMPARE) | tee $(CHECKS)/port_compare.txt

# the partition's cell area by contributor, with its hold buffers by mode and stage
AREA_BUDGET = openroad -no_splash -python -exit scripts/area_budget.py --
area-budget:
	@mkdir -p $(CHECKS)
	$(AREA_BUDGET) jannu_chan build/jannu_chan $(CHECKS)/area_budget_jannu_chan.rpt $(KIT_LEF)
