# Eskolaite-FPE: synthesis, layout, checks and sign-off of fpe_tile and fpe_top

.DEFAULT_GOAL := all

include tools/tools.mk

BUILD  := build
STAMPS := $(BUILD)/stamps

# Sources
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["$(2)"]["files"] if "$(2)" else d["files"]))' designs/$(1).json)
TILE_RTL   := $(call design_list,fpe_tile,)
TOP_RTL    := $(call design_list,fpe_top,)
BENCH_SRC  := $(call design_list,fpe_top,bench) $(wildcard tb/* model/* tests/cases/*)
TILE_SDC   := constraints/fpe_tile.sdc constraints/fpe_tile_func.sdc constraints/fpe_tile_shift.sdc constraints/fpe_tile_capture.sdc
TOP_SDC    := constraints/fpe_top.sdc constraints/fpe_top_func.sdc constraints/fpe_top_shift.sdc constraints/fpe_top_capture.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
TILE_VIEWS := $(wildcard build/fpe_tile/fpe_tile.lef build/fpe_tile/fpe_tile_*.lib)
TILE_SETUP := designs/fpe_tile.json signoff/fpe_tile.toml signoff/fpe_tile.limits.toml $(wildcard signoff/pending tb/pending)
TOP_SETUP  := designs/fpe_top.json signoff/fpe_top.toml signoff/fpe_top.limits.toml $(wildcard signoff/pending tb/pending)

TILE_NET := $(BUILD)/fpe_tile/synth/fpe_tile.v
TOP_NET  := $(BUILD)/fpe_top/synth/fpe_top.v

SYNTH_VERSION   := $(call tool_version,$(SYNTH))
EQUIV_VERSION   := $(call tool_version,$(EQUIV))
SIGNOFF_VERSION := $(call tool_version,$(SIGNOFF))

# Content stamps
# $(STAMPS)/NAME.md5 holds the checksums of a stage's inputs and its tool's version, and is rewritten only
# when they change. A stage that depends on it therefore reruns when the content of an input changes, and
# never for a date alone.
define content_stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ find -H $(2) -type f | LC_ALL=C sort | xargs -r md5sum; echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Layout stages
include flow/flow.mk

# Own checks beside sign-off
include scripts/checks.mk

# Release 1.2: the ECO on release 1.1's routed top. The second base's own
# makes (B2_LAYOUT) build its layout and hand-offs from files that this make
# has built, and must not rebuild an ECO with the base's folders.
ifndef B2_LAYOUT
include eco/eco1.mk
endif

# Release 1.3: the 150 MHz grade
include flow/grade150.mk

# Release 1.4: the second 133 MHz base, with spare cells
include flow/base2.mk

# Metal-only ECO on a routed top, tried on the second base
include flow/metal_eco.mk

# Release 1.5: the status copy's clear as a metal-only ECO on release 1.4's top
ifndef B2_LAYOUT
include eco/eco2.mk
endif

# Release 1.6: the third 133 MHz base, inside the utilization windows
include flow/base3.mk

# Release 1.7: the clean stop, both tops laid out afresh
include flow/r17.mk

TILE_FLOW_DEF     ?= $(BUILD)/fpe_tile/6_detail_place.def
TILE_FLOW_NETLIST ?= $(BUILD)/fpe_tile/6_detail_place.v
TILE_EARLY        ?= $(TILE_FLOW_DEF)
TOP_EARLY         ?= $(BUILD)/fpe_top/7_detail_place.def
FLOW_CI_TARGETS   ?= tile-check tile-views top-route top-check
FLOW_ALL_TARGETS  ?= tile-route tile-views tile-picture top-final top-abstract top-views top-picture handoff-views

.PHONY: all ci signoff checks-routed synth-tile synth-top equiv-tile equiv-top equiv-tile-placed bench \
	check-tile check-top early-tile early-top signoff-tile signoff-top signoff-grade delay-line-bench FORCE

all: synth-tile synth-top equiv-tile equiv-top bench $(FLOW_ALL_TARGETS) early-tile early-top eco1-all g150-all b2-all eco2-all b3-all r17-all

# Synthesis
synth-tile: $(TILE_NET)
synth-top: $(TOP_NET)

$(eval $(call content_stamp,synth-tile,$(TILE_RTL) constraints/fpe_tile.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(TILE_NET): $(STAMPS)/synth-tile.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_tile,constraints/fpe_tile.sdc,$(@D),,$(TILE_RTL),rst_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# The tile stands as a black box in the top until its timing views come from its layout
$(eval $(call content_stamp,synth-top,$(TOP_RTL) constraints/fpe_top.sdc $(SDC_HELPER) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))
$(TOP_NET): $(STAMPS)/synth-top.md5
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,fpe_top,constraints/fpe_top.sdc,$(@D),fpe_tile,$(TOP_RTL),rst_core_n rst_fab_n) || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Equivalence with the RTL
equiv-tile: $(STAMPS)/equiv-tile.pass
equiv-top: $(STAMPS)/equiv-top.pass
equiv-tile-placed: $(STAMPS)/equiv-tile-placed.pass

$(eval $(call content_stamp,equiv-tile,$(TILE_NET) $(TILE_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/equiv-tile.pass: $(STAMPS)/equiv-tile.md5
	$(call prove_equal,fpe_tile,$(TILE_NET),$(BUILD)/fpe_tile/synth/stages,$(BUILD)/fpe_tile/equiv,,$(TILE_RTL))
	touch $@

$(eval $(call content_stamp,equiv-top,$(TOP_NET) $(TOP_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/equiv-top.pass: $(STAMPS)/equiv-top.md5
	$(call prove_equal,fpe_top,$(TOP_NET),$(BUILD)/fpe_top/synth/stages,$(BUILD)/fpe_top/equiv,fpe_tile,$(TOP_RTL))
	touch $@

$(eval $(call content_stamp,equiv-tile-placed,$(TILE_FLOW_NETLIST) $(TILE_RTL) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION)))
$(STAMPS)/equiv-tile-placed.pass: $(STAMPS)/equiv-tile-placed.md5
	$(call prove_equal,fpe_tile,$(TILE_FLOW_NETLIST),$(BUILD)/fpe_tile/synth/stages,$(BUILD)/fpe_tile/equiv_placed,,$(TILE_RTL))
	touch $@

# Testbench
$(eval $(call content_stamp,bench,$(TOP_RTL) $(BENCH_SRC) $(wildcard eco/*.patch) tools/bench.mk tools/tools.mk,$(call tool_version,$(SIM))))
bench: $(STAMPS)/bench.pass
$(STAMPS)/bench.pass: $(STAMPS)/bench.md5
	$(MAKE) --no-print-directory -f tools/bench.mk bench
	touch $@

# Sign-off configuration, design and bench at each level
check-tile: $(STAMPS)/check-tile.pass
check-top: $(STAMPS)/check-top.pass

$(eval $(call content_stamp,check-tile,$(TILE_SETUP) $(TOP_RTL) $(BENCH_SRC),$(SIGNOFF_VERSION)))
$(STAMPS)/check-tile.pass: $(STAMPS)/check-tile.md5
	$(SIGNOFF) run signoff/fpe_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/tile
	touch $@

$(eval $(call content_stamp,check-top,$(TOP_SETUP) $(TOP_RTL) $(BENCH_SRC),$(SIGNOFF_VERSION)))
$(STAMPS)/check-top.pass: $(STAMPS)/check-top.md5
	$(SIGNOFF) run signoff/fpe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/top
	touch $@

# Constraints against the limits, on the placed tile and the synthesized top
early-tile: $(STAMPS)/early-tile.pass
early-top: $(STAMPS)/early-top.pass

$(eval $(call content_stamp,early-tile,$(TILE_EARLY) $(TILE_SETUP) $(TILE_SDC) $(TILE_RTL),$(SIGNOFF_VERSION)))
$(STAMPS)/early-tile.pass: $(STAMPS)/early-tile.md5
	$(SIGNOFF) run signoff/fpe_tile.toml --early $(TILE_EARLY) --out $(BUILD)/signoff_ci/tile_early
	touch $@

$(eval $(call content_stamp,early-top,$(TOP_EARLY) $(TOP_SETUP) $(TOP_SDC) $(TOP_RTL) $(TILE_VIEWS),$(SIGNOFF_VERSION)))
$(STAMPS)/early-top.pass: $(STAMPS)/early-top.md5
	$(SIGNOFF) run signoff/fpe_top.toml --early $(TOP_EARLY) --out $(BUILD)/signoff_ci/top_early
	touch $@

# Constraints that match nothing, in the logs of the layout stages that CI runs
STAGE_LOGS = $(wildcard $(BUILD)/fpe_tile/logs/[0-9]*_*.log $(BUILD)/fpe_tile/logs/views_*.log $(BUILD)/fpe_top/logs/[0-9]*_*.log \
	$(BUILD)/fpe_tile_base3/logs/[0-9]*_*.log $(BUILD)/fpe_tile_base3/logs/views_*.log $(BUILD)/fpe_top_r17/logs/[0-9]*_*.log)

.PHONY: stage-logs stage-logs-bad
stage-logs: $(FLOW_CI_TARGETS) r17-top-place
	bash tools/check_stage_logs.sh $(STAGE_LOGS)

stage-logs-bad:
	! bash tools/check_stage_logs.sh tests/cases/stage_log_unmatched.txt

# Continuous integration
# Order: configuration, bench and mutants, synthesis, the tile's layout to its views and the top's to
# global route with their floorplan checks, equivalence of the placed tile, the constraints of both
# levels, and the own checks of unknown outputs and scan chains; then release 1.2's ECO checks, the
# 150 MHz grade's and the second 133 MHz base's configuration, design and bench, with the spare
# list's faulty cases; release 1.5's configuration, design and bench, with its new runs on the
# release's RTL, on release 1.4's and on the sign-off fault; the third base's configuration,
# design, bench, with its runs, faults and comparison benches; last release 1.7's configuration,
# design and bench of both tops, with the clean stop's runs on the RTL before the mend and on
# faults, and the third base's tile to its views and release 1.7's 133 MHz top to placement with
# the constraints of both. The layouts of the grade and of the second base left CI at release 1.6
# to keep it near 20 minutes, release 1.6's top placement at release 1.7, and the probes over 40
# jitter seeds run in the bench target.
ci: check-tile check-top synth-tile synth-top $(FLOW_CI_TARGETS) stage-logs equiv-tile-placed early-tile early-top \
	xcheck scan-tile scan-top delay-line-bench check-eco1 check-150 check-base2 spare-list-bad route-overflow-bad listed-misses-bad \
	check-eco2 check-base3 check-r17 early-r17

# The delay line's unit bench, and its runs on two faulty copies of the line
delay-line-bench:
	$(MAKE) --no-print-directory -f tools/bench.mk bench-delay-line bench-delay-line-bad

# Sign-off of both levels, tile first, then of release 1.2's ECO on the
# release 1.1 top; outside CI
signoff-tile: all
	$(SIGNOFF) run signoff/fpe_tile.toml

signoff-top: signoff-tile
	$(SIGNOFF) run signoff/fpe_top.toml

signoff-eco1: signoff-top eco1-all eco1-except-check
	$(SIGNOFF) run signoff/fpe_top_eco1.toml

# The 150 MHz grade's levels sign off after release 1.2's ECO, the second
# base's after the grade's, then release 1.5's metal-only change of the base's
# top, the third base and last release 1.7's two tops
signoff-grade: signoff-eco1
	$(MAKE) --no-print-directory signoff-150
	$(MAKE) --no-print-directory signoff-base2
	$(MAKE) --no-print-directory signoff-eco2
	$(MAKE) --no-print-directory signoff-base3
	$(MAKE) --no-print-directory signoff-r17

# The hand-offs are gathered only from layouts that have just signed off:
# release 1.1's both levels, release 1.2's ECO'd top with release 1.1's tile,
# the 150 MHz grade's levels, and the second base's with their spare lists
# The checks read the layouts as the flows left them, so they start only
# after every level is built and signed off, also under make -j. They run one
# at a time: the placed and the routed scan checks share one folder.
signoff: signoff-grade
	$(MAKE) --no-print-directory -j1 checks checks-routed flat-timing checks-eco1 checks-150 lef-compare-150 checks-base2 \
	  checks-eco2 checks-base3 checks-r17
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-1.2
	$(MAKE) --no-print-directory handoff-150
	$(MAKE) --no-print-directory handoff-1.4
	$(MAKE) --no-print-directory handoff-1.5
	$(MAKE) --no-print-directory handoff-1.6
	$(MAKE) --no-print-directory handoff-1.7

# Scan shift of the routed netlists of both levels; make signoff runs it
# once every level is signed off
checks-routed:
	$(MAKE) --no-print-directory scan-tile scan-top SCAN_TILE_NETLIST=build/fpe_tile/fpe_tile.v SCAN_TOP_STAGE=routed

FORCE:
