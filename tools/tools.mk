# Tools and their command lines, included by the top-level Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad

export PLATFORM_DIR

# synth_run TOP, OUT folder, SDC, files, macro libraries
synth_run = mkdir -p $(2) && env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
  SYNTH_MACRO_LIBS="$(5)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1

# layout_run SCRIPT, STAGE_ROOT, log, more variables
layout_run = env STAGE_ROOT=$(2) $(4) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(3) $(1) > /dev/null

# picture_run DEF, PNG
picture_run = env PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/common/picture.tcl > $(2:.png=.log) 2>&1

# reports that only the layout tool has
export PLACE_REPORT_HOOK := tools/hooks/place_report.tcl
