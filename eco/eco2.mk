# Release 1.5 (ECO 2): the status copy's clear from a synchronized indication,
# a metal-only change of release 1.4's routed top
#
# The sources are copies of rtl/, tb/, model/ and tests/xcheck/ under
# build/eco2/src with release 1.2's patches and then eco/eco2_*.patch applied.

ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL     := $(call design_list,fpe_top_eco2,)
ECO2_NET     := $(ECO2_DIR)/synth/fpe_top.v
ECO2_SETUP   := designs/fpe_top_eco2.json signoff/fpe_top_eco2.toml signoff/fpe_top.limits.toml \
	$(wildcard signoff/pending tb/pending)

$(eval $(call content_stamp,eco2-src,$(ECO1_BASE_FILES) $(ECO2_PATCHES) eco/eco2.mk,))
$(ECO2_SRC)/applied: $(STAMPS)/eco2-src.md5
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	mkdir -p $(ECO2_SRC)/tests && cp -r tests/xcheck $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(ECO2_RTL); do test -f $$file || { echo "eco2: $$file missing after the patches"; exit 1; }; done
	@! cmp -s $(ECO1_SRC)/rtl/fpe_cdc.sv $(ECO2_SRC)/rtl/fpe_cdc.sv || { echo "eco2: the RTL patch changed nothing"; exit 1; }
	touch $@

$(ECO2_SRC)/applied: $(ECO1_SRC)/applied
$(ECO2_RTL): $(ECO2_SRC)/applied

# Synthesis of the patched RTL at 7.5 ns: the ECO's reference netlist
$(eval $(call content_stamp,eco2-synth,$(ECO2_SRC)/applied $(ECO2_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(ECO2_NET): $(STAMPS)/eco2-synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(ECO2_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of the reference netlist with the patched RTL
$(eval $(call content_stamp,eco2-equiv,$(ECO2_NET) $(ECO2_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/eco2-equiv.pass: $(STAMPS)/eco2-equiv.md5
	$(call prove_equal,fpe_top,$(ECO2_NET),$(ECO2_DIR)/synth/stages,$(ECO2_DIR)/equiv,fpe_tile,$(ECO2_RTL))
	touch $@

.PHONY: eco2-src eco2-synth eco2-equiv
eco2-src: $(ECO2_SRC)/applied
eco2-synth: $(ECO2_NET)
eco2-equiv: $(STAMPS)/eco2-equiv.pass
