# Release 1.6: the third 133 MHz base, with release 1.5's function inside the utilization windows
#
# The sources are copies of rtl/, tb/, model/ and tests/xcheck/ under
# build/base3/src with release 1.2's and 1.5's patches and then
# eco/base3_*.patch applied. Layout runs in folders of its own, by release
# 1.1's stage scripts through a second make, with spare cells as in release
# 1.4 and the base's settings.

B3_DIR      := $(BUILD)/base3
B3_SRC      := $(B3_DIR)/src
B3_STAMPS   := $(BUILD)/stamps_base3
B3_TILE_DIR := $(BUILD)/fpe_tile_base3
B3_TOP_DIR  := $(BUILD)/fpe_top_base3
B3_TILE_NET := $(B3_TILE_DIR)/synth/fpe_tile.v
B3_TOP_NET  := $(B3_TOP_DIR)/synth/fpe_top.v
B3_TILE_RTL := $(call design_list,fpe_tile_base3,)
B3_TOP_RTL  := $(call design_list,fpe_top_base3,)
B3_EFFORT   := high

ifndef B2_LAYOUT

B3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/base3_*.patch))

$(eval $(call content_stamp,base3-src,$(ECO1_BASE_FILES) $(B3_PATCHES) flow/base3.mk,))
$(B3_SRC)/applied: $(STAMPS)/base3-src.md5
	rm -rf $(B3_SRC) && mkdir -p $(B3_SRC)
	cp -r rtl tb model $(B3_SRC)/
	mkdir -p $(B3_SRC)/tests && cp -r tests/xcheck $(B3_SRC)/tests/
	for patch in $(B3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(B3_SRC) < $$patch || { echo "base3: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(B3_TILE_RTL) $(B3_TOP_RTL); do test -f $$file || { echo "base3: $$file missing after the patches"; exit 1; }; done
	touch $@

$(B3_TILE_RTL) $(B3_TOP_RTL): $(B3_SRC)/applied

# Synthesis at 7.5 ns with the mapping effort of the base
$(eval $(call content_stamp,b3-synth-tile,$(B3_SRC)/applied $(B3_TILE_RTL) constraints/fpe_tile.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(B3_EFFORT)))
$(B3_TILE_NET): $(STAMPS)/b3-synth-tile.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_tile,constraints/fpe_tile.sdc,$(@D),,$(B3_TILE_RTL),rst_n,$(B3_EFFORT)) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(eval $(call content_stamp,b3-synth-top,$(B3_SRC)/applied $(B3_TOP_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(B3_EFFORT)))
$(B3_TOP_NET): $(STAMPS)/b3-synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(B3_TOP_RTL),rst_core_n rst_fab_n,$(B3_EFFORT)) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of both netlists with their RTL
$(eval $(call content_stamp,b3-equiv-tile,$(B3_TILE_NET) $(B3_TILE_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/b3-equiv-tile.pass: $(STAMPS)/b3-equiv-tile.md5
	$(call prove_equal,fpe_tile,$(B3_TILE_NET),$(B3_TILE_DIR)/synth/stages,$(B3_TILE_DIR)/equiv,,$(B3_TILE_RTL))
	touch $@

$(eval $(call content_stamp,b3-equiv-top,$(B3_TOP_NET) $(B3_TOP_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/b3-equiv-top.pass: $(STAMPS)/b3-equiv-top.md5
	$(call prove_equal,fpe_top,$(B3_TOP_NET),$(B3_TOP_DIR)/synth/stages,$(B3_TOP_DIR)/equiv,fpe_tile,$(B3_TOP_RTL))
	touch $@

# The top's edge pins stand where release 1.2's abstract has them
$(B3_TOP_DIR)/pin_reference.lef: $(ECO_DIR)/fpe_top.lef
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

endif

# Layout in the base's folders
B3_TILE_VARS = B2_LAYOUT=1 STAMPS=$(B3_STAMPS) TILE_DIR=$(B3_TILE_DIR) TILE_NETLIST=$(B3_TILE_NET) \
	TILE_FLOW_SDC=constraints/fpe_tile.sdc TILE_SPARES=flow/tile/spares_plan.tcl TILE_SETTINGS="flow/tile/base2.tcl flow/tile/base3.tcl"
B3_TOP_VARS = B2_LAYOUT=1 STAMPS=$(B3_STAMPS) TOP_DIR=$(B3_TOP_DIR) TOP_NETLIST=$(B3_TOP_NET) \
	TOP_FLOW_SDC=constraints/fpe_top.sdc TOP_GRADE_SETTINGS="flow/top/base2.tcl flow/top/base3.tcl" TOP_SPARES=flow/top/spares_plan.tcl \
	TOP_PIN_REFERENCE=$(B3_TOP_DIR)/pin_reference.lef TILE_LEF=$(B3_TILE_DIR)/fpe_tile.lef \
	TILE_LIB=$(B3_TILE_DIR)/fpe_tile_slow.lib TILE_FAST_LIB=$(B3_TILE_DIR)/fpe_tile_fast.lib \
	TILE_GDS=$(B3_TILE_DIR)/fpe_tile.gds
B3_TILE_MAKE = $(MAKE) --no-print-directory $(B3_TILE_VARS)
B3_TOP_MAKE = $(MAKE) --no-print-directory $(B3_TOP_VARS)

.PHONY: b3-src b3-synth b3-equiv b3-tile-place b3-tile b3-top-place b3-top-route b3-top b3-all
b3-src: $(B3_SRC)/applied
b3-synth: $(B3_TILE_NET) $(B3_TOP_NET)
b3-equiv: $(STAMPS)/b3-equiv-tile.pass $(STAMPS)/b3-equiv-top.pass

b3-tile-place: $(B3_TILE_NET)
	$(B3_TILE_MAKE) $(B3_TILE_DIR)/6s_spares.odb

b3-tile: $(B3_TILE_NET)
	$(B3_TILE_MAKE) tile-route tile-views tile-picture

b3-top-place: $(B3_TOP_NET) b3-tile $(B3_TOP_DIR)/pin_reference.lef
	$(B3_TOP_MAKE) $(B3_TOP_DIR)/7s_spares.odb

b3-top-route: $(B3_TOP_NET) b3-tile $(B3_TOP_DIR)/pin_reference.lef
	$(B3_TOP_MAKE) top-route

b3-top: $(B3_TOP_NET) b3-tile $(B3_TOP_DIR)/pin_reference.lef
	$(B3_TOP_MAKE) top-final top-abstract top-views top-picture

b3-all: b3-synth b3-equiv b3-top

# The spare lists of the routed levels, for the hand-off
$(B3_TILE_DIR)/fpe_tile_spares.tsv: $(B3_TILE_DIR)/fpe_tile.def scripts/spare_list.py
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$< SPARE_LIST=$@
$(B3_TOP_DIR)/fpe_top_spares.tsv: $(B3_TOP_DIR)/fpe_top.def scripts/spare_list.py
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$< SPARE_LIST=$@

# Sign-off configuration, design and bench of both base levels, and their
# constraints against the limits on the placed layouts (CI)
B3_SETUP := signoff/fpe_tile_base3.toml signoff/fpe_top_base3.toml signoff/fpe_tile.limits.toml signoff/fpe_top.limits.toml \
	designs/fpe_tile_base3.json designs/fpe_top_base3.json $(wildcard signoff/pending tb/pending)

.PHONY: check-base3 early-base3 checks-base3 signoff-base3 handoff-1.6 signoff-release-1.6
$(eval $(call content_stamp,check-base3,$(B3_SETUP) $(B3_PATCHES) $(B3_TILE_RTL) $(B3_TOP_RTL) $(BENCH_SRC) tools/bench.mk,$(SIGNOFF_VERSION)))
$(STAMPS)/check-base3.pass: $(STAMPS)/check-base3.md5
	$(SIGNOFF) run signoff/fpe_tile_base3.toml --only lock,design,bench --out $(BUILD)/signoff_ci/tile_base3
	$(SIGNOFF) run signoff/fpe_top_base3.toml --only lock,design,bench --out $(BUILD)/signoff_ci/top_base3
	$(MAKE) --no-print-directory -f tools/bench.mk bench-base3 bench-base3-old bench-base3-bad \
	  bench-tile-compare bench-tile-compare-bad bench-line-compare bench-line-compare-bad \
	  bench-broadcast-compare bench-broadcast-compare-bad
	touch $@
check-base3: $(STAMPS)/check-base3.pass

$(eval $(call content_stamp,early-base3,$(B3_TILE_DIR)/6s_spares.def $(B3_TOP_DIR)/7s_spares.def \
  $(B3_SETUP) $(TILE_SDC) $(TOP_SDC) $(B3_TILE_DIR)/fpe_tile.lef $(B3_TILE_DIR)/fpe_tile_slow.lib,$(SIGNOFF_VERSION)))
$(STAMPS)/early-base3.pass: $(STAMPS)/early-base3.md5
	$(SIGNOFF) run signoff/fpe_tile_base3.toml --early $(B3_TILE_DIR)/6s_spares.def --out $(BUILD)/signoff_ci/tile_base3_early
	$(SIGNOFF) run signoff/fpe_top_base3.toml --early $(B3_TOP_DIR)/7s_spares.def --out $(BUILD)/signoff_ci/top_base3_early
	touch $@
early-base3: b3-top-place
	$(MAKE) --no-print-directory $(STAMPS)/early-base3.pass

# Own checks on the base's layouts: the floorplan checks with utilization of
# the function's cells, scan shift through every chain of the routed
# netlists, unknown outputs after reset, flat timing in every mode at both
# corners, the top's abstract against release 1.2's, the spare lists,
# global-route overflow and the base's bench runs on the routed netlists
B3_CHECKS := $(BUILD)/checks_base3
checks-base3: b3-top
	$(B3_TILE_MAKE) tile-check TILE_CHECK_KEY=floorplan_check-fpe_tile_base3
	$(B3_TOP_MAKE) top-check TOP_CHECK_KEY=floorplan_check-fpe_top_base3
	$(MAKE) --no-print-directory scan-tile-routed CHECKS_DIR=$(B3_CHECKS) SCAN_TILE_ROUTED_NETLIST=$(B3_TILE_DIR)/fpe_tile.v \
	  SCAN_TILE_REPORT=$(B3_TILE_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(B3_CHECKS) \
	  SCAN_TOP_NETLIST=$(B3_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(B3_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(B3_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(B3_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(B3_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(B3_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(B3_TOP_DIR)/fpe_top.v $(B3_TILE_DIR)/fpe_tile.v" \
	  XCHECK_ECO1_BENCH=$(B3_SRC)/tests/xcheck/fpe_xcheck_tb.sv
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(B3_CHECKS) \
	  FLAT_TOP_NETLIST=$(B3_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(B3_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(B3_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(B3_TILE_DIR)/fpe_tile_CORNER.spef
	$(MAKE) --no-print-directory lef-compare-150 LEF_COMPARE_DIR=$(B3_CHECKS)/lef_compare LEF_COMPARE_GRADE=$(B3_TOP_DIR)/fpe_top.lef
	$(MAKE) --no-print-directory $(B3_TILE_DIR)/fpe_tile_spares.tsv $(B3_TOP_DIR)/fpe_top_spares.tsv
	$(MAKE) --no-print-directory route-overflow-base3
	$(MAKE) --no-print-directory -f tools/bench.mk bench-base3-netlist

# Whole sign-off of the base, tile first
signoff-base3: b3-all
	$(SIGNOFF) run signoff/fpe_tile_base3.toml
	$(SIGNOFF) run signoff/fpe_top_base3.toml

# The base's hand-off: the views of both base levels with their spare lists,
# each held to its own sign-off report. The second make takes every setting
# of both layouts, so that it finds their stages up to date.
handoff-1.6: $(B3_TILE_DIR)/fpe_tile_spares.tsv $(B3_TOP_DIR)/fpe_top_spares.tsv
	$(MAKE) --no-print-directory $(B3_TILE_VARS) $(B3_TOP_VARS) \
	  HANDOFF_DIR=$(BUILD)/handoff_1_6 HANDOFF_WORK=$(BUILD)/handoff_1_6_work \
	  HANDOFF_EXTRA_fpe_tile=$(B3_TILE_DIR)/fpe_tile_spares.tsv HANDOFF_EXTRA_fpe_top=$(B3_TOP_DIR)/fpe_top_spares.tsv \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_base3:$(B3_TILE_DIR) fpe_top=fpe_top_base3:$(B3_TOP_DIR)" handoff

# Release bars of the base's levels, one whole run at a time; nothing may be open
signoff-release-1.6:
	$(SIGNOFF) run signoff/fpe_tile_base3.toml --release
	$(SIGNOFF) run signoff/fpe_top_base3.toml --release

# Global-route overflow before detailed routing: the tile's one global route,
# the top's before the tree and its last; any overflow fails
B3_OVERFLOW_LOGS := tile=$(B3_TILE_DIR)/logs/8_global_route.log top_placed=$(B3_TOP_DIR)/logs/8_global_route.log \
	top_tree=$(B3_TOP_DIR)/logs/10_global_route.log
.PHONY: route-overflow-base3
route-overflow-base3: b3-top
	@mkdir -p $(B3_CHECKS)
	python3 scripts/route_overflow.py $(addprefix --log ,$(B3_OVERFLOW_LOGS)) >$(B3_CHECKS)/route_overflow.txt; \
	  status=$$?; cat $(B3_CHECKS)/route_overflow.txt; \
	  python3 scripts/listed_misses.py --key route_overflow-fpe_top_base3 --report $(B3_CHECKS)/route_overflow.txt \
	    --status $$status
