# jannu_mbist_eco1: outputs held in test mode, as an ECO on the released top's routed layout

.PHONY: eco1-src eco1-synth

ECO1 := build/jannu_mbist_eco1
ECO1_PATCHES := $(sort $(wildcard eco/jannu_mbist_eco1/*.patch))
ECO1_SRC := $(ECO1)/src
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

# patched copies of the released RTL and bench
eco1-src: $(ECO1_SRC)/stamp

$(ECO1_SRC)/inputs.md5: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.f tb/models/*.sv tb/models/*/*.sv)) $(ECO1_PATCHES))

$(ECO1_SRC)/stamp: $(ECO1_SRC)/inputs.md5
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

$(ECO1_TOP_RTL): $(ECO1_SRC)/stamp ;

# the patched top, synthesized as the reference of the ECO's equivalence
eco1-synth: $(ECO1)/synth/jannu_mbist.v

$(ECO1)/synth/inputs.md5: $(ECO1_SRC)/stamp FORCE
	$(call content_sum,$(ECO1_TOP_RTL) constraints/jannu_mbist/func.sdc $(CHAN_VIEWS)/jannu_chan_ss.lib tools/synth.tcl tools/tools.mk)

$(ECO1)/synth/jannu_mbist.v: $(ECO1)/synth/inputs.md5
	$(call synth_run,jannu_mbist,$(ECO1)/synth,constraints/jannu_mbist/func.sdc,$(ECO1_TOP_RTL),$(TOP_MACRO_LIBS))
	@grep -h "FLOW-040" $(ECO1)/synth/synth.log

.PHONY: eco1-released-timing eco1-holds eco1-eco eco1-final eco1-rebuild

# layout: the released top's routed database, the level's constraints and scripts
ECO1_START := $(TOP)/eco/jannu_mbist.odb
ECO1_SDC := constraints/jannu_mbist_eco1/func.sdc constraints/jannu_mbist_eco1/shift.sdc constraints/jannu_mbist/reference.tcl
ECO1_FLOW := $(TOP_FLOW) $(CHAN_VIEW_FILES) flow/jannu_mbist_eco1/timing.tcl

# timing of a layout in both modes, at SS and FF, with the held outputs' paths: DB, SDC folder, report folder
define eco1_timing
	$(call layout_run,flow/jannu_mbist_eco1/timing.tcl,$(ECO1),$(3)/timing_func_SS.log,$(TOP_LAYOUT_VARS) TIMING_DB=$(1) TIMING_SDC_DIR=$(2) TIMING_DIR=$(3) MODE=func CORNER=SS)
	$(call layout_run,flow/jannu_mbist_eco1/timing.tcl,$(ECO1),$(3)/timing_func_FF.log,$(TOP_LAYOUT_VARS) TIMING_DB=$(1) TIMING_SDC_DIR=$(2) TIMING_DIR=$(3) MODE=func CORNER=FF)
	$(call layout_run,flow/jannu_mbist_eco1/timing.tcl,$(ECO1),$(3)/timing_shift_SS.log,$(TOP_LAYOUT_VARS) TIMING_DB=$(1) TIMING_SDC_DIR=$(2) TIMING_DIR=$(3) MODE=shift CORNER=SS)
	$(call layout_run,flow/jannu_mbist_eco1/timing.tcl,$(ECO1),$(3)/timing_shift_FF.log,$(TOP_LAYOUT_VARS) TIMING_DB=$(1) TIMING_SDC_DIR=$(2) TIMING_DIR=$(3) MODE=shift CORNER=FF)
	@for report in $(3)/clocks_*.rpt; do echo $$report; cat $$report; done
endef

# the held outputs on the released layout, under the released constraints
eco1-released-timing: $(ECO1)/released/clocks_func_SS.rpt

$(ECO1)/released/inputs.md5: $(ECO1_START) FORCE
	$(call content_sum,$(ECO1_START) $(ECO1_FLOW) $(TOP_SDC),$(TOP_LAYOUT_VARS))

