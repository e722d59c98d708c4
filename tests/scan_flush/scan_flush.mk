# Scan flush of the final netlists: every chain in shift mode, at both levels

.PHONY: scan-flush scan-flush-chan scan-flush-top scan-flush-selftest scan-flush-eco1 scan-flush-eco1-selftest

SCAN_FLUSH := build/scan_flush
SCAN_FLUSH_TESTS := tests/scan_flush
CHAN_NETLIST := build/jannu_chan/final/jannu_chan.v
TOP_NETLIST := build/jannu_mbist/final/jannu_mbist.v
ECO1_NETLIST := build/jannu_mbist_eco1/final/jannu_mbist.v

# The kit has models of its RVT cells only. The netlist script writes the LVT and SLVT cells as
# their RVT twins and the physical cells as empty modules.
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_FLUSH_TIMER = /usr/bin/time -f '%e s, %M kB' -o $(1)/time.txt

# scan_flush_inputs FOLDER, top, netlists, own models, testbench: scan figures, cell models and file list
define scan_flush_inputs
	@mkdir -p $(1)
	python3 $(SCAN_FLUSH_TESTS)/scan_netlist.py --top $(2) $(addprefix --netlist ,$(3)) \
	  $(addprefix --model ,$(CELL_MODELS) $(4)) --models-out $(1)/vt_cells.v --args-out $(1)/counts.args \
	  --report $(1)/netlist.rpt > /dev/null
	printf '%s\n' $(CELL_MODELS) $(4) $(1)/vt_cells.v $(3) $(SCAN_FLUSH_TESTS)/scan_flush_check.sv $(5) > $(1)/files.f
endef

# summary of a run: lengths, parities, result and time
scan_flush_summary = grep -h "scan flops,\|synchronizer\|no model\|off the chains" $(1)/netlist.rpt; \
  grep -h "^chain\|lengths sum\|^scan flush:\|SCAN FLUSH" $(1)/sim.log; cat $(1)/time.txt

scan-flush: scan-flush-chan scan-flush-top

scan-flush-chan:
	$(call scan_flush_inputs,$(SCAN_FLUSH)/jannu_chan,jannu_chan,$(CHAN_NETLIST),,$(SCAN_FLUSH_TESTS)/jannu_chan_scan_flush_tb.sv)
	$(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH)/jannu_chan) $(call sim_gate,$(SCAN_FLUSH)/jannu_chan/files.f,jannu_chan_scan_flush_tb,$$(cat $(SCAN_FLUSH)/jannu_chan/counts.args),$(SCAN_FLUSH)/jannu_chan/sim.log) \
	  || { $(call scan_flush_summary,$(SCAN_FLUSH)/jannu_chan); exit 1; }
	@$(call scan_flush_summary,$(SCAN_FLUSH)/jannu_chan)
	@grep -q "SCAN FLUSH PASS" $(SCAN_FLUSH)/jannu_chan/sim.log

scan-flush-top:
	$(call scan_flush_inputs,$(SCAN_FLUSH)/jannu_mbist,jannu_mbist,$(TOP_NETLIST) $(CHAN_NETLIST),tb/models/fakeram_256x64.sv,$(SCAN_FLUSH_TESTS)/jannu_mbist_scan_flush_tb.sv)
	$(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH)/jannu_mbist) $(call sim_gate,$(SCAN_FLUSH)/jannu_mbist/files.f,jannu_mbist_scan_flush_tb,$$(cat $(SCAN_FLUSH)/jannu_mbist/counts.args),$(SCAN_FLUSH)/jannu_mbist/sim.log) \
	  || { $(call scan_flush_summary,$(SCAN_FLUSH)/jannu_mbist); exit 1; }
	@$(call scan_flush_summary,$(SCAN_FLUSH)/jannu_mbist)
	@grep -q "SCAN FLUSH PASS" $(SCAN_FLUSH)/jannu_mbist/sim.log

# The check must fail on a copy of the partition with one chain cut: once with an SI tied low
# and once with an SI left open, whose unknown value must be reported.
scan-flush-selftest: scan-flush-selftest-tie scan-flush-selftest-open

