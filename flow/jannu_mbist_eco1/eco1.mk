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