$(ECO1)/released/clocks_func_SS.rpt: $(ECO1)/released/inputs.md5
	$(call eco1_timing,$(ECO1_START),constraints/jannu_mbist,$(ECO1)/released)

# gates ahead of the held outputs' port buffers and the scan_mode branches that drive them
eco1-holds: $(ECO1)/holds/jannu_mbist.odb

$(ECO1)/holds/inputs.md5: $(ECO1_START) FORCE
	$(call content_sum,$(ECO1_START) $(ECO1_FLOW) $(ECO1_SDC) flow/jannu_mbist_eco1/holds.tcl,$(TOP_LAYOUT_VARS))

$(ECO1)/holds/jannu_mbist.odb: $(ECO1)/holds/inputs.md5
	$(call layout_run,flow/jannu_mbist_eco1/holds.tcl,$(ECO1),$(ECO1)/holds/holds.log,$(TOP_LAYOUT_VARS) ECO_START=$(ECO1_START))
	@head -8 $(ECO1)/holds/changes.rpt
	$(call eco1_timing,$@,constraints/jannu_mbist_eco1,$(ECO1)/holds)

# repair rounds, as the released top's, with the scan_mode branches repaired for slew and load
eco1-eco: $(ECO1)/eco/jannu_mbist.odb

$(ECO1)/eco/inputs.md5: $(ECO1)/holds/jannu_mbist.odb FORCE
	$(call content_sum,$(ECO1)/holds/jannu_mbist.odb $(ECO1_FLOW) $(ECO1_SDC) flow/jannu_mbist_eco1/eco.tcl,$(TOP_LAYOUT_VARS))

$(ECO1)/eco/jannu_mbist.odb: $(ECO1)/eco/inputs.md5
	$(call eco_rounds,flow/jannu_mbist_eco1/eco.tcl,$(ECO1),$(TOP_LAYOUT_VARS))
	@head -8 $(ECO1)/eco/changes_?.rpt
	@tail -n 1 $(ECO1)/eco/scan_mode_*.rpt
	$(call eco1_timing,$@,constraints/jannu_mbist_eco1,$(ECO1)/eco)

# final DEF, netlist and GDS, merged as the released top's, and the changes against it
eco1-final: $(ECO1)/final/jannu_mbist.gds

$(ECO1)/final/inputs.md5: $(ECO1)/eco/jannu_mbist.odb FORCE
	$(call content_sum,$(ECO1)/eco/jannu_mbist.def $(ECO1)/eco/jannu_mbist.v $(ECO1)/holds/released_cells.tsv \
	  flow/common/gds_merge.py flow/jannu_mbist_eco1/final.tcl $(TOP_GDS_CELLS) tools/tools.mk)

$(ECO1)/final/jannu_mbist.gds: $(ECO1)/final/inputs.md5
	cp $(ECO1)/eco/jannu_mbist.def $(ECO1)/eco/jannu_mbist.v $(ECO1)/final/
	$(call layout_run,flow/jannu_mbist_eco1/final.tcl,$(ECO1),$(ECO1)/final/final.log,$(TOP_LAYOUT_VARS) \
	  FINAL_DB=$(ECO1)/eco/jannu_mbist.odb FINAL_DIR=$(ECO1)/final RELEASED_CELLS=$(ECO1)/holds/released_cells.tsv)
	@head -6 $(ECO1)/final/changes.rpt
	$(GDS_TOOL) -zz -r flow/common/gds_merge.py -rd def_file=$(ECO1)/final/jannu_mbist.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd abstract_only=fakeram_256x64 > $(@:.gds=.log) 2>&1

# The ECO again on the released layout and partition views as they stand, without remaking
# them, for a copy of the build that holds only those (sign-off's fault copies).
eco1-rebuild:
	$(MAKE) --no-print-directory eco1-final $(addprefix -o ,$(ECO1_START) $(CHAN_VIEW_FILES))
