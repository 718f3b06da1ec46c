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

# The change, read from the reference netlist against the routed top: the
# synchronizer's two flops and the x8 buffer of a crossings cluster, a ck_fab
# leaf, a link of the ck_fab scan chain and the raw indication's loads
ECO2_TOP_DIR := $(BUILD)/fpe_top_eco2
ECO2_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
eco2_changes_inputs := scripts/eco2_changes.py scripts/eco_cones.py $(ECO2_NET) $(B2_TOP_NET) $(B2_TOP_DIR)/fpe_top.v \
	$(B2_TOP_DIR)/fpe_top.def $(B2_TOP_DIR)/fpe_top_spares.tsv $(B2_TOP_DIR)/scan_chains.txt $(B2_TILE_DIR)/fpe_tile.lef

$(eval $(call content_stamp,eco2-changes,$(eco2_changes_inputs),))
$(ECO2_TOP_DIR)/changes.tsv: $(STAMPS)/eco2-changes.md5
	@mkdir -p $(@D)
	python3 scripts/eco2_changes.py --reference $(ECO2_NET) --base-reference $(B2_TOP_NET) --routed $(B2_TOP_DIR)/fpe_top.v \
	  --def $(B2_TOP_DIR)/fpe_top.def --spares $(B2_TOP_DIR)/fpe_top_spares.tsv --scan-report $(B2_TOP_DIR)/scan_chains.txt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(ECO2_SRAM_LEF) --lef $(B2_TILE_DIR)/fpe_tile.lef \
	  --changes $@ --scan-output $(@D)/scan_chains.txt --report $(@D)/changes.txt

$(ECO2_TOP_DIR)/scan_chains.txt: $(ECO2_TOP_DIR)/changes.tsv

# The change on release 1.4's routed top, by the metal-only stage
$(eval $(call metal_eco,eco2,$(ECO2_TOP_DIR),$(B2_TOP_DIR)/12_finish.odb,$(ECO2_TOP_DIR)/changes.tsv))

.PHONY: eco2-layout
eco2-layout: $(ECO2_TOP_DIR)/fpe_top.def $(ECO2_TOP_DIR)/fpe_top.v $(ECO2_TOP_DIR)/fpe_top.gds \
	$(foreach corner,slow typ fast,$(ECO2_TOP_DIR)/fpe_top_$(corner).spef) $(ECO2_TOP_DIR)/scan_chains.txt

# Abstract and timing views of the changed top, by the top's view scripts,
# which read the database as 12_finish.odb of their folder
ECO2_VIEW_DIR := $(ECO2_TOP_DIR)/views
ECO2_VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) TOP_DIR=$(ECO2_VIEW_DIR) TOP_SDC="constraints/fpe_top.sdc" \
	TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef TILE_LIB=$(B2_TILE_DIR)/fpe_tile_slow.lib LAYOUT_HOOK_DIR=$(LAYOUT_HOOK_DIR) \
	TOP_GRADE_SETTINGS=flow/top/base2.tcl
$(ECO2_VIEW_DIR)/12_finish.odb: $(ECO2_TOP_DIR)/1_reconnect.odb $(B2_TOP_DIR)/floorplan_sizes.tcl
	@mkdir -p $(@D)
	cp $(B2_TOP_DIR)/floorplan_sizes.tcl $(@D)/
	cp $< $@

$(eval $(call content_stamp,eco2-abstract,flow/top/abstract.tcl flow/top/common.tcl $(LAYOUT_HOOKS) $(ECO2_VIEW_DIR)/12_finish.odb,$(TOP_PNR_VERSION)))
$(ECO2_VIEW_DIR)/fpe_top.lef: $(STAMPS)/eco2-abstract.md5
	@mkdir -p $(ECO2_TOP_DIR)/logs
	$(ECO2_VIEW_ENV) TOP_ABSTRACT_DB=$(ECO2_VIEW_DIR)/12_finish.odb $(PNR) -exit flow/top/abstract.tcl \
	  >$(ECO2_TOP_DIR)/logs/abstract.log 2>&1 || { tail -n 20 $(ECO2_TOP_DIR)/logs/abstract.log; exit 1; }

