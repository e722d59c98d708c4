# Scan flush of the final netlists: every chain in shift mode, at both levels

.PHONY: scan-flush scan-flush-chan scan-flush-top scan-flush-selftest scan-flush-top-selftest \
  scan-flush-top-selftest-hold scan-flush-top-selftest-scan-out scan-flush-top-trees-selftest

SCAN_FLUSH := build/scan_flush
SCAN_FLUSH_TESTS := tests/scan_flush
CHAN_NETLIST := build/jannu_chan/final/jannu_chan.v
TOP_NETLIST := build/jannu_mbist/final/jannu_mbist.v

# The kit has models of its RVT cells only. The netlist script writes the LVT and SLVT cells as
# their RVT twins and the physical cells as empty modules.
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_FLUSH_TIMER = /usr/bin/time -f '%e s, %M kB' -o $(1)/time.txt

# The spare flops are left out of the count by the levels' spare lists.
SCAN_FLUSH_SPARES := jannu_chan=build/jannu_chan/final/jannu_chan_spares.txt jannu_mbist=build/jannu_mbist/final/jannu_mbist_spares.txt

# scan_flush_inputs FOLDER, top, netlists, own models, testbench: scan figures, cell models and file list
define scan_flush_inputs
	@mkdir -p $(1)
	python3 $(SCAN_FLUSH_TESTS)/scan_netlist.py --top $(2) $(addprefix --netlist ,$(3)) \
	  $(addprefix --model ,$(CELL_MODELS) $(4)) --models-out $(1)/vt_cells.v --args-out $(1)/counts.args \
	  $(addprefix --spares ,$(SCAN_FLUSH_SPARES)) --report $(1)/netlist.rpt > /dev/null
	printf '%s\n' $(CELL_MODELS) $(4) $(1)/vt_cells.v $(3) $(SCAN_FLUSH_TESTS)/scan_flush_check.sv $(5) > $(1)/files.f
endef

# summary of a run: lengths, parities, result and time
scan_flush_summary = grep -h "scan flops,\|synchronizer\|no model\|off the chains" $(1)/netlist.rpt; \
  grep -h "^chain\|lengths sum\|^scan flush:\|SCAN FLUSH" $(1)/sim.log; cat $(1)/time.txt

# clock trees of the chains
# A partition flop belongs to the clock pin that its clock traces back to. A top flop belongs to
# the trunk behind the root muxes, named by its first cell, and a partition's flops to the trunk
# that drives the partition's pin. The latches after each partition's scan_out sit on the ck_qtr trunk.
CLOCK_UNIT := u_clock_unit
SCAN_TREES_jannu_chan := --tree ck_dfi --tree ck_half --tree ck_qtr
SCAN_TREES_jannu_mbist := --tree $(CLOCK_UNIT).u_gate_dfi.u_icg=dfi_gate --tree $(CLOCK_UNIT).u_gate_half.u_icg=half_gate \
  --tree $(CLOCK_UNIT).u_gate_qtr.u_icg=qtr_gate --tree $(CLOCK_UNIT).u_mux_cfg.u_mux=cfg_mux \
  --root $(CLOCK_UNIT).u_mux_dfi.u_mux --root $(CLOCK_UNIT).u_mux_cfg.u_mux --port-latch-tree $(CLOCK_UNIT).u_gate_qtr.u_icg

# scan_flush_trees FOLDER, top, netlists: chains.rpt, which ends on SCAN CHAINS PASS or FAIL.
# The recipes run it with make's '-', so that the simulation still runs after a failure, and
# read its verdict from the report.
scan_flush_trees = { rm -f $(1)/chains.rpt; python3 $(SCAN_FLUSH_TESTS)/chain_trees.py --top $(2) $(addprefix --netlist ,$(3)) \
  $(SCAN_TREES_$(2)) $(addprefix --spares ,$(SCAN_FLUSH_SPARES)) --report $(1)/chains.rpt > $(1)/chains.log 2>&1; }
scan_flush_trees_summary = grep -v "^fault: [^:]*: [^0-9]" $(1)/chains.log

scan-flush: scan-flush-chan scan-flush-top

scan-flush-chan:
	$(call scan_flush_inputs,$(SCAN_FLUSH)/jannu_chan,jannu_chan,$(CHAN_NETLIST),,$(SCAN_FLUSH_TESTS)/jannu_chan_scan_flush_tb.sv)
	-$(call scan_flush_trees,$(SCAN_FLUSH)/jannu_chan,jannu_chan,$(CHAN_NETLIST))
	$(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH)/jannu_chan) $(call sim_gate,$(SCAN_FLUSH)/jannu_chan/files.f,jannu_chan_scan_flush_tb,$$(cat $(SCAN_FLUSH)/jannu_chan/counts.args),$(SCAN_FLUSH)/jannu_chan/sim.log) \
	  || { $(call scan_flush_summary,$(SCAN_FLUSH)/jannu_chan); $(call scan_flush_trees_summary,$(SCAN_FLUSH)/jannu_chan); exit 1; }
	@$(call scan_flush_summary,$(SCAN_FLUSH)/jannu_chan)
	@$(call scan_flush_trees_summary,$(SCAN_FLUSH)/jannu_chan)
	@grep -q "SCAN FLUSH PASS" $(SCAN_FLUSH)/jannu_chan/sim.log
	@grep -q "^SCAN CHAINS PASS" $(SCAN_FLUSH)/jannu_chan/chains.rpt