scan-flush-selftest-%:
	@mkdir -p $(SCAN_FLUSH)/fault_$*
	python3 $(SCAN_FLUSH_TESTS)/break_chain.py --fault $* $(CHAN_NETLIST) $(SCAN_FLUSH)/fault_$*/jannu_chan.v
	$(call scan_flush_inputs,$(SCAN_FLUSH)/fault_$*,jannu_chan,$(SCAN_FLUSH)/fault_$*/jannu_chan.v,,$(SCAN_FLUSH_TESTS)/jannu_chan_scan_flush_tb.sv)
	! $(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH)/fault_$*) $(call sim_gate,$(SCAN_FLUSH)/fault_$*/files.f,jannu_chan_scan_flush_tb,$$(cat $(SCAN_FLUSH)/fault_$*/counts.args),$(SCAN_FLUSH)/fault_$*/sim.log)
	@$(call scan_flush_summary,$(SCAN_FLUSH)/fault_$*)
	@grep -q "SCAN FLUSH FAIL" $(SCAN_FLUSH)/fault_$*/sim.log

# The ECO level's netlist, with the held outputs checked at 0 in both phases of every shift
# cycle. Its chains must be those of the released top, length and parity alike.
SCAN_FLUSH_ECO1 := $(SCAN_FLUSH)/jannu_mbist_eco1
scan_flush_chains = grep -h "scan flops,\|^chain" $(1)/sim.log

scan-flush-eco1: scan-flush-top
	$(call scan_flush_inputs,$(SCAN_FLUSH_ECO1),jannu_mbist,$(ECO1_NETLIST) $(CHAN_NETLIST),tb/models/fakeram_256x64.sv,$(SCAN_FLUSH_TESTS)/jannu_mbist_scan_flush_tb.sv)
	$(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH_ECO1)) $(call sim_gate,$(SCAN_FLUSH_ECO1)/files.f,jannu_mbist_scan_flush_tb,$$(cat $(SCAN_FLUSH_ECO1)/counts.args) +held_outputs,$(SCAN_FLUSH_ECO1)/sim.log) \
	  || { $(call scan_flush_summary,$(SCAN_FLUSH_ECO1)); exit 1; }
	@$(call scan_flush_summary,$(SCAN_FLUSH_ECO1))
	@grep -q "SCAN FLUSH PASS" $(SCAN_FLUSH_ECO1)/sim.log
	@grep -q "scan flush: 74 held outputs, not 0 in 0 samples" $(SCAN_FLUSH_ECO1)/sim.log
	$(call scan_flush_chains,$(SCAN_FLUSH)/jannu_mbist) > $(SCAN_FLUSH_ECO1)/released_chains.txt
	$(call scan_flush_chains,$(SCAN_FLUSH_ECO1)) > $(SCAN_FLUSH_ECO1)/chains.txt
	diff $(SCAN_FLUSH_ECO1)/released_chains.txt $(SCAN_FLUSH_ECO1)/chains.txt && \
	  echo "scan flush: the ECO level's chains equal the released top's"

# The check must fail on a copy of the ECO level's netlist whose hold gate on ch2_phy_dfi_col[46]
# has its scan_mode input tied high.
SCAN_FLUSH_RELEASED_HOLD := $(SCAN_FLUSH)/fault_released_hold
scan-flush-eco1-selftest:
	@mkdir -p $(SCAN_FLUSH_RELEASED_HOLD)
	python3 $(SCAN_FLUSH_TESTS)/release_hold.py --gate eco1_hold_ch2_phy_dfi_col_46 $(ECO1_NETLIST) \
	  $(SCAN_FLUSH_RELEASED_HOLD)/jannu_mbist.v
	$(call scan_flush_inputs,$(SCAN_FLUSH_RELEASED_HOLD),jannu_mbist,$(SCAN_FLUSH_RELEASED_HOLD)/jannu_mbist.v $(CHAN_NETLIST),tb/models/fakeram_256x64.sv,$(SCAN_FLUSH_TESTS)/jannu_mbist_scan_flush_tb.sv)
	! $(call SCAN_FLUSH_TIMER,$(SCAN_FLUSH_RELEASED_HOLD)) $(call sim_gate,$(SCAN_FLUSH_RELEASED_HOLD)/files.f,jannu_mbist_scan_flush_tb,$$(cat $(SCAN_FLUSH_RELEASED_HOLD)/counts.args) +held_outputs,$(SCAN_FLUSH_RELEASED_HOLD)/sim.log)
	@$(call scan_flush_summary,$(SCAN_FLUSH_RELEASED_HOLD))
	@grep -q "SCAN FLUSH FAIL" $(SCAN_FLUSH_RELEASED_HOLD)/sim.log
	grep -m 3 "scan flush: held output 46 is" $(SCAN_FLUSH_RELEASED_HOLD)/sim.log
