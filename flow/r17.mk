# Release 1.7: the clean stop at both speed grades
#
# Release 1.6's sources and the 150 MHz grade's each take eco/r17_*.patch in
# a folder of their own. Each top is synthesized and laid out afresh with its
# configuration's settings, beside its configuration's tile, which the change
# leaves as it was.

R17_PATCHES     := $(sort $(wildcard eco/r17_*.patch))
R17_SRC         := $(BUILD)/r17/src
R17_STAMPS      := $(BUILD)/stamps_r17
R17_TOP_DIR     := $(BUILD)/fpe_top_r17
R17_TOP_NET     := $(R17_TOP_DIR)/synth/fpe_top.v
R17_TOP_RTL     := $(call design_list,fpe_top_r17,)
R17_150_SRC     := $(BUILD)/r17_150/src
R17_150_STAMPS  := $(BUILD)/stamps_r17_150
R17_150_TOP_DIR := $(BUILD)/fpe_top_150_r17
R17_150_TOP_NET := $(R17_150_TOP_DIR)/synth/fpe_top.v
R17_150_TOP_RTL := $(call design_list,fpe_top_150_r17,)

ifeq ($(B2_LAYOUT)$(G150_LAYOUT),)

# Sources: the configuration's patched tree, then the release's patches
# $(call r17_sources,FROM,TO)
r17_sources = rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(2)/ && \
	for patch in $(R17_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(2) < $$patch || { echo "r17: $$patch does not apply in $(2)"; exit 1; }; \
	done

$(eval $(call content_stamp,r17-src,$(ECO1_BASE_FILES) $(B3_PATCHES) $(R17_PATCHES) flow/r17.mk,))
$(R17_SRC)/applied: $(STAMPS)/r17-src.md5 $(B3_SRC)/applied
	$(call r17_sources,$(B3_SRC),$(R17_SRC))
	@for file in $(R17_TOP_RTL); do test -f $$file || { echo "r17: $$file missing after the patches"; exit 1; }; done
	touch $@

$(eval $(call content_stamp,r17-150-src,$(ECO1_BASE_FILES) $(ECO1_PATCHES) $(R17_PATCHES) flow/r17.mk,))
$(R17_150_SRC)/applied: $(STAMPS)/r17-150-src.md5 $(ECO1_SRC)/applied
	$(call r17_sources,$(ECO1_SRC),$(R17_150_SRC))
	@for file in $(R17_150_TOP_RTL); do test -f $$file || { echo "r17: $$file missing after the patches"; exit 1; }; done
	touch $@

$(R17_TOP_RTL): $(R17_SRC)/applied
$(R17_150_TOP_RTL): $(R17_150_SRC)/applied

# Synthesis of each top as its configuration's was made
$(eval $(call content_stamp,r17-synth-top,$(R17_SRC)/applied $(R17_TOP_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(B3_EFFORT)))
$(R17_TOP_NET): $(STAMPS)/r17-synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(R17_TOP_RTL),rst_core_n rst_fab_n,$(B3_EFFORT)) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(eval $(call content_stamp,r17-150-synth-top,$(R17_150_SRC)/applied $(R17_150_TOP_RTL) $(G150_TOP_SDC) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(R17_150_TOP_NET): $(STAMPS)/r17-150-synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,$(G150_TOP_SDC),$(@D),fpe_tile,$(R17_150_TOP_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of both netlists with their RTL
$(eval $(call content_stamp,r17-equiv-top,$(R17_TOP_NET) $(R17_TOP_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/r17-equiv-top.pass: $(STAMPS)/r17-equiv-top.md5
	$(call prove_equal,fpe_top,$(R17_TOP_NET),$(R17_TOP_DIR)/synth/stages,$(R17_TOP_DIR)/equiv,fpe_tile,$(R17_TOP_RTL))
	touch $@

$(eval $(call content_stamp,r17-150-equiv-top,$(R17_150_TOP_NET) $(R17_150_TOP_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/r17-150-equiv-top.pass: $(STAMPS)/r17-150-equiv-top.md5
	$(call prove_equal,fpe_top,$(R17_150_TOP_NET),$(R17_150_TOP_DIR)/synth/stages,$(R17_150_TOP_DIR)/equiv,fpe_tile,$(R17_150_TOP_RTL))
	touch $@

# Both tops keep release 1.2's edge pins, as their configurations do
$(R17_TOP_DIR)/pin_reference.lef $(R17_150_TOP_DIR)/pin_reference.lef: $(ECO_DIR)/fpe_top.lef
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

endif

# Layout in the release's folders, with the settings of each configuration's
# top and, at 133 MHz, a wider rise lane
R17_TOP_VARS = B2_LAYOUT=1 STAMPS=$(R17_STAMPS) TOP_DIR=$(R17_TOP_DIR) TOP_NETLIST=$(R17_TOP_NET) \
	TOP_FLOW_SDC=constraints/fpe_top.sdc TOP_GRADE_SETTINGS="flow/top/base2.tcl flow/top/base3.tcl flow/top/r17.tcl" TOP_SPARES=flow/top/spares_plan.tcl \
	TOP_PIN_REFERENCE=$(R17_TOP_DIR)/pin_reference.lef TILE_LEF=$(B3_TILE_DIR)/fpe_tile.lef \
	TILE_LIB=$(B3_TILE_DIR)/fpe_tile_slow.lib TILE_FAST_LIB=$(B3_TILE_DIR)/fpe_tile_fast.lib \
	TILE_GDS=$(B3_TILE_DIR)/fpe_tile.gds
R17_150_TOP_VARS = G150_LAYOUT=1 STAMPS=$(R17_150_STAMPS) TOP_DIR=$(R17_150_TOP_DIR) \
	TOP_GRADE_SETTINGS=flow/top/grade150.tcl TOP_PIN_REFERENCE=$(R17_150_TOP_DIR)/pin_reference.lef \
	TOP_NETLIST=$(R17_150_TOP_NET) TOP_FLOW_SDC=$(G150_TOP_SDC) TILE_LEF=$(G150_TILE_DIR)/fpe_tile.lef \
	TILE_LIB=$(G150_TILE_DIR)/fpe_tile_slow.lib TILE_FAST_LIB=$(G150_TILE_DIR)/fpe_tile_fast.lib \
	TILE_GDS=$(G150_TILE_DIR)/fpe_tile.gds
R17_TOP_MAKE = $(MAKE) --no-print-directory $(R17_TOP_VARS)
R17_150_TOP_MAKE = $(MAKE) --no-print-directory $(R17_150_TOP_VARS)

.PHONY: r17-src r17-synth r17-equiv r17-top-place r17-top-route r17-top r17-150-top-place r17-150-top-route r17-150-top r17-all
r17-src: $(R17_SRC)/applied $(R17_150_SRC)/applied
r17-synth: $(R17_TOP_NET) $(R17_150_TOP_NET)
r17-equiv: $(STAMPS)/r17-equiv-top.pass $(STAMPS)/r17-150-equiv-top.pass

r17-top-place: $(R17_TOP_NET) b3-tile $(R17_TOP_DIR)/pin_reference.lef
	$(R17_TOP_MAKE) $(R17_TOP_DIR)/7s_spares.odb

r17-top-route: $(R17_TOP_NET) b3-tile $(R17_TOP_DIR)/pin_reference.lef
	$(R17_TOP_MAKE) top-route

r17-top: $(R17_TOP_NET) b3-tile $(R17_TOP_DIR)/pin_reference.lef
	$(R17_TOP_MAKE) top-final top-abstract top-views top-picture

r17-150-top-place: $(R17_150_TOP_NET) g150-tile $(R17_150_TOP_DIR)/pin_reference.lef
	$(R17_150_TOP_MAKE) top-place

r17-150-top-route: $(R17_150_TOP_NET) g150-tile $(R17_150_TOP_DIR)/pin_reference.lef
	$(R17_150_TOP_MAKE) top-route

r17-150-top: $(R17_150_TOP_NET) g150-tile $(R17_150_TOP_DIR)/pin_reference.lef
	$(R17_150_TOP_MAKE) top-final top-abstract top-views top-picture

r17-all: r17-synth r17-equiv r17-top r17-150-top

# The spare list of the 133 MHz top, for the hand-off
$(R17_TOP_DIR)/fpe_top_spares.tsv: $(R17_TOP_DIR)/fpe_top.def scripts/spare_list.py
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$< SPARE_LIST=$@

# Sign-off configuration, design and bench of both tops, the clean stop's
# runs on the release's RTL, on the configurations' RTL before it and on
# faulty copies, and the constraints of the 133 MHz top and its tile against
# the limits on their placed layouts (CI)
R17_SETUP := signoff/fpe_top_r17.toml signoff/fpe_top_150_r17.toml signoff/fpe_top.limits.toml signoff/fpe_top_150.limits.toml \
	designs/fpe_top_r17.json designs/fpe_top_150_r17.json $(wildcard signoff/pending tb/pending)

.PHONY: check-r17 early-r17 checks-r17 signoff-r17 handoff-1.7 signoff-release-1.7 route-overflow-r17
$(eval $(call content_stamp,check-r17,$(R17_SETUP) $(B3_PATCHES) $(R17_PATCHES) $(R17_TOP_RTL) $(R17_150_TOP_RTL) $(BENCH_SRC) tools/bench.mk,$(SIGNOFF_VERSION)))
$(STAMPS)/check-r17.pass: $(STAMPS)/check-r17.md5
	$(SIGNOFF) run signoff/fpe_top_r17.toml --only lock,design,bench --out $(BUILD)/signoff_ci/top_r17
	$(SIGNOFF) run signoff/fpe_top_150_r17.toml --only lock,design,bench --out $(BUILD)/signoff_ci/top_150_r17
	$(MAKE) --no-print-directory -f tools/bench.mk bench-r17 bench-r17-old bench-r17-bad
	touch $@
check-r17: $(STAMPS)/check-r17.pass

$(eval $(call content_stamp,early-r17,$(B3_TILE_DIR)/6s_spares.def $(R17_TOP_DIR)/7s_spares.def $(R17_SETUP) $(B3_SETUP) \
  $(TILE_SDC) $(TOP_SDC) $(B3_TILE_DIR)/fpe_tile.lef $(B3_TILE_DIR)/fpe_tile_slow.lib,$(SIGNOFF_VERSION)))
$(STAMPS)/early-r17.pass: $(STAMPS)/early-r17.md5
	$(SIGNOFF) run signoff/fpe_tile_base3.toml --early $(B3_TILE_DIR)/6s_spares.def --out $(BUILD)/signoff_ci/tile_base3_early
	$(SIGNOFF) run signoff/fpe_top_r17.toml --early $(R17_TOP_DIR)/7s_spares.def --out $(BUILD)/signoff_ci/top_r17_early
	touch $@
early-r17: r17-top-place
	$(MAKE) --no-print-directory $(STAMPS)/early-r17.pass

# Own checks on both routed tops: the floorplan checks, scan shift through
# every chain of the routed netlists, unknown outputs after reset, flat timing
# in every mode at both corners with the configuration's tile, the abstracts
# against release 1.2's, global-route overflow and the clean stop's runs on
# the routed netlists
R17_CHECKS     := $(BUILD)/checks_r17
R17_150_CHECKS := $(BUILD)/checks_r17_150
checks-r17: r17-top r17-150-top
	$(R17_TOP_MAKE) top-check TOP_CHECK_KEY=floorplan_check-fpe_top_r17
	$(R17_150_TOP_MAKE) top-check TOP_CHECK_KEY=floorplan_check-fpe_top_150_r17
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(R17_CHECKS) \
	  SCAN_TOP_NETLIST=$(R17_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(R17_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(B3_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(B3_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(B3_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(R17_150_CHECKS) \
	  SCAN_TOP_NETLIST=$(R17_150_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(R17_150_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(G150_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(G150_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(G150_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(R17_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(R17_TOP_DIR)/fpe_top.v $(B3_TILE_DIR)/fpe_tile.v" \
	  XCHECK_ECO1_BENCH=$(R17_SRC)/tests/xcheck/fpe_xcheck_tb.sv
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(R17_150_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(R17_150_TOP_DIR)/fpe_top.v $(G150_TILE_DIR)/fpe_tile.v" \
	  XCHECK_ECO1_BENCH=$(R17_150_SRC)/tests/xcheck/fpe_xcheck_tb.sv
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(R17_CHECKS) \
	  FLAT_TOP_NETLIST=$(R17_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(R17_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(B3_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(B3_TILE_DIR)/fpe_tile_CORNER.spef
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(R17_150_CHECKS) FLAT_SDC_PREFIX=constraints/fpe_top_150 \
	  FLAT_TOP_NETLIST=$(R17_150_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(R17_150_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(G150_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(G150_TILE_DIR)/fpe_tile_CORNER.spef
	$(MAKE) --no-print-directory lef-compare-150 LEF_COMPARE_DIR=$(R17_CHECKS)/lef_compare LEF_COMPARE_GRADE=$(R17_TOP_DIR)/fpe_top.lef
	$(MAKE) --no-print-directory lef-compare-150 LEF_COMPARE_DIR=$(R17_150_CHECKS)/lef_compare LEF_COMPARE_GRADE=$(R17_150_TOP_DIR)/fpe_top.lef
	$(MAKE) --no-print-directory $(R17_TOP_DIR)/fpe_top_spares.tsv
	$(MAKE) --no-print-directory route-overflow-r17
	$(MAKE) --no-print-directory -f tools/bench.mk bench-r17-netlist

# Global-route overflow of both tops before detailed routing, the first
# global route and the one after the tree; an item that overflows must be
# listed with its bound
R17_OVERFLOW_LOGS := top_placed=$(R17_TOP_DIR)/logs/8_global_route.log top_tree=$(R17_TOP_DIR)/logs/10_global_route.log
R17_150_OVERFLOW_LOGS := top_placed=$(R17_150_TOP_DIR)/logs/8_global_route.log top_tree=$(R17_150_TOP_DIR)/logs/10_global_route.log
route_overflow_listed = python3 scripts/route_overflow.py $(addprefix --log ,$(2)) >$(3); \
	status=$$?; cat $(3); python3 scripts/listed_misses.py --key $(1) --report $(3) --status $$status

route-overflow-r17: r17-top r17-150-top
	@mkdir -p $(R17_CHECKS) $(R17_150_CHECKS)
	$(call route_overflow_listed,route_overflow-fpe_top_r17,$(R17_OVERFLOW_LOGS),$(R17_CHECKS)/route_overflow.txt)
	$(call route_overflow_listed,route_overflow-fpe_top_150_r17,$(R17_150_OVERFLOW_LOGS),$(R17_150_CHECKS)/route_overflow.txt)

# Whole sign-off of both tops, after their configurations' tiles
signoff-r17: r17-all
	$(SIGNOFF) run signoff/fpe_top_r17.toml
	$(SIGNOFF) run signoff/fpe_top_150_r17.toml

# The release's hand-offs, one for each speed grade: the new top with its
# configuration's tile, each level held to its own sign-off report. Each
# second make takes every setting of the configuration's own layouts, so
# that it finds their stages up to date, and reads the top's views from the
# release's folder.
handoff-1.7: $(B3_TILE_DIR)/fpe_tile_spares.tsv $(R17_TOP_DIR)/fpe_top_spares.tsv r17-top r17-150-top
	$(MAKE) --no-print-directory $(B3_TILE_VARS) $(B3_TOP_VARS) \
	  HANDOFF_DIR=$(BUILD)/handoff_1_7 HANDOFF_WORK=$(BUILD)/handoff_1_7_work \
	  handoff_from_fpe_top=$(R17_TOP_DIR) handoff_db_fpe_top=$(R17_TOP_DIR)/12_finish.odb \
	  HANDOFF_EXTRA_fpe_tile=$(B3_TILE_DIR)/fpe_tile_spares.tsv HANDOFF_EXTRA_fpe_top=$(R17_TOP_DIR)/fpe_top_spares.tsv \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_base3:$(B3_TILE_DIR) fpe_top=fpe_top_r17:$(R17_TOP_DIR)" handoff
	$(G150_TOP_MAKE) TILE_DIR=$(G150_TILE_DIR) TILE_NETLIST=$(G150_TILE_NET) TILE_FLOW_SDC=$(G150_TILE_SDC) \
	  HANDOFF_DIR=$(BUILD)/handoff_150_1_7 HANDOFF_WORK=$(BUILD)/handoff_150_1_7_work HANDOFF_GRADE=_150 \
	  handoff_from_fpe_top=$(R17_150_TOP_DIR) handoff_db_fpe_top=$(R17_150_TOP_DIR)/12_finish.odb \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_150:$(G150_TILE_DIR) fpe_top=fpe_top_150_r17:$(R17_150_TOP_DIR)" handoff

# Release bars of both tops, one whole run at a time; nothing may be open.
# Their tiles' bars are those of releases 1.3 and 1.6.
signoff-release-1.7:
	$(SIGNOFF) run signoff/fpe_top_r17.toml --release
	$(SIGNOFF) run signoff/fpe_top_150_r17.toml --release