# The top also holds its 74 outputs at 0 in every sample of shift and capture, captures once
# from fully loaded chains, and keeps scan_out at 0 while scan_mode is low with the chain ends
# at 1 and at 0.
SCAN_FLUSH_TOP_ARGS := +held_outputs +capture +scan_out_gates
SCAN_FLUSH_TOP := $(SCAN_FLUSH)/jannu_mbist

# scan_flush_top_inputs FOLDER, top netlist, and scan_flush_top_sim FOLDER, which exits 1 on a failure
scan_flush_top_inputs = $(call scan_flush_inputs,$(1),jannu_mbist,$(2) $(CHAN_NETLIST),tb/models/fakeram_256x64.sv,$(SCAN_FLUSH_TESTS)/jannu_mbist_scan_flush_tb.sv)
scan_flush_top_sim = $(call SCAN_FLUSH_TIMER,$(1)) $(call sim_gate,$(1)/files.f,jannu_mbist_scan_flush_tb,$$(cat $(1)/counts.args) $(SCAN_FLUSH_TOP_ARGS),$(1)/sim.log)

scan-flush-top:
	$(call scan_flush_top_inputs,$(SCAN_FLUSH_TOP),$(TOP_NETLIST))
	-$(call scan_flush_trees,$(SCAN_FLUSH_TOP),jannu_mbist,$(TOP_NETLIST) $(CHAN_NETLIST))
	$(call scan_flush_top_sim,$(SCAN_FLUSH_TOP)) \
	  || { $(call scan_flush_summary,$(SCAN_FLUSH_TOP)); $(call scan_flush_trees_summary,$(SCAN_FLUSH_TOP)); exit 1; }
	@$(call scan_flush_summary,$(SCAN_FLUSH_TOP))
	@$(call scan_flush_trees_summary,$(SCAN_FLUSH_TOP))
	@grep -q "SCAN FLUSH PASS" $(SCAN_FLUSH_TOP)/sim.log
	@grep -q "^SCAN CHAINS PASS" $(SCAN_FLUSH_TOP)/chains.rpt
	@grep -q "scan flush: 74 held outputs, not 0 in 0 of" $(SCAN_FLUSH_TOP)/sim.log
	@grep -q "scan flush: after the capture," $(SCAN_FLUSH_TOP)/sim.log
	@grep -q "scan flush: scan_out with scan_mode low is 00000000 with the chain ends at 1 and 00000000" $(SCAN_FLUSH_TOP)/sim.log

# The check must fail on a copy of the partition with one chain cut: once with an SI tied low
# and once with an SI left open, whose unknown value must be reported.
scan-flush-selftest: scan-flush-selftest-tie scan-flush-selftest-open scan-flush-trees-selftest-remove \
  scan-flush-trees-selftest-reclock

scan-flush-selftest-%:
	@mkdir -p $(SCAN_FLUSH)/fault_$*
	python3 $(SCAN_FLUSH_TESTS)/break_chain.py --fault $* $(CHAN_NETLIST) $(SCAN_FLUSH)/fault_$*/jannu_chan.v
	$(call scan_flush_inputs,$(SCAN_FLUSH)/fault_$*,jannu_chan,$(SCAN_FLUSH)/fault_$*/jannu_chan.v,,$(SCAN_FLUSH_TESTS)/jannu_chan_scan_flush_tb.sv)
	! $(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH)/fault_$*) $(call sim_gate,$(SCAN_FLUSH)/fault_$*/files.f,jannu_chan_scan_flush_tb,$$(cat $(SCAN_FLUSH)/fault_$*/counts.args),$(SCAN_FLUSH)/fault_$*/sim.log)
	@$(call scan_flush_summary,$(SCAN_FLUSH)/fault_$*)
	@grep -q "SCAN FLUSH FAIL" $(SCAN_FLUSH)/fault_$*/sim.log

# The top's check must fail on a copy of its netlist with the hold gate of ch2_phy_dfi_col[46]
# opened (held bit 46), and on one with the gate of scan_out[3] bypassed. Both gates are found
# from their ports.
scan-flush-top-selftest: scan-flush-top-selftest-hold scan-flush-top-selftest-scan-out scan-flush-top-trees-selftest