# The hand-off carries release 1.2's abstract, which the changed top's own
# abstract must match pin for pin (checks-eco2)
$(ECO2_TOP_DIR)/fpe_top.lef: $(ECO_DIR)/fpe_top.lef
	@mkdir -p $(@D)
	cp $< $@

define eco2_view
$(eval $(call content_stamp,eco2-view-$(1),flow/top/views.tcl $(ECO2_VIEW_DIR)/12_finish.odb $(ECO2_TOP_DIR)/fpe_top_$(1).spef \
  $(B2_TOP_DIR)/views/fpe_top_views.sdc $(SDC_HELPER) $(B2_TILE_DIR)/fpe_tile_$(1).lib,$(TOP_PNR_VERSION)))
$(ECO2_TOP_DIR)/fpe_top_$(1).lib: $(STAMPS)/eco2-view-$(1).md5
	@mkdir -p $(ECO2_TOP_DIR)/logs
	$(ECO2_VIEW_ENV) TOP_VIEW_SDC=$(B2_TOP_DIR)/views/fpe_top_views.sdc TOP_VIEW_CORNER=$(1) TOP_CELL_CORNER=$(top_cell_$(1)) \
	  TOP_SRAM_CORNER=$(top_sram_$(1)) TOP_VIEW_TILE_LIB=$(B2_TILE_DIR)/fpe_tile_$(1).lib \
	  TOP_VIEW_SPEF=$(ECO2_TOP_DIR)/fpe_top_$(1).spef TOP_VIEW=$$@ \
	  $(PNR) -exit flow/top/views.tcl >$(ECO2_TOP_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(ECO2_TOP_DIR)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(TOP_CORNERS),$(eval $(call eco2_view,$(corner))))

# Picture of the changed top
$(eval $(call content_stamp,eco2-picture,flow/top/image.tcl $(ECO2_TOP_DIR)/fpe_top.def $(B2_TILE_DIR)/fpe_tile.lef,$(call tool_version,$(OPENROAD))))
$(ECO2_TOP_DIR)/fpe_top_routed.png: $(STAMPS)/eco2-picture.md5
	@mkdir -p $(ECO2_TOP_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef TOP_IMAGE_DEF=$(ECO2_TOP_DIR)/fpe_top.def \
	  TOP_IMAGE=$@ TOP_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/image.tcl >$(ECO2_TOP_DIR)/logs/image_routed.log 2>&1

# The spare clusters, with the used spares marked
$(eval $(call content_stamp,eco2-spares-picture,flow/top/spares_picture.py $(ECO2_TOP_DIR)/fpe_top.def $(ECO2_TOP_DIR)/fpe_top_spares.tsv $(B2_TILE_DIR)/fpe_tile.lef,))
$(ECO2_TOP_DIR)/fpe_top_spares.png: $(STAMPS)/eco2-spares-picture.md5
	@mkdir -p $(ECO2_TOP_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef TOP_IMAGE_DEF=$(ECO2_TOP_DIR)/fpe_top.def \
	  TOP_SPARE_LIST=$(ECO2_TOP_DIR)/fpe_top_spares.tsv TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/top/spares_picture.py >$(ECO2_TOP_DIR)/logs/image_spares.log 2>&1 \
	  || { tail -n 20 $(ECO2_TOP_DIR)/logs/image_spares.log; exit 1; }

# The spare list with the used spares marked
$(ECO2_TOP_DIR)/fpe_top_spares.tsv: $(ECO2_TOP_DIR)/fpe_top.def $(ECO2_TOP_DIR)/changes.tsv scripts/spare_list.py
	@$(call require_files,spare-list,$(ECO2_TOP_DIR)/fpe_top.def $(SPARE_LEF))
	$(spare_list) --def $(ECO2_TOP_DIR)/fpe_top.def --lef $(SPARE_LEF) --used $(ECO2_TOP_DIR)/changes.tsv --output $@

.PHONY: eco2-views eco2-picture eco2-all
eco2-views: $(ECO2_TOP_DIR)/fpe_top.lef $(ECO2_VIEW_DIR)/fpe_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO2_TOP_DIR)/fpe_top_$(corner).lib)
eco2-picture: $(ECO2_TOP_DIR)/fpe_top_routed.png $(ECO2_TOP_DIR)/fpe_top_spares.png
eco2-all: eco2-equiv b2-top
	$(MAKE) --no-print-directory eco2-build

# The change reads the base's routed top, which the base's own make builds, so
# its stages are made in a make of their own once the base stands
.PHONY: eco2-build
eco2-build: eco2-layout eco2-views eco2-picture $(ECO2_TOP_DIR)/fpe_top_spares.tsv

# CI: the patches applied, the configuration's lock, design and bench, and
# the new runs on the release's RTL and, where each must fail, on release
# 1.4's; the runs with jitter seeds 4 to 43 stand in the project's bench
# target
ECO2_CI_SETUP := $(ECO2_SETUP) $(ECO2_SRC)/applied $(ECO2_PATCHES) $(ECO2_RTL) $(BENCH_SRC) tools/bench.mk
$(eval $(call content_stamp,check-eco2,$(ECO2_CI_SETUP),$(SIGNOFF_VERSION)))
$(STAMPS)/check-eco2.pass: $(STAMPS)/check-eco2.md5
	$(SIGNOFF) run signoff/fpe_top_eco2.toml --only lock,design,bench --out $(BUILD)/signoff_ci/eco2
	$(MAKE) --no-print-directory -f tools/bench.mk bench-eco2 bench-eco2-base bench-eco2-fault bench-eco2-split
	touch $@

.PHONY: check-eco2 checks-eco2 signoff-eco2 handoff-1.5 signoff-release-1.5
check-eco2: $(STAMPS)/check-eco2.pass

# Own checks on the changed top: the floorplan checks, scan shift through
# every chain with the two new flops, unknown outputs after reset, flat timing
# with the base's tile in every mode at both corners, its abstract against
# release 1.2's, the spare list with the used spares, the new runs on its
# netlist and on release 1.4's, and the masks that changed against release
# 1.4's GDS
ECO2_CHECKS := $(BUILD)/checks_eco2
checks-eco2: eco2-all b2-top
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/check_top_floorplan.py --platform $(PLATFORM_DIR) --tile-lef $(B2_TILE_DIR)/fpe_tile.lef \
	  --scripts flow/top --abstract $(ECO2_VIEW_DIR)/fpe_top.lef --def $(ECO2_TOP_DIR)/fpe_top.def \
	  >$(ECO2_CHECKS)/floorplan_check.txt; \
	  status=$$?; cat $(ECO2_CHECKS)/floorplan_check.txt; \
	  python3 scripts/listed_misses.py --key floorplan_check-fpe_top_eco2 --report $(ECO2_CHECKS)/floorplan_check.txt \
	    --status $$status
	$(MAKE) --no-print-directory scan-top SCAN_TOP_STAGE=routed CHECKS_DIR=$(ECO2_CHECKS) \
	  SCAN_TOP_NETLIST=$(ECO2_TOP_DIR)/fpe_top.v SCAN_TOP_REPORT=$(ECO2_TOP_DIR)/scan_chains.txt \
	  SCAN_TOP_TILE_NETLIST=$(B2_TILE_DIR)/fpe_tile.v SCAN_TILE_REPORT=$(B2_TILE_DIR)/scan_chains.txt \
	  SCAN_TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef
	$(MAKE) --no-print-directory xcheck-eco1 CHECKS_DIR=$(ECO2_CHECKS) \
	  XCHECK_ECO1_NETLISTS="$(ECO2_TOP_DIR)/fpe_top.v $(B2_TILE_DIR)/fpe_tile.v"
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(ECO2_CHECKS) \
	  FLAT_TOP_NETLIST=$(ECO2_TOP_DIR)/fpe_top.v FLAT_TOP_SPEF=$(ECO2_TOP_DIR)/fpe_top_CORNER.spef \
	  FLAT_TILE_NETLIST=$(B2_TILE_DIR)/fpe_tile.v FLAT_TILE_SPEF=$(B2_TILE_DIR)/fpe_tile_CORNER.spef
	$(MAKE) --no-print-directory lef-compare-150 LEF_COMPARE_DIR=$(ECO2_CHECKS)/lef_compare LEF_COMPARE_GRADE=$(ECO2_VIEW_DIR)/fpe_top.lef
	$(MAKE) --no-print-directory $(ECO2_TOP_DIR)/fpe_top_spares.tsv
	$(MAKE) --no-print-directory -f tools/bench.mk bench-eco2-netlist
	$(MAKE) --no-print-directory mask-diff mask-diff-bad

# Whole sign-off of the change, after the base's levels
signoff-eco2: eco2-all
	$(SIGNOFF) run signoff/fpe_top_eco2.toml

# Release 1.5's hand-off: the changed top's GDS, netlist, parasitics, SDC and
# timing views, release 1.2's abstract and the spare list, with the base's tile
handoff-1.5: $(B2_TILE_DIR)/fpe_tile_spares.tsv $(ECO2_TOP_DIR)/fpe_top_spares.tsv eco2-all
	$(MAKE) --no-print-directory $(B2_TILE_VARS) $(B2_TOP_VARS) \
	  HANDOFF_DIR=$(BUILD)/handoff_1_5 HANDOFF_WORK=$(BUILD)/handoff_1_5_work \
	  handoff_from_fpe_top=$(ECO2_TOP_DIR) handoff_db_fpe_top=$(ECO2_TOP_DIR)/1_reconnect.odb \
	  HANDOFF_EXTRA_fpe_tile=$(B2_TILE_DIR)/fpe_tile_spares.tsv HANDOFF_EXTRA_fpe_top=$(ECO2_TOP_DIR)/fpe_top_spares.tsv \
	  HANDOFF_VARIANTS="fpe_tile=fpe_tile_base2:$(B2_TILE_DIR) fpe_top=fpe_top-eco2:$(ECO2_TOP_DIR)" handoff

# Release bars of the change; nothing may be open
signoff-release-1.5:
	$(SIGNOFF) run signoff/fpe_top_eco2.toml --release

# The masks that the change touches: the flattened GDS against release 1.4's,
# layer by layer. The report lists; sign-off's frozen check judges.
MASK_BASE         ?= $(B2_TOP_DIR)/fpe_top.gds
MASK_CHANGED      ?= $(ECO2_TOP_DIR)/fpe_top.gds
MASK_REPORT       ?= $(ECO2_CHECKS)/masks.txt
MASK_DIFF_TOP     ?= fpe_top
MASK_DIFF_THREADS ?= 4
MASK_DIFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASK_DIFF_BAD_DIR := $(BUILD)/mask_diff_bad

mask_diff = $(MASK_DIFF_PYTHON) scripts/gds_layer_diff.py --threads $(MASK_DIFF_THREADS)

.PHONY: mask-diff mask-diff-bad
mask-diff:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(mask_diff) --base $(MASK_BASE) --changed $(MASK_CHANGED) --top $(MASK_DIFF_TOP) --report $(MASK_REPORT) >/dev/null
	@tail -n 1 $(MASK_REPORT)

