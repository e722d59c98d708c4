# Tools and messages of the project's own checks (ci.mk), and the tools' messages that the
# build prints
# These stand here and not in tools.mk, whose content every stage's sum includes, so that a
# change to them does not lay out both levels again.

# synthesis: the summary line of cells, registers, area and estimated slack
SYNTH_SUMMARY := FLOW-040

# the layout tool's stamp on the first line of a file that it writes
TOOL_STAMP := generated-by:

# layout check: the layout tool's warnings of a constraint that matches nothing, and its
# router's count of violations at the end of each pass
export CHECK_LOG_WARNINGS := \[WARNING STA-[0-9]+\] .*(not found\.|does nothing: one of its lists is empty)
export CHECK_DRC_COUNT := Number of violations = ([0-9]+)

# check_layout_run LEVEL, report, more variables
check_layout_run = env CHECK_LEVEL=$(1) CHECK_REPORT=$(2) $(3) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2:.rpt=.log) scripts/check_layout.tcl > /dev/null

# equivalence of a level's last netlist and its RTL
REFERENCE_TOOL := gatesyn
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_OUT := eqcheck.out
EQUIVALENCE_LIBS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# equivalence_inputs LEVEL, folder, RTL files, netlist, black boxes, their libraries, options of the netlist copy,
# job name, synthesis folder
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder and its inputs lie in in/. The job is tools/equivalence/JOB.yaml (JOB is LEVEL
# unless given) with the libraries added, and synthesis's stages serve as hints.
define equivalence_inputs
	rm -rf $(2) && mkdir -p $(2)/in/libs
	$(if $(6),cp $(6) $(2)/in/libs/)
	$(REFERENCE_TOOL) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS) $(6),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1
	python3 scripts/equivalence_netlist.py $(4) $(2)/in/net.v --top $(1) --remove-port scan_out $(7)
	cp -r $(if $(9),$(9),build/$(1)/synth)/stages $(2)/in/stages
	{ cat tools/equivalence/$(if $(8),$(8),$(1)).yaml; \
	  echo "liberty_files: [$$(echo $(EQUIVALENCE_LIBS) $(addprefix in/libs/,$(notdir $(6))) | sed 's/ /, /g')]"; } > $(2)/job.yaml
endef

# equivalence_check folder: exits 0 only on a proof
equivalence_check = cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > $(EQUIVALENCE_OUT) 2>&1; \
  status=$$?; grep -h "Verdict" $(EQUIVALENCE_OUT); exit $$status

# equivalence_refused folder: exits 0 only on a verdict of difference, so that a crash, a run
# out of time or no answer fails a selftest
equivalence_refused = cd $$(realpath $(1)) && { $(EQUIVALENCE_TOOL) --config job.yaml > $(EQUIVALENCE_OUT) 2>&1; \
  grep -h "Verdict" $(EQUIVALENCE_OUT); grep -q "Verdict: NOT-EQUIVALENT" $(EQUIVALENCE_OUT); }
