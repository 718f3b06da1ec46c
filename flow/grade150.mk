# Release 1.3: the 150 MHz grade, beside the 133 MHz releases
#
# The grade builds release 1.2's RTL at a ck_core period of 6.666 ns in folders
# of its own. Its layout runs the same stage scripts as release 1.1, through a
# second make with the grade's folders, netlists, constraints and stamps.

G150_STAMPS   := $(BUILD)/stamps_150
G150_TILE_DIR := $(BUILD)/fpe_tile_150
G150_TOP_DIR  := $(BUILD)/fpe_top_150
G150_TILE_NET := $(G150_TILE_DIR)/synth/fpe_tile.v
G150_TOP_NET  := $(G150_TOP_DIR)/synth/fpe_top.v
G150_TILE_SDC := constraints/fpe_tile_150.sdc
G150_TOP_SDC  := constraints/fpe_top_150.sdc

# The second make builds layouts only, and takes the netlists as they stand
ifndef G150_LAYOUT

# Synthesis at the grade's period; the tile's RTL is release 1.1's, which the ECO left as it was
$(eval $(call content_stamp,g150-synth-tile,$(TILE_RTL) $(G150_TILE_SDC) constraints/fpe_tile.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(G150_TILE_NET): $(STAMPS)/g150-synth-tile.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_tile,$(G150_TILE_SDC),$(@D),,$(TILE_RTL),rst_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(eval $(call content_stamp,g150-synth-top,$(ECO1_SRC)/applied $(ECO1_RTL) $(G150_TOP_SDC) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(G150_TOP_NET): $(STAMPS)/g150-synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,$(G150_TOP_SDC),$(@D),fpe_tile,$(ECO1_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence of both netlists with their RTL
$(eval $(call content_stamp,g150-equiv-tile,$(G150_TILE_NET) $(TILE_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/g150-equiv-tile.pass: $(STAMPS)/g150-equiv-tile.md5
	$(call prove_equal,fpe_tile,$(G150_TILE_NET),$(G150_TILE_DIR)/synth/stages,$(G150_TILE_DIR)/equiv,,$(TILE_RTL))
	touch $@

$(eval $(call content_stamp,g150-equiv-top,$(G150_TOP_NET) $(ECO1_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/g150-equiv-top.pass: $(STAMPS)/g150-equiv-top.md5
	$(call prove_equal,fpe_top,$(G150_TOP_NET),$(G150_TOP_DIR)/synth/stages,$(G150_TOP_DIR)/equiv,fpe_tile,$(ECO1_RTL))
	touch $@

# The top's edge pins stand where release 1.2's abstract has them. The second
# make reads a copy, for which it has no rule.
$(G150_TOP_DIR)/pin_reference.lef: $(ECO_DIR)/fpe_top.lef
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

endif

# Layout by the release 1.1 stage scripts in the grade's folders
G150_TILE_MAKE = $(MAKE) --no-print-directory G150_LAYOUT=1 STAMPS=$(G150_STAMPS) TILE_DIR=$(G150_TILE_DIR) \
	TILE_NETLIST=$(G150_TILE_NET) TILE_FLOW_SDC=$(G150_TILE_SDC)
G150_TOP_MAKE = $(MAKE) --no-print-directory G150_LAYOUT=1 STAMPS=$(G150_STAMPS) TOP_DIR=$(G150_TOP_DIR) \
	TOP_GRADE_SETTINGS=flow/top/grade150.tcl TOP_PIN_REFERENCE=$(G150_TOP_DIR)/pin_reference.lef \
	TOP_NETLIST=$(G150_TOP_NET) TOP_FLOW_SDC=$(G150_TOP_SDC) TILE_LEF=$(G150_TILE_DIR)/fpe_tile.lef \
	TILE_LIB=$(G150_TILE_DIR)/fpe_tile_slow.lib TILE_FAST_LIB=$(G150_TILE_DIR)/fpe_tile_fast.lib \
	TILE_GDS=$(G150_TILE_DIR)/fpe_tile.gds

.PHONY: g150-synth g150-equiv g150-tile-place g150-tile g150-top-place g150-top-route g150-top g150-all
g150-synth: $(G150_TILE_NET) $(G150_TOP_NET)
g150-equiv: $(STAMPS)/g150-equiv-tile.pass $(STAMPS)/g150-equiv-top.pass

g150-tile-place: $(G150_TILE_NET)
	$(G150_TILE_MAKE) tile-place

g150-tile: $(G150_TILE_NET)
	$(G150_TILE_MAKE) tile-route tile-views tile-picture

g150-top-place: $(G150_TOP_NET) g150-tile $(G150_TOP_DIR)/pin_reference.lef
	$(G150_TOP_MAKE) top-place

g150-top-route: $(G150_TOP_NET) g150-tile $(G150_TOP_DIR)/pin_reference.lef
	$(G150_TOP_MAKE) top-route

g150-top: $(G150_TOP_NET) g150-tile $(G150_TOP_DIR)/pin_reference.lef
	$(G150_TOP_MAKE) top-final top-abstract top-views top-picture

g150-all: g150-synth g150-equiv g150-top

# The tile port budgets, split from the flat paths of release 1.2's routed
# layout timed at 6.666 ns (doc/plan.rst, 150 MHz grade)
G150_SPLIT_DIR := $(BUILD)/checks/partition_split
.PHONY: g150-split g150-split-bad
g150-split:
	@mkdir -p $(G150_SPLIT_DIR)
	SPLIT_CELL_LIB=$(call flat_cell_lib,slow) SPLIT_SRAM_LIB=$(call flat_sram_lib,slow) \
	  SPLIT_TILE_NETLIST=$(TILE_DIR)/fpe_tile.v SPLIT_TILE_SPEF=$(TILE_DIR)/fpe_tile_slow.spef \
	  SPLIT_TOP_NETLIST=$(ECO_DIR)/fpe_top.v SPLIT_TOP_SPEF=$(ECO_DIR)/fpe_top_slow.spef \
	  SPLIT_SDC=constraints/fpe_top_150_func.sdc \
	  timeout 600 $(PNR) -exit scripts/partition_split.tcl >$(G150_SPLIT_DIR)/split.log 2>&1 \
	  || { tail -n 5 $(G150_SPLIT_DIR)/split.log; exit 1; }
	python3 scripts/partition_split.py $(G150_SPLIT_DIR)/split.log --period 6.666 | tee $(G150_SPLIT_DIR)/split.txt

# The split must stop on a log cut short and on a path that never crosses a tile's edge
g150-split-bad: g150-split
	head -n 20 $(G150_SPLIT_DIR)/split.log | grep -v 'SPLIT DONE' >$(G150_SPLIT_DIR)/bad_cut.log
	! python3 scripts/partition_split.py $(G150_SPLIT_DIR)/bad_cut.log --period 6.666
	sed '0,/^SPLIT PATH/s/^SPLIT PATH \(.*\)$$/SPLIT PATH \1 extra/' $(G150_SPLIT_DIR)/split.log >$(G150_SPLIT_DIR)/bad_line.log
	! python3 scripts/partition_split.py $(G150_SPLIT_DIR)/bad_line.log --period 6.666

# Sign-off configuration, design and bench of both grade levels, and their
# constraints against the limits on the placed layouts (CI)
G150_SETUP := signoff/fpe_tile_150.toml signoff/fpe_tile_150.limits.toml signoff/fpe_top_150.toml \
	signoff/fpe_top_150.limits.toml designs/fpe_tile_150.json designs/fpe_top_150.json $(wildcard signoff/pending tb/pending)
G150_SDC := $(wildcard constraints/fpe_tile_150*.sdc constraints/fpe_top_150*.sdc) constraints/fpe_tile.sdc constraints/fpe_top.sdc \
	$(TOP_SDC)

.PHONY: check-150 early-150 checks-150 signoff-150 handoff-150 signoff-release
$(eval $(call content_stamp,check-150,$(G150_SETUP) $(ECO1_SRC)/applied $(ECO1_RTL) $(TILE_RTL) $(BENCH_SRC),$(SIGNOFF_VERSION)))
$(STAMPS)/check-150.pass: $(STAMPS)/check-150.md5
	$(SIGNOFF) run signoff/fpe_tile_150.toml --only lock,design,bench --out $(BUILD)/signoff_ci/tile_150
	$(SIGNOFF) run signoff/fpe_top_150.toml --only lock,design,bench --out $(BUILD)/signoff_ci/top_150
	touch $@
check-150: $(STAMPS)/check-150.pass

$(eval $(call content_stamp,early-150,$(G150_TILE_DIR)/6_detail_place.def $(G150_TOP_DIR)/7_detail_place.def \
  $(G150_SETUP) $(G150_SDC) $(G150_TILE_DIR)/fpe_tile.lef $(G150_TILE_DIR)/fpe_tile_slow.lib,$(SIGNOFF_VERSION)))
$(STAMPS)/early-150.pass: $(STAMPS)/early-150.md5
	$(SIGNOFF) run signoff/fpe_tile_150.toml --early $(G150_TILE_DIR)/6_detail_place.def --out $(BUILD)/signoff_ci/tile_150_early
	$(SIGNOFF) run signoff/fpe_top_150.toml --early $(G150_TOP_DIR)/7_detail_place.def --out $(BUILD)/signoff_ci/top_150_early
	touch $@
early-150: g150-top-place
	$(MAKE) --no-print-directory $(STAMPS)/early-150.pass

# Own checks on the grade's layouts: the floorplan checks with utilization,
# scan shift through every chain of the routed netlists, unknown outputs after
# reset, flat timing at 6.666 ns in every mode at both corners, and the top's
# abstract against release 1.2's
G150_CHECKS := $(BUILD)/checks_150
checks-150: g150-top
	$(G150_TILE_MAKE) tile-check TILE_CHECK_KEY=floorplan_check-fpe_tile_150
	$(G150_TOP_MAKE) top-check TOP_CHECK_KEY=floorplan_check-fpe_top_150
	$(MAKE) --no-print-directory scan-tile-routed CHECKS_DIR=$(G150_CHECKS) SCAN_TILE_ROUTED_NETLIST=$(G150_TILE_DIR)/fpe_tile.v \
	  SCAN_TILE_REPORT=$(G150_TILE_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(G150_CHECKS) \
	  SCAN_TOP_NETLIST=$(G150_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(G150_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(G150_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(G150_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(G150_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(G150_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(G150_TOP_DIR)/fpe_top.v $(G150_TILE_DIR)/fpe_tile.v"
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(G150_CHECKS) FLAT_SDC_PREFIX=constraints/fpe_top_150 \
	  FLAT_TOP_NETLIST=$(G150_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(G150_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(G150_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(G150_TILE_DIR)/fpe_tile_CORNER.spef

# Whole sign-off of the grade, tile first
signoff-150: g150-all
	$(SIGNOFF) run signoff/fpe_tile_150.toml
	$(SIGNOFF) run signoff/fpe_top_150.toml

# The grade's hand-off: the views of both grade levels, each held to its own
# sign-off report
# The second make takes every setting of both grade layouts, so that it
# finds their stages up to date.
handoff-150:
	$(G150_TOP_MAKE) TILE_DIR=$(G150_TILE_DIR) TILE_NETLIST=$(G150_TILE_NET) TILE_FLOW_SDC=$(G150_TILE_SDC) \
	  HANDOFF_DIR=$(BUILD)/handoff_150 HANDOFF_WORK=$(BUILD)/handoff_150_work HANDOFF_GRADE=_150 \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_150:$(G150_TILE_DIR) fpe_top=fpe_top_150:$(G150_TOP_DIR)" handoff

# Release bars of the grade's levels and of release 1.2's configurations, one
# whole run at a time; nothing may be open
signoff-release:
	$(SIGNOFF) run signoff/fpe_tile_150.toml --release
	$(SIGNOFF) run signoff/fpe_top_150.toml --release
	$(SIGNOFF) run signoff/fpe_tile.toml --release
	$(SIGNOFF) run signoff/fpe_top_eco1.toml --release
	$(MAKE) --no-print-directory signoff-release-1.4
