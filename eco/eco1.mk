# Release 1.2 (ECO 1): the interaction counter, made on release 1.1's routed top
#
# Release 1.1's sources stay as they are. The ECO's sources are copies of
# rtl/, tb/, model/ and tests/xcheck/ under build/eco1/src with the patches of eco/ applied,
# in the order of their names.

ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL     := $(call design_list,fpe_top_eco1,)
ECO1_NET     := $(ECO1_DIR)/synth/fpe_top.v
ECO1_SETUP   := designs/fpe_top_eco1.json signoff/fpe_top_eco1.toml signoff/fpe_top.limits.toml \
	$(wildcard signoff/pending tb/pending)
ECO1_BASE_FILES := $(filter-out tb/cells,$(wildcard rtl/* tb/* tb/cells/* model/* tests/xcheck/*))

$(eval $(call content_stamp,eco1-src,$(ECO1_BASE_FILES) $(ECO1_PATCHES) eco/eco1.mk,))
$(ECO1_SRC)/applied: $(STAMPS)/eco1-src.md5
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	mkdir -p $(ECO1_SRC)/tests && cp -r tests/xcheck $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(ECO1_RTL); do test -f $$file || { echo "eco1: $$file missing after the patches"; exit 1; }; done
	@! cmp -s rtl/fpe_top.sv $(ECO1_SRC)/rtl/fpe_top.sv || { echo "eco1: the RTL patch changed nothing"; exit 1; }
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied

# Synthesis of the patched RTL: the ECO's reference netlist, with the tile a
# black box as in release 1.1
$(eval $(call content_stamp,eco1-synth,$(ECO1_SRC)/applied $(ECO1_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(ECO1_NET): $(STAMPS)/eco1-synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(ECO1_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of the reference netlist with the patched RTL
$(eval $(call content_stamp,eco1-equiv,$(ECO1_NET) $(ECO1_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/eco1-equiv.pass: $(STAMPS)/eco1-equiv.md5
	$(call prove_equal,fpe_top,$(ECO1_NET),$(ECO1_DIR)/synth/stages,$(ECO1_DIR)/equiv,fpe_tile,$(ECO1_RTL))
	touch $@

.PHONY: eco1-src eco1-synth eco1-equiv
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1_NET)
eco1-equiv: $(STAMPS)/eco1-equiv.pass

# Layout of the ECO on the routed top
include flow/eco1.mk

# Release 1.2 built and checked: the reference netlist proved equal to the
# patched RTL, the ECO'd layout, its views and picture
.PHONY: eco1-all check-eco1 checks-eco1 handoff-1.2
eco1-all: eco1-equiv eco1-layout eco1-views eco1-picture

# CI: the patches applied, the ECO configuration's lock, design and bench, the
# counter's runs and unit bench at the periods of both grades, and the faulty
# copies of the RTL and of the lag bound that each must reject
check-eco1: $(STAMPS)/check-eco1.pass
$(eval $(call content_stamp,check-eco1,$(ECO1_SETUP) $(ECO1_SRC)/applied $(ECO1_RTL) $(BENCH_SRC) signoff/fpe_top_eco1.frozen.toml tools/bench.mk,$(SIGNOFF_VERSION)))
$(STAMPS)/check-eco1.pass: $(STAMPS)/check-eco1.md5
	$(SIGNOFF) run signoff/fpe_top_eco1.toml --only lock,design,bench --out $(BUILD)/signoff_ci/eco1
	$(MAKE) --no-print-directory -f tools/bench.mk bench-eco1-grades
	touch $@

# Project checks on the ECO'd top: scan shift through every chain with the new
# registers, unknown outputs after reset, and flat timing with the tiles
checks-eco1: eco1-layout
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(BUILD)/checks_eco1 \
	  SCAN_TOP_NETLIST=$(ECO_DIR)/fpe_top.v SCAN_TOP_REPORT=$(ECO_DIR)/scan_chains.txt SCAN_TILE_NETLIST=build/fpe_tile/fpe_tile.v
	$(MAKE) --no-print-directory xcheck-eco1
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(BUILD)/checks_eco1 FLAT_TOP_NETLIST=$(ECO_DIR)/fpe_top.v \
	  FLAT_TOP_SPEF=$(ECO_DIR)/fpe_top_CORNER.spef

# Release 1.2's hand-off: the ECO'd top's views with release 1.1's tile
handoff-1.2:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_1_2 HANDOFF_WORK=$(BUILD)/handoff_1_2_work \
	  handoff_from_fpe_top=$(ECO_DIR) handoff_db_fpe_top=$(ECO_DIR)/3_finish.odb \
	  HANDOFF_VARIANTS=fpe_top=fpe_top-eco1:build/fpe_top_eco1
