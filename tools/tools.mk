# Tools and their command lines, included by the top-level Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad
GDS_TOOL := klayout

export PLATFORM_DIR

# instances that synthesis keeps as written, by top
# The top's ck_dfi divider gate has its enable tied high and would be dropped. It stays so
# that the three clocks leave the divider through the same cell.
synth_keep_jannu_mbist := u_clock_unit.u_gate_dfi

# synth_run TOP, OUT folder, SDC, files, macro libraries
synth_run = mkdir -p $(2) && env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
  SYNTH_MACRO_LIBS="$(5)" SYNTH_KEEP="$(synth_keep_$(1))" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1

# layout_run SCRIPT, STAGE_ROOT, log, more variables
layout_run = env STAGE_ROOT=$(2) $(4) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(3) $(1) > /dev/null

# picture_run DEF, PNG
picture_run = env PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/common/picture.tcl > $(2:.png=.log) 2>&1

# gds_run DEF, GDS: the cells' own layouts merged by the platform's layer map
gds_run = $(GDS_TOOL) -zz -r flow/common/gds_merge.py -rd def_file=$(1) -rd out=$(2) \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" > $(2:.gds=.log) 2>&1

# The layout tool's repair leaves nets under case analysis (scan_en) unbuffered unless told.
export REPAIR_DESIGN_ARGS := -case_ports

# reports that only the layout tool has
export PLACE_REPORT_HOOK := tools/hooks/place_report.tcl

# sim_four_state FILE LIST, TOP, log: a four-state simulation that exits 1 on $error
SIM_TOOL := poppy
sim_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# sim_gate FILE LIST, TOP, plusargs, log: a four-state run of a routed netlist on the kit's cell
# models, with their specify blocks left out, so without delays
SIM_THREADS := 4
sim_gate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1

# check_run SCRIPT, log, variables: a session of the checks on the final layouts, held to
# fewer threads than the flow because it may run beside a whole sign-off
CHECK_THREADS := 4
check_run = env $(3) $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null