# Each bad input must end the run with its own error and leave no report.
# The truncated copy stops inside the tile's cell, and the renamed copy
# differs from the base only in its top cell's name.
mask-diff-bad:
	@rm -rf $(MASK_DIFF_BAD_DIR) && mkdir -p $(MASK_DIFF_BAD_DIR)
	@head -c 30000000 $(MASK_CHANGED) >$(MASK_DIFF_BAD_DIR)/truncated.gds
	@$(MASK_DIFF_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[2]).name = sys.argv[2] + "_eco"; layout.write(sys.argv[3])' \
	  $(MASK_CHANGED) $(MASK_DIFF_TOP) $(MASK_DIFF_BAD_DIR)/renamed.gds
	@! $(mask_diff) --base $(MASK_BASE) --changed $(MASK_DIFF_BAD_DIR)/missing.gds --top $(MASK_DIFF_TOP) \
	  --report $(MASK_DIFF_BAD_DIR)/missing.txt 2>$(MASK_DIFF_BAD_DIR)/missing.err
	@grep -q 'missing.gds: no such file' $(MASK_DIFF_BAD_DIR)/missing.err
	@! $(mask_diff) --base $(MASK_BASE) --changed $(MASK_DIFF_BAD_DIR)/truncated.gds --top $(MASK_DIFF_TOP) \
	  --report $(MASK_DIFF_BAD_DIR)/truncated.txt 2>$(MASK_DIFF_BAD_DIR)/truncated.err
	@grep -q 'truncated.gds: cannot be read' $(MASK_DIFF_BAD_DIR)/truncated.err
	@! $(mask_diff) --base $(MASK_BASE) --changed $(MASK_CHANGED) --top $(MASK_DIFF_TOP)_eco \
	  --report $(MASK_DIFF_BAD_DIR)/wrong_top.txt 2>$(MASK_DIFF_BAD_DIR)/wrong_top.err
	@grep -q 'no top cell $(MASK_DIFF_TOP)_eco' $(MASK_DIFF_BAD_DIR)/wrong_top.err
	@! $(mask_diff) --base $(MASK_BASE) --changed $(MASK_DIFF_BAD_DIR)/renamed.gds --top $(MASK_DIFF_TOP) \
	  --report $(MASK_DIFF_BAD_DIR)/renamed.txt 2>$(MASK_DIFF_BAD_DIR)/renamed.err
	@grep -q 'renamed.gds: no top cell $(MASK_DIFF_TOP) (top cells: $(MASK_DIFF_TOP)_eco)' $(MASK_DIFF_BAD_DIR)/renamed.err
	@! ls $(MASK_DIFF_BAD_DIR)/*.txt 2>/dev/null
	@cat $(MASK_DIFF_BAD_DIR)/*.err
	@echo "mask-diff-bad: four bad inputs rejected"

# The touched paths before and after the change, for the record: the moved
# uses, the synchronizer, the scan links and the joined leaf's sinks, at both
# corners in the functional and shift modes
ECO2_PATHS_DIR := $(ECO2_TOP_DIR)/paths
ECO2_PATHS_PINS := "copy_load u_cdc/_444_/A copy_hold u_cdc/_446_/B list_overflow u_cdc/_329_/B1 \
	overflow_and_launch u_cdc/u_core_indicator/rebuffer4648/A first_stage spare_cdc_1_sdfrbp_1_0/D \
	second_stage spare_cdc_1_sdfrbp_1_1/D scan_into_first spare_cdc_1_sdfrbp_1_0/SCD \
	scan_after_second u_cdc/status_copy_q\\[19\\]\$$_DFFE_PN0P_/SCD"
.PHONY: eco2-paths
eco2-paths: eco2-all
	@mkdir -p $(ECO2_PATHS_DIR)
	@for layout in base2 eco2; do \
	  if [ $$layout = base2 ]; then db=$(B2_TOP_DIR)/12_finish.odb; spef=$(B2_TOP_DIR)/fpe_top; \
	  else db=$(ECO2_TOP_DIR)/1_reconnect.odb; spef=$(ECO2_TOP_DIR)/fpe_top; fi; \
	  for corner in slow fast; do for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) PATHS_CORNER=$$corner PATHS_TILE_DIR=$(B2_TILE_DIR) \
	      PATHS_DB=$$db PATHS_SDC=constraints/fpe_top_$$mode.sdc PATHS_SPEF=$${spef}_$$corner.spef \
	      PATHS_PINS=$(ECO2_PATHS_PINS) PATHS_REPORT=$(ECO2_PATHS_DIR)/$${layout}_$${corner}_$$mode.txt \
	      $(PNR) -exit scripts/eco2_paths.tcl >$(ECO2_PATHS_DIR)/$${layout}_$${corner}_$$mode.log 2>&1 \
	      || { tail -n 20 $(ECO2_PATHS_DIR)/$${layout}_$${corner}_$$mode.log; exit 1; }; \
	  done; done; done
	@head -n 40 $(ECO2_PATHS_DIR)/*_slow_func.txt $(ECO2_PATHS_DIR)/*_fast_shift.txt
