# Release 1.4: the second 133 MHz base, with spare cells
#
# Release 1.2's RTL laid out afresh at 7.5 ns in folders of its own, by
# release 1.1's stage scripts through a second make, with spare cells at
# both levels and the base's settings.

B2_STAMPS   := $(BUILD)/stamps_base2
B2_TILE_DIR := $(BUILD)/fpe_tile_base2
B2_TOP_DIR  := $(BUILD)/fpe_top_base2
B2_TILE_NET := $(B2_TILE_DIR)/synth/fpe_tile.v
B2_TOP_NET  := $(B2_TOP_DIR)/synth/fpe_top.v

ifndef B2_LAYOUT

# Synthesis; the tile's RTL is release 1.1's, which release 1.2 left as it was
$(eval $(call content_stamp,b2-synth-tile,$(TILE_RTL) constraints/fpe_tile.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(B2_TILE_NET): $(STAMPS)/b2-synth-tile.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_tile,constraints/fpe_tile.sdc,$(@D),,$(TILE_RTL),rst_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(eval $(call content_stamp,b2-synth-top,$(ECO1_SRC)/applied $(ECO1_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(B2_TOP_NET): $(STAMPS)/b2-synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(ECO1_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of both netlists with their RTL
$(eval $(call content_stamp,b2-equiv-tile,$(B2_TILE_NET) $(TILE_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/b2-equiv-tile.pass: $(STAMPS)/b2-equiv-tile.md5
	$(call prove_equal,fpe_tile,$(B2_TILE_NET),$(B2_TILE_DIR)/synth/stages,$(B2_TILE_DIR)/equiv,,$(TILE_RTL))
	touch $@

$(eval $(call content_stamp,b2-equiv-top,$(B2_TOP_NET) $(ECO1_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/b2-equiv-top.pass: $(STAMPS)/b2-equiv-top.md5
	$(call prove_equal,fpe_top,$(B2_TOP_NET),$(B2_TOP_DIR)/synth/stages,$(B2_TOP_DIR)/equiv,fpe_tile,$(ECO1_RTL))
	touch $@

# The top's edge pins stand where release 1.2's abstract has them
$(B2_TOP_DIR)/pin_reference.lef: $(ECO_DIR)/fpe_top.lef
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

endif

# Layout in the base's folders
B2_TILE_VARS = B2_LAYOUT=1 STAMPS=$(B2_STAMPS) TILE_DIR=$(B2_TILE_DIR) TILE_NETLIST=$(B2_TILE_NET) \
	TILE_FLOW_SDC=constraints/fpe_tile.sdc TILE_SPARES=flow/tile/spares_plan.tcl TILE_SETTINGS=flow/tile/base2.tcl
B2_TOP_VARS = B2_LAYOUT=1 STAMPS=$(B2_STAMPS) TOP_DIR=$(B2_TOP_DIR) TOP_NETLIST=$(B2_TOP_NET) \
	TOP_FLOW_SDC=constraints/fpe_top.sdc TOP_GRADE_SETTINGS=flow/top/base2.tcl TOP_SPARES=flow/top/spares_plan.tcl \
	TOP_PIN_REFERENCE=$(B2_TOP_DIR)/pin_reference.lef TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef \
	TILE_LIB=$(B2_TILE_DIR)/fpe_tile_slow.lib TILE_FAST_LIB=$(B2_TILE_DIR)/fpe_tile_fast.lib \
	TILE_GDS=$(B2_TILE_DIR)/fpe_tile.gds
B2_TILE_MAKE = $(MAKE) --no-print-directory $(B2_TILE_VARS)
B2_TOP_MAKE = $(MAKE) --no-print-directory $(B2_TOP_VARS)

.PHONY: b2-synth b2-equiv b2-tile-place b2-tile b2-top-place b2-top-route b2-top b2-all
b2-synth: $(B2_TILE_NET) $(B2_TOP_NET)
b2-equiv: $(STAMPS)/b2-equiv-tile.pass $(STAMPS)/b2-equiv-top.pass

b2-tile-place: $(B2_TILE_NET)
	$(B2_TILE_MAKE) $(B2_TILE_DIR)/6s_spares.odb

b2-tile: $(B2_TILE_NET)
	$(B2_TILE_MAKE) tile-route tile-views tile-picture

b2-top-place: $(B2_TOP_NET) b2-tile $(B2_TOP_DIR)/pin_reference.lef
	$(B2_TOP_MAKE) $(B2_TOP_DIR)/7s_spares.odb

b2-top-route: $(B2_TOP_NET) b2-tile $(B2_TOP_DIR)/pin_reference.lef
	$(B2_TOP_MAKE) top-route

b2-top: $(B2_TOP_NET) b2-tile $(B2_TOP_DIR)/pin_reference.lef
	$(B2_TOP_MAKE) top-final top-abstract top-views top-picture

b2-all: b2-synth b2-equiv b2-top

# The spare lists of the routed levels, for the hand-off
$(B2_TILE_DIR)/fpe_tile_spares.tsv: $(B2_TILE_DIR)/fpe_tile.def scripts/spare_list.py
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$< SPARE_LIST=$@
$(B2_TOP_DIR)/fpe_top_spares.tsv: $(B2_TOP_DIR)/fpe_top.def scripts/spare_list.py
	$(MAKE) --no-print-directory spare-list SPARE_DEF=$< SPARE_LIST=$@

# Sign-off configuration, design and bench of both base levels, and their
# constraints against the limits on the placed layouts (CI)
B2_SETUP := signoff/fpe_tile_base2.toml signoff/fpe_top_base2.toml signoff/fpe_tile.limits.toml signoff/fpe_top.limits.toml \
	designs/fpe_tile_base2.json designs/fpe_top_base2.json $(wildcard signoff/pending tb/pending)

.PHONY: check-base2 early-base2 checks-base2 signoff-base2 handoff-1.4 signoff-release-1.4
$(eval $(call content_stamp,check-base2,$(B2_SETUP) $(ECO1_SRC)/applied $(ECO1_RTL) $(TILE_RTL) $(BENCH_SRC),$(SIGNOFF_VERSION)))
$(STAMPS)/check-base2.pass: $(STAMPS)/check-base2.md5
	$(SIGNOFF) run signoff/fpe_tile_base2.toml --only lock,design,bench --out $(BUILD)/signoff_ci/tile_base2
	$(SIGNOFF) run signoff/fpe_top_base2.toml --only lock,design,bench --out $(BUILD)/signoff_ci/top_base2
	touch $@
check-base2: $(STAMPS)/check-base2.pass

$(eval $(call content_stamp,early-base2,$(B2_TILE_DIR)/6s_spares.def $(B2_TOP_DIR)/7s_spares.def \
  $(B2_SETUP) $(TILE_SDC) $(TOP_SDC) $(B2_TILE_DIR)/fpe_tile.lef $(B2_TILE_DIR)/fpe_tile_slow.lib,$(SIGNOFF_VERSION)))
$(STAMPS)/early-base2.pass: $(STAMPS)/early-base2.md5
	$(SIGNOFF) run signoff/fpe_tile_base2.toml --early $(B2_TILE_DIR)/6s_spares.def --out $(BUILD)/signoff_ci/tile_base2_early
	$(SIGNOFF) run signoff/fpe_top_base2.toml --early $(B2_TOP_DIR)/7s_spares.def --out $(BUILD)/signoff_ci/top_base2_early
	touch $@
early-base2: b2-top-place
	$(MAKE) --no-print-directory $(STAMPS)/early-base2.pass

# Own checks on the base's layouts: the floorplan checks with utilization of
# the function's cells, scan shift through every chain of the routed
# netlists, unknown outputs after reset, flat timing in every mode at both
# corners, the top's abstract against release 1.2's, and the spare lists
B2_CHECKS := $(BUILD)/checks_base2
checks-base2: b2-top
	$(B2_TILE_MAKE) tile-check TILE_CHECK_KEY=floorplan_check-fpe_tile_base2
	$(B2_TOP_MAKE) top-check TOP_CHECK_KEY=floorplan_check-fpe_top_base2
	$(MAKE) --no-print-directory scan-tile-routed CHECKS_DIR=$(B2_CHECKS) SCAN_TILE_ROUTED_NETLIST=$(B2_TILE_DIR)/fpe_tile.v \
	  SCAN_TILE_REPORT=$(B2_TILE_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(B2_CHECKS) \
	  SCAN_TOP_NETLIST=$(B2_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(B2_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(B2_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(B2_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(B2_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(B2_TOP_DIR)/fpe_top.v $(B2_TILE_DIR)/fpe_tile.v"
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(B2_CHECKS) \
	  FLAT_TOP_NETLIST=$(B2_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(B2_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(B2_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(B2_TILE_DIR)/fpe_tile_CORNER.spef
	$(MAKE) --no-print-directory lef-compare-150 LEF_COMPARE_DIR=$(B2_CHECKS)/lef_compare LEF_COMPARE_GRADE=$(B2_TOP_DIR)/fpe_top.lef
	$(MAKE) --no-print-directory $(B2_TILE_DIR)/fpe_tile_spares.tsv $(B2_TOP_DIR)/fpe_top_spares.tsv scan-spare-bad
	$(MAKE) --no-print-directory route-overflow-base2

# Whole sign-off of the base, tile first
signoff-base2: b2-all
	$(SIGNOFF) run signoff/fpe_tile_base2.toml
	$(SIGNOFF) run signoff/fpe_top_base2.toml

# The base's hand-off: the views of both base levels with their spare lists,
# each held to its own sign-off report. The second make takes every setting
# of both layouts, so that it finds their stages up to date.
handoff-1.4: $(B2_TILE_DIR)/fpe_tile_spares.tsv $(B2_TOP_DIR)/fpe_top_spares.tsv
	$(MAKE) --no-print-directory $(B2_TILE_VARS) $(B2_TOP_VARS) \
	  HANDOFF_DIR=$(BUILD)/handoff_1_4 HANDOFF_WORK=$(BUILD)/handoff_1_4_work \
	  HANDOFF_EXTRA_fpe_tile=$(B2_TILE_DIR)/fpe_tile_spares.tsv HANDOFF_EXTRA_fpe_top=$(B2_TOP_DIR)/fpe_top_spares.tsv \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_base2:$(B2_TILE_DIR) fpe_top=fpe_top_base2:$(B2_TOP_DIR)" handoff

# Release bars of the base's levels, one whole run at a time; nothing may be open
signoff-release-1.4:
	$(SIGNOFF) run signoff/fpe_tile_base2.toml --release
	$(SIGNOFF) run signoff/fpe_top_base2.toml --release

# The scan trace must fail on the routed tile with one spare flop clocked
# from a clock leaf and left off the chains
.PHONY: scan-spare-bad
scan-spare-bad: b2-tile
	@mkdir -p $(B2_CHECKS)
	sed '0,/\.CLK(spare_[a-z_0-9]*_tielow_[0-9]*)/s//.CLK(clknet_leaf_1_ck_core)/' $(B2_TILE_DIR)/fpe_tile.v >$(B2_CHECKS)/spare_clocked.v
	! cmp -s $(B2_TILE_DIR)/fpe_tile.v $(B2_CHECKS)/spare_clocked.v
	! python3 scripts/scan_trace.py --netlist $(B2_CHECKS)/spare_clocked.v --top fpe_tile --chains 4 \
	  --lengths $(B2_CHECKS)/spare_clocked_lengths.txt >$(B2_CHECKS)/spare_clocked.txt 2>&1
	grep '^FAIL .* scan flops in fpe_tile' $(B2_CHECKS)/spare_clocked.txt

# Global-route overflow before detailed routing: the tile's one global route,
# the top's before the tree and its last. A miss passes only while it is
# listed in signoff/pending.
B2_OVERFLOW_LOGS := tile=$(B2_TILE_DIR)/logs/8_global_route.log top_placed=$(B2_TOP_DIR)/logs/8_global_route.log \
	top_tree=$(B2_TOP_DIR)/logs/10_global_route.log
.PHONY: route-overflow-base2 route-overflow-bad
route-overflow-base2: b2-top
	@mkdir -p $(B2_CHECKS)
	python3 scripts/route_overflow.py $(addprefix --log ,$(B2_OVERFLOW_LOGS)) >$(B2_CHECKS)/route_overflow.txt; \
	  status=$$?; cat $(B2_CHECKS)/route_overflow.txt; \
	  python3 scripts/listed_misses.py --key route_overflow-fpe_top_base2 --report $(B2_CHECKS)/route_overflow.txt \
	    --status $$status

# The check must fail on a log without the router's final table, and on a
# table with an unparsed row; it reads the newest base's tile logs
route-overflow-bad: b3-tile
	@mkdir -p $(B3_CHECKS)
	! python3 scripts/route_overflow.py --log stage=$(B3_TILE_DIR)/logs/7_cts.log
	sed '/Final congestion report/,/^Total/{s/^Metal3 .*/Metal3 garbled/}' $(B3_TILE_DIR)/logs/8_global_route.log >$(B3_CHECKS)/garbled_route.log
	! python3 scripts/route_overflow.py --log stage=$(B3_CHECKS)/garbled_route.log