SCAN_FLUSH_OPEN_HOLD := $(SCAN_FLUSH)/fault_open_hold
scan-flush-top-selftest-hold:
	@mkdir -p $(SCAN_FLUSH_OPEN_HOLD)
	python3 $(SCAN_FLUSH_TESTS)/release_hold.py --port 'ch2_phy_dfi_col[46]' $(TOP_NETLIST) $(SCAN_FLUSH_OPEN_HOLD)/jannu_mbist.v
	$(call scan_flush_top_inputs,$(SCAN_FLUSH_OPEN_HOLD),$(SCAN_FLUSH_OPEN_HOLD)/jannu_mbist.v)
	! $(call scan_flush_top_sim,$(SCAN_FLUSH_OPEN_HOLD))
	@$(call scan_flush_summary,$(SCAN_FLUSH_OPEN_HOLD))
	@grep -q "SCAN FLUSH FAIL" $(SCAN_FLUSH_OPEN_HOLD)/sim.log
	grep -m 3 "scan flush: held output 46 is" $(SCAN_FLUSH_OPEN_HOLD)/sim.log

SCAN_FLUSH_SCAN_OUT_BYPASS := $(SCAN_FLUSH)/fault_scan_out_bypass
scan-flush-top-selftest-scan-out:
	@mkdir -p $(SCAN_FLUSH_SCAN_OUT_BYPASS)
	python3 $(SCAN_FLUSH_TESTS)/release_hold.py --bypass --port 'scan_out[3]' $(TOP_NETLIST) $(SCAN_FLUSH_SCAN_OUT_BYPASS)/jannu_mbist.v
	$(call scan_flush_top_inputs,$(SCAN_FLUSH_SCAN_OUT_BYPASS),$(SCAN_FLUSH_SCAN_OUT_BYPASS)/jannu_mbist.v)
	! $(call scan_flush_top_sim,$(SCAN_FLUSH_SCAN_OUT_BYPASS))
	@$(call scan_flush_summary,$(SCAN_FLUSH_SCAN_OUT_BYPASS))
	grep "scan flush: scan_out\[3\] is 1 with scan_mode low and its chain end at 1" $(SCAN_FLUSH_SCAN_OUT_BYPASS)/sim.log
	@grep -q "SCAN FLUSH FAIL: 1 faults" $(SCAN_FLUSH_SCAN_OUT_BYPASS)/sim.log

# The tree check must fail on a copy of the partition with its first tree-change latch removed,
# which the simulation alone does not see, and on one with that latch clocked by the tree it
# leads into. The top's check must fail on its own first tree-change latch moved the same way.
# Each copy must give exactly its one fault, so the real netlist must pass.
scan-flush-trees-selftest-%:
	@mkdir -p $(SCAN_FLUSH)/trees_$*
	python3 $(SCAN_FLUSH_TESTS)/lockup_fault.py --top jannu_chan --fault $* $(CHAN_NETLIST) $(SCAN_FLUSH)/trees_$*/jannu_chan.v
	! $(call scan_flush_trees,$(SCAN_FLUSH)/trees_$*,jannu_chan,$(SCAN_FLUSH)/trees_$*/jannu_chan.v)
	@$(call scan_flush_trees_summary,$(SCAN_FLUSH)/trees_$*)
	grep "^fault: $(scan_trees_fault_$*): 1$$" $(SCAN_FLUSH)/trees_$*/chains.rpt
	@grep -q "^SCAN CHAINS FAIL: 1 faults" $(SCAN_FLUSH)/trees_$*/chains.rpt

scan_trees_fault_remove := change of tree without a latch
scan_trees_fault_reclock := latch clock

SCAN_FLUSH_TOP_RECLOCK := $(SCAN_FLUSH)/trees_top_reclock
scan-flush-top-trees-selftest:
	@mkdir -p $(SCAN_FLUSH_TOP_RECLOCK)
	python3 $(SCAN_FLUSH_TESTS)/lockup_fault.py --top jannu_mbist --fault reclock $(TOP_NETLIST) $(SCAN_FLUSH_TOP_RECLOCK)/jannu_mbist.v
	! $(call scan_flush_trees,$(SCAN_FLUSH_TOP_RECLOCK),jannu_mbist,$(SCAN_FLUSH_TOP_RECLOCK)/jannu_mbist.v $(CHAN_NETLIST))
	@$(call scan_flush_trees_summary,$(SCAN_FLUSH_TOP_RECLOCK))
	grep "^fault: latch clock: 1$$" $(SCAN_FLUSH_TOP_RECLOCK)/chains.rpt
	@grep -q "^SCAN CHAINS FAIL: 1 faults" $(SCAN_FLUSH_TOP_RECLOCK)/chains.rpt
