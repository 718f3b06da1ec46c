# Project checks beside sign-off: unknown outputs after reset, scan shift through every chain, and flat timing

include tools/sim_checks.mk

CHECKS_DIR := build/checks
CHECK_SECONDS := 120
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The layouts are read as the flows left them. These targets never start a
# flow, so run scan-tile after tile-place and scan-top after top-place.
SCAN_TILE_NETLIST ?= build/fpe_tile/6_detail_place.v
SCAN_TILE_REPORT ?= build/fpe_tile/scan_chains.txt
SCAN_TILE_LEF ?= build/fpe_tile/fpe_tile.lef
SCAN_TOP_DEF ?= build/fpe_top/7_detail_place.def
SCAN_TOP_REPORT ?= build/fpe_top/scan_chains.txt

checks_top_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpe_top.json"))["files"]))')
checks_kit_files := $(filter-out -%,$(SIM_KIT_MODELS))

# Stops on a missing input. $(call require_files,NAME,FILES)
require_files = for file in $(2) -; do \
	  if [ "$$file" != - ] && [ ! -f "$$file" ]; then echo "$(1): FAIL, missing $$file"; exit 1; fi; \
	done; \
	if [ -z "$(strip $(2))" ]; then echo "$(1): FAIL, no input files"; exit 1; fi

# A run passes only when it ends by itself with exit code 0 and prints its
# PASS line and no FAIL line. $(call sim_pass,NAME,COMMAND,LOG,WORD)
sim_pass = start=$$(date +%s); status=0; \
	timeout $(CHECK_SECONDS) $(2) >$(3) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(CHECK_SECONDS) s, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(3) || grep -q '$(4) FAIL' $(3); then \
	  grep -m 12 '$(4) FAIL\|rror' $(3); echo "$(1): FAIL (exit code $$status), see $(3)"; exit 1; \
	fi; \
	grep -h '^$(4) PASS' $(3); echo "$(1): PASS in $$seconds s"

# A run on a faulty input must fail by itself with the line given.
# $(call sim_rejects,NAME,COMMAND,LOG,LINE)
sim_rejects = start=$$(date +%s); status=0; \
	timeout $(CHECK_SECONDS) $(2) >$(3) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(4)' $(3); then \
	  echo "$(1): FAIL, the faulty input was not rejected (exit code $$status), see $(3)"; exit 1; \
	fi; \
	grep -m 3 '$(4)' $(3); echo "$(1): rejected as it must be, in $$seconds s"

# Plusargs of the scan bench from the traced lengths: span is the longest chain
scan_plusargs = $$(awk '$$1 == "chain" { printf "+length_%d=%d +inverted_%d=%d ", $$2, $$4, $$2, $$6; \
	if ($$4 > span) span = $$4 } END { printf "+span=%d", span }' $(1))

.PHONY: checks checks-bad xcheck xcheck-bad scan-tile scan-tile-routed scan-tile-bad scan-top scan-top-bad

checks: xcheck scan-tile scan-top
checks-bad: xcheck-bad scan-tile-bad scan-top-bad

# Four-state outputs of the RTL after resets of minimum length
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/fpe_xcheck_tb.sv

xcheck:
	@$(call require_files,xcheck,$(checks_top_rtl) $(checks_kit_files) $(XCHECK_BENCH))
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(checks_top_rtl) $(SIM_KIT_MODELS) $(XCHECK_BENCH) >$(XCHECK_DIR)/files.f
	@$(call sim_pass,xcheck,$(call sim_check,$(XCHECK_DIR)/files.f,fpe_xcheck_tb),$(XCHECK_DIR)/sim.log,XCHECK)

# A copy of the RTL whose ingest framing flop has lost its reset, so that
# node_ready is unknown after reset
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad
xcheck_bad_line := in_list_q <= 1'b0;

xcheck-bad:
	@$(call require_files,xcheck-bad,$(checks_top_rtl) $(checks_kit_files) $(XCHECK_BENCH))
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	@cp $(checks_top_rtl) $(XCHECK_BAD_DIR)/rtl/
	@test $$(grep -c "$(xcheck_bad_line)" $(XCHECK_BAD_DIR)/rtl/fpe_ingest.sv) -eq 1
	@sed -i "/$(xcheck_bad_line)/d" $(XCHECK_BAD_DIR)/rtl/fpe_ingest.sv
	@! grep -q "$(xcheck_bad_line)" $(XCHECK_BAD_DIR)/rtl/fpe_ingest.sv
	@printf '%s\n' $(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(checks_top_rtl))) $(SIM_KIT_MODELS) \
	  $(XCHECK_BENCH) >$(XCHECK_BAD_DIR)/files.f
	@$(call sim_rejects,xcheck-bad,$(call sim_check,$(XCHECK_BAD_DIR)/files.f,fpe_xcheck_tb),$(XCHECK_BAD_DIR)/sim.log,XCHECK FAIL.*node_ready x)

# Scan shift of the tile: chains traced in the netlist and held to the flow's
# list, then a flush pattern through all four. scan-tile reads the placed
# netlist that CI builds, scan-tile-routed the routed one.
SCAN_TILE_DIR := $(CHECKS_DIR)/scan_tile
SCAN_TILE_ROUTED_NETLIST ?= build/fpe_tile/10_finish.v
SCAN_TILE_BENCH := tests/scan/fpe_scan_chain.sv tests/scan/fpe_tile_scan_tb.sv

# $(call scan_tile_rule,TARGET,DIR,NETLIST)
define scan_tile_rule
$(1):
	@$$(call require_files,$(1),$(3) $$(SCAN_TILE_REPORT) $$(checks_kit_files) $$(SCAN_TILE_BENCH))
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/scan_trace.py --netlist $(3) --top fpe_tile --chains 4 --report $$(SCAN_TILE_REPORT) \
	  --lengths $(2)/lengths.txt --order $(2)/order.txt >$(2)/trace.txt \
	  || { cat $(2)/trace.txt; echo "$(1): FAIL in the trace"; exit 1; }
	@tail -n 1 $(2)/trace.txt
	@printf '%s\n' $$(SIM_KIT_MODELS) $(3) $$(SCAN_TILE_BENCH) >$(2)/files.f
	@$$(call sim_pass,$(1),$$(call sim_check,$(2)/files.f,fpe_tile_scan_tb,$$(call scan_plusargs,$(2)/lengths.txt)),$(2)/sim.log,SCAN)
endef

$(eval $(call scan_tile_rule,scan-tile,$(SCAN_TILE_DIR),$(SCAN_TILE_NETLIST)))
$(eval $(call scan_tile_rule,scan-tile-routed,$(CHECKS_DIR)/scan_tile_routed,$(SCAN_TILE_ROUTED_NETLIST)))

# The tile with one scan connection cut in the middle of chain 2
SCAN_TILE_BAD_DIR := $(CHECKS_DIR)/scan_tile_bad

scan-tile-bad: scan-tile
	@rm -rf $(SCAN_TILE_BAD_DIR) && mkdir -p $(SCAN_TILE_BAD_DIR)
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TILE_NETLIST) --top fpe_tile \
	  --order $(SCAN_TILE_DIR)/order.txt --cut 2:600 --output $(SCAN_TILE_BAD_DIR)/fpe_tile_cut.v
	@! python3 scripts/scan_trace.py --netlist $(SCAN_TILE_BAD_DIR)/fpe_tile_cut.v --top fpe_tile --chains 4 \
	  --lengths $(SCAN_TILE_BAD_DIR)/lengths.txt >$(SCAN_TILE_BAD_DIR)/trace.txt
	@grep 'FAIL fpe_tile chain from scan_in\[2\]' $(SCAN_TILE_BAD_DIR)/trace.txt
	@printf '%s\n' $(SIM_KIT_MODELS) $(SCAN_TILE_BAD_DIR)/fpe_tile_cut.v $(SCAN_TILE_BENCH) >$(SCAN_TILE_BAD_DIR)/files.f
	@$(call sim_rejects,scan-tile-bad,$(call sim_check,$(SCAN_TILE_BAD_DIR)/files.f,fpe_tile_scan_tb,$(call scan_plusargs,$(SCAN_TILE_DIR)/lengths.txt)),$(SCAN_TILE_BAD_DIR)/sim.log,SCAN FAIL chain 2:)

# Scan shift of the top with the tiles' netlists inside: its own three chains
# and the 16 tile chains through their top-level ports, then every chain
# shifted out after each reset port alone, asserted and released with the
# clocks stopped. SCAN_TOP_STAGE=placed (the default, as CI runs it) reads the
# placed top, whose netlist is written from its DEF unless the flow has written
# one, with the placed tile. SCAN_TOP_STAGE=routed reads the routed top and the
# routed tile.
SCAN_TOP_DIR := $(CHECKS_DIR)/scan_top
SCAN_TOP_BENCH := tests/scan/fpe_scan_chain.sv tests/scan/fpe_top_scan_tb.sv
SCAN_TOP_STAGE ?= placed
scan_top_flow_netlist := $(firstword $(wildcard build/fpe_top/*detail_place*.v))
ifeq ($(SCAN_TOP_STAGE),placed)
SCAN_TOP_NETLIST ?= $(if $(scan_top_flow_netlist),$(scan_top_flow_netlist),$(SCAN_TOP_DIR)/fpe_top.v)
SCAN_TOP_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
else ifeq ($(SCAN_TOP_STAGE),routed)
SCAN_TOP_NETLIST ?= build/fpe_top/fpe_top.v
SCAN_TOP_TILE_NETLIST ?= build/fpe_tile/fpe_tile.v
else
$(error SCAN_TOP_STAGE is placed or routed, not $(SCAN_TOP_STAGE))
endif
scan_top_lefs := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(SCAN_TILE_LEF)
scan_top_reports := $(SCAN_TOP_REPORT) $(foreach tile,0 4 8 12,$(tile):$(SCAN_TILE_REPORT))
scan_top_plusargs = $(call scan_plusargs,$(SCAN_TOP_DIR)/lengths.txt) +reset_values=$(SCAN_TOP_DIR)/reset_values.txt

scan-top:
	@$(call require_files,scan-top,$(filter-out $(SCAN_TOP_DIR)/%,$(SCAN_TOP_NETLIST)) $(SCAN_TOP_REPORT) \
	  $(SCAN_TOP_TILE_NETLIST) $(SCAN_TILE_REPORT) $(checks_kit_files) $(SCAN_TOP_BENCH))
	@rm -rf $(SCAN_TOP_DIR) && mkdir -p $(SCAN_TOP_DIR)
	@if [ "$(SCAN_TOP_NETLIST)" = "$(SCAN_TOP_DIR)/fpe_top.v" ]; then \
	  $(call require_files,scan-top,$(SCAN_TOP_DEF) $(scan_top_lefs)); \
	  CHECK_LEFS="$(scan_top_lefs)" CHECK_DEF=$(SCAN_TOP_DEF) CHECK_NETLIST=$(SCAN_TOP_NETLIST) \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/def_to_verilog.tcl >$(SCAN_TOP_DIR)/netlist.log 2>&1 \
	    || { tail -n 5 $(SCAN_TOP_DIR)/netlist.log; echo "scan-top: FAIL, no netlist from $(SCAN_TOP_DEF)"; exit 1; }; \
	fi
	@echo "scan-top: $(SCAN_TOP_STAGE) top $(SCAN_TOP_NETLIST), tile $(SCAN_TOP_TILE_NETLIST)"
	@python3 scripts/scan_trace.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_TILE_NETLIST) --top fpe_top \
	  --chains 19 $(addprefix --report ,$(scan_top_reports)) --lengths $(SCAN_TOP_DIR)/lengths.txt \
	  --order $(SCAN_TOP_DIR)/order.txt >$(SCAN_TOP_DIR)/trace.txt \
	  || { cat $(SCAN_TOP_DIR)/trace.txt; echo "scan-top: FAIL in the trace"; exit 1; }
	@tail -n 1 $(SCAN_TOP_DIR)/trace.txt
	@awk '{ position[$$1]++ } /u_tile_reset/ { printf "tile reset register %s: chain %s, flop %d\n", $$2, $$1, position[$$1] }' \
	  $(SCAN_TOP_DIR)/order.txt
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_TILE_NETLIST) --top fpe_top \
	  --order $(SCAN_TOP_DIR)/order.txt --lengths $(SCAN_TOP_DIR)/lengths.txt \
	  --reset-values $(SCAN_TOP_DIR)/reset_values.txt >$(SCAN_TOP_DIR)/reset_values.log \
	  || { cat $(SCAN_TOP_DIR)/reset_values.log; echo "scan-top: FAIL in the reset values"; exit 1; }
	@awk '{ count[$$3]++ } END { printf "reset values: %d flops cleared, %d set, %d without a reset\n", count["0"], count["1"], count["none"] }' \
	  $(SCAN_TOP_DIR)/reset_values.txt
	@printf '%s\n' $(SIM_KIT_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST) $(SCAN_TOP_BENCH) >$(SCAN_TOP_DIR)/files.f
	@$(call sim_pass,scan-top,$(call sim_check,$(SCAN_TOP_DIR)/files.f,fpe_top_scan_tb,$(scan_top_plusargs)),$(SCAN_TOP_DIR)/sim.log,SCAN)

# Faulty copies of the top, each against the good top's chains and reset
# values:
#   cut: one scan connection cut in chain 17.
#   bypass: tile 1's rst_n taken from the register ahead of its scan-mode mux,
#     whose shifting zeros then clear that tile's chains. Only tile 1's chains
#     (4 to 7) may fail in the flush, and a chain of flops without a reset pin
#     passes.
#   select: the data inputs of tile 2's reset mux swapped, which is the RTL
#     mutant with that mux's select inverted. In scan mode tile 2 then takes the
#     register, which the reset clears and the shift then refills. Only tile 2's
#     chains (8 to 11) may fail after a reset.
#   late: as select, with the register capturing its tied 1 in place of
#     shifting, so that the tile leaves reset at the first edge after the port.
#     The tile chains pass the flush, and chain 16, which holds the register,
#     fails it.
#   port: tile 2's reset mux tied inactive in place of the port, so the tile
#     shifts as it should and no reset reaches it in scan mode. The flush
#     passes, and only the reset phase may fail, on tile 2's chains with a
#     reset (9 to 11).
SCAN_TOP_BAD_DIR := $(CHECKS_DIR)/scan_top_bad

# $(call scan_top_bad_sim,CASE,NETLIST,LINE)
scan_top_bad_sim = printf '%s\n' $(SIM_KIT_MODELS) $(2) $(SCAN_TOP_TILE_NETLIST) $(SCAN_TOP_BENCH) >$(SCAN_TOP_BAD_DIR)/$(1).f; \
	$(call sim_rejects,scan-top-bad $(1),$(call sim_check,$(SCAN_TOP_BAD_DIR)/$(1).f,fpe_top_scan_tb,$(scan_top_plusargs)),$(SCAN_TOP_BAD_DIR)/$(1).log,$(3))

# Chains whose lines of one kind show mismatches, all of them in an allowed set.
# $(call scan_top_bad_chains,CASE,LINES,MISMATCH FIELD,CHAIN FIELD,ALLOWED)
scan_top_bad_chains = grep '$(2)' $(SCAN_TOP_BAD_DIR)/$(1).log | awk '$$($(3)) != 0 { chain = $$($(4)) + 0; failed[chain] = 1; \
	if (chain !~ /^($(5))$$/) other = 1 } END { for (chain = 0; chain < 19; chain++) if (chain in failed) list = list " " chain; \
	print "scan-top-bad $(1), chains that failed ($(2)):" list; exit list == "" || other }'

# On the late release, each of tile 2's chains with a reset must show exactly
# its first-edge flops as mismatches, and no chain but those and 16 may fail.
scan_top_bad_first_edge = grep '^SCAN RESET' $(SCAN_TOP_BAD_DIR)/late.log | awk '{ chain = $$5 + 0; mismatches = $$(NF - 1); \
	if (chain >= 9 && chain <= 11) { if (mismatches == 0 || mismatches != $$14) bad = 1; else seen++ } \
	else if (chain != 16 && mismatches != 0) bad = 1 } \
	END { print "scan-top-bad late: " seen " of 6 tile chain lines fail at exactly their first-edge flops"; exit bad || seen != 6 }'

scan-top-bad: scan-top
	@rm -rf $(SCAN_TOP_BAD_DIR) && mkdir -p $(SCAN_TOP_BAD_DIR)
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --top fpe_top \
	  --order $(SCAN_TOP_DIR)/order.txt --cut 17:300 --output $(SCAN_TOP_BAD_DIR)/fpe_top_cut.v
	@! python3 scripts/scan_trace.py --netlist $(SCAN_TOP_BAD_DIR)/fpe_top_cut.v --netlist $(SCAN_TOP_TILE_NETLIST) \
	  --top fpe_top --chains 19 --lengths $(SCAN_TOP_BAD_DIR)/lengths.txt >$(SCAN_TOP_BAD_DIR)/trace.txt
	@grep 'FAIL fpe_top chain from scan_in\[17\]' $(SCAN_TOP_BAD_DIR)/trace.txt
	@$(call scan_top_bad_sim,cut,$(SCAN_TOP_BAD_DIR)/fpe_top_cut.v,SCAN FAIL chain 17:)
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --top fpe_top \
	  --reset-bypass-off 'g_tile[1].u_tile' --output $(SCAN_TOP_BAD_DIR)/fpe_top_bypass.v
	@$(call scan_top_bad_sim,bypass,$(SCAN_TOP_BAD_DIR)/fpe_top_bypass.v,SCAN FAIL tile 1: rst_n is 0)
	@$(call scan_top_bad_chains,bypass,^SCAN chain,9,3,[4-7])
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --top fpe_top \
	  --reset-select-inverted 'g_tile[2].u_tile' --output $(SCAN_TOP_BAD_DIR)/fpe_top_select.v
	@$(call scan_top_bad_sim,select,$(SCAN_TOP_BAD_DIR)/fpe_top_select.v,SCAN FAIL reset rst_core_n chain)
	@$(call scan_top_bad_chains,select,^SCAN RESET rst_core_n,NF-1,5,8|9|10|11)
	@$(call scan_top_bad_chains,select,^SCAN RESET rst_fab_n,NF-1,5,8|9|10|11)
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --top fpe_top \
	  --reset-late 'g_tile[2].u_tile' --output $(SCAN_TOP_BAD_DIR)/fpe_top_late.v
	@$(call scan_top_bad_sim,late,$(SCAN_TOP_BAD_DIR)/fpe_top_late.v,SCAN FAIL reset rst_core_n chain 9:)
	@! grep -q 'SCAN FAIL chain \([0-9]\|1[0-5]\):\|SCAN FAIL tile' $(SCAN_TOP_BAD_DIR)/late.log \
	  || { echo "scan-top-bad late: FAIL, a tile chain failed the flush"; exit 1; }
	@$(call scan_top_bad_first_edge)
	@python3 scripts/scan_bad_netlist.py --netlist $(SCAN_TOP_NETLIST) --top fpe_top \
	  --reset-port-off 'g_tile[2].u_tile' --output $(SCAN_TOP_BAD_DIR)/fpe_top_port.v
	@$(call scan_top_bad_sim,port,$(SCAN_TOP_BAD_DIR)/fpe_top_port.v,SCAN FAIL reset rst_core_n chain)
	@! grep -q 'SCAN FAIL chain\|SCAN FAIL tile' $(SCAN_TOP_BAD_DIR)/port.log \
	  || { echo "scan-top-bad port: FAIL, the flush failed too"; exit 1; }
	@$(call scan_top_bad_chains,port,^SCAN RESET rst_core_n,NF-1,5,9|10|11)
	@$(call scan_top_bad_chains,port,^SCAN RESET rst_fab_n,NF-1,5,9|10|11)

# Flat timing of the top with the tiles' routed netlists and parasitics, every
# mode at the slow corner for setup and the fast one for hold, one session
# each. The routed top is required. FLAT_TOP_STAGE=placed times the placed
# top instead, with its netlist written from the DEF and its parasitics
# estimated from placement, while the top is not yet routed; its figures are
# estimates and its clocks are ideal.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_SECONDS := 300
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_TILES := 4
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_TOP_STAGE ?= routed
FLAT_TILE_NETLIST ?= build/fpe_tile/fpe_tile.v
FLAT_TILE_SPEF ?= build/fpe_tile/fpe_tile_CORNER.spef
flat_cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).lib
flat_sram_lib = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib

FLAT_ESTIMATE_DIR := $(CHECKS_DIR)/flat_estimate
FLAT_ESTIMATE_DEF ?= build/fpe_top/7_detail_place.def
flat_estimate_lefs := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	build/fpe_tile/fpe_tile.lef

ifeq ($(FLAT_TOP_STAGE),placed)
FLAT_TOP_NETLIST := $(FLAT_ESTIMATE_DIR)/fpe_top.v
FLAT_TOP_SPEF := $(FLAT_ESTIMATE_DIR)/fpe_top_CORNER.spef
flat_top_tree := 0
flat_estimate := flat-estimate
else ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_NETLIST ?= build/fpe_top/fpe_top.v
FLAT_TOP_SPEF ?= build/fpe_top/fpe_top_CORNER.spef
flat_top_tree := 1
flat_estimate :=
else
$(error FLAT_TOP_STAGE is routed or placed, not $(FLAT_TOP_STAGE))
endif

flat_inputs := $(FLAT_TILE_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TILE_SPEF)) \
	$(call flat_cell_lib,$(corner)) $(call flat_sram_lib,$(corner))) \
	$(foreach mode,$(FLAT_MODES),constraints/fpe_top_$(mode).sdc) constraints/fpe_top.sdc $(SDC_HELPER)
flat_top_inputs := $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF)))

# One session. $(call flat_command,MODE,CORNER,TILE_SPEF,TOP_SPEF,DIR[,TILE_NETLIST])
flat_command = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(5) FLAT_TILES=$(FLAT_TILES) \
	FLAT_CELL_LIB=$(call flat_cell_lib,$(2)) FLAT_SRAM_LIB=$(call flat_sram_lib,$(2)) \
	FLAT_TILE_NETLIST=$(or $(6),$(FLAT_TILE_NETLIST)) FLAT_TILE_SPEF=$(3) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(4) FLAT_TOP_TREE=$(flat_top_tree) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(PNR) -exit scripts/flat_timing.tcl

# A session passes only when it ends by itself with exit code 0 and prints its
# PASS line, no FAIL line and no warning of a name that matches nothing, which
# the timer gives for a constraint that then does nothing. Every session runs,
# and a failed one sets failed.
flat_unmatched := ^\[WARNING STA-[0-9]*\] .* not found\.$$
# $(call flat_session,MODE,CORNER)
flat_session = mkdir -p $(FLAT_DIR)/$(1)_$(2); start=$$(date +%s); status=0; \
	timeout $(FLAT_SECONDS) $(call flat_command,$(1),$(2),$(subst CORNER,$(2),$(FLAT_TILE_SPEF)),$(subst CORNER,$(2),$(FLAT_TOP_SPEF)),$(FLAT_DIR)/$(1)_$(2)) \
	  >$(FLAT_DIR)/$(1)_$(2)/flat.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h '^FLAT RESULT' $(FLAT_DIR)/$(1)_$(2)/flat.log | cut -c 13- >>$(FLAT_DIR)/summary.txt; \
	if [ $$status -eq 124 ]; then \
	  line="FAIL $(1) $(2): time-out after $(FLAT_SECONDS) s"; failed=1; \
	elif grep -q "$(flat_unmatched)" $(FLAT_DIR)/$(1)_$(2)/flat.log; then \
	  line="FAIL $(1) $(2): $$(grep -m 1 "$(flat_unmatched)" $(FLAT_DIR)/$(1)_$(2)/flat.log)"; failed=1; \
	elif [ $$status -ne 0 ] || ! grep -q '^FLAT PASS $(1) $(2)$$' $(FLAT_DIR)/$(1)_$(2)/flat.log \
	    || grep -q 'FLAT FAIL' $(FLAT_DIR)/$(1)_$(2)/flat.log; then \
	  line="FAIL $(1) $(2) (exit code $$status): $$(grep -m 1 -h 'FLAT FAIL\|rror' $(FLAT_DIR)/$(1)_$(2)/flat.log)"; failed=1; \
	else \
	  line="PASS $(1) $(2)"; \
	fi; \
	echo "$$line, $$seconds s" | tee -a $(FLAT_DIR)/runs.txt

.PHONY: flat-timing flat-timing-bad flat-estimate

# placed top: netlist and parasitics from its DEF
flat-estimate:
	@$(call require_files,flat-estimate,$(FLAT_ESTIMATE_DEF) $(flat_estimate_lefs) build/fpe_tile/fpe_tile_slow.lib \
	  $(call flat_cell_lib,slow) $(call flat_sram_lib,slow))
	@rm -rf $(FLAT_ESTIMATE_DIR) && mkdir -p $(FLAT_ESTIMATE_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LEFS="$(flat_estimate_lefs)" FLAT_TOP_DEF=$(FLAT_ESTIMATE_DEF) \
	  FLAT_CELL_LIB=$(call flat_cell_lib,slow) FLAT_SRAM_LIB=$(call flat_sram_lib,slow) \
	  FLAT_TILE_LIB=build/fpe_tile/fpe_tile_slow.lib FLAT_ESTIMATE_DIR=$(FLAT_ESTIMATE_DIR) \
	  timeout $(FLAT_SECONDS) $(PNR) -exit scripts/flat_top_estimate.tcl >$(FLAT_ESTIMATE_DIR)/estimate.log 2>&1 \
	  || { tail -n 5 $(FLAT_ESTIMATE_DIR)/estimate.log; echo "flat-estimate: FAIL, see $(FLAT_ESTIMATE_DIR)/estimate.log"; exit 1; }
	@echo "flat-estimate: netlist and parasitics of $(FLAT_ESTIMATE_DEF) in $(FLAT_ESTIMATE_DIR)"

flat-timing: $(flat_estimate)
	@$(call require_files,flat-timing,$(flat_inputs) $(flat_top_inputs))
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@echo "flat timing of the $(FLAT_TOP_STAGE) top: $(FLAT_TOP_NETLIST), $(FLAT_TOP_SPEF); tiles: $(FLAT_TILE_NETLIST), $(FLAT_TILE_SPEF)" \
	  >$(FLAT_DIR)/summary.txt
	@ls -l --time-style=+%F_%T $(flat_inputs) $(flat_top_inputs) | awk '{ print "input", $$6, $$7 }' >>$(FLAT_DIR)/summary.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner));)) \
	cat $(FLAT_DIR)/runs.txt >>$(FLAT_DIR)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, see $(FLAT_DIR)/summary.txt"; exit 1; fi; \
	echo "flat-timing: PASS, see $(FLAT_DIR)/summary.txt"

# Faulty inputs: the tile's parasitics given as the top's, a tile netlist that
# does not exist, and the tile's parasitics cut after their first 20,000 nets.
# Each session must stop by itself with its FAIL line.
FLAT_BAD_DIR := $(CHECKS_DIR)/flat_timing_bad

flat-timing-bad: $(flat_estimate)
	@$(call require_files,flat-timing-bad,$(flat_inputs) $(flat_top_inputs))
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	@$(call sim_rejects,flat-timing-bad wrong parasitics,$(call flat_command,func,slow,$(subst CORNER,slow,$(FLAT_TILE_SPEF)),$(subst CORNER,slow,$(FLAT_TILE_SPEF)),$(FLAT_BAD_DIR)/wrong_spef),$(FLAT_BAD_DIR)/wrong_spef.log,FLAT FAIL func slow: .* describes fpe_tile, not fpe_top)
	@$(call sim_rejects,flat-timing-bad missing netlist,$(call flat_command,func,slow,$(subst CORNER,slow,$(FLAT_TILE_SPEF)),$(subst CORNER,slow,$(FLAT_TOP_SPEF)),$(FLAT_BAD_DIR)/missing,$(FLAT_BAD_DIR)/fpe_tile_absent.v),$(FLAT_BAD_DIR)/missing.log,FLAT FAIL func slow: missing $(FLAT_BAD_DIR)/fpe_tile_absent.v)
	@awk '/^\*D_NET/ { nets++ } nets <= 20000' $(subst CORNER,slow,$(FLAT_TILE_SPEF)) >$(FLAT_BAD_DIR)/fpe_tile_cut.spef
	@$(call sim_rejects,flat-timing-bad cut parasitics,$(call flat_command,func,slow,$(FLAT_BAD_DIR)/fpe_tile_cut.spef,$(subst CORNER,slow,$(FLAT_TOP_SPEF)),$(FLAT_BAD_DIR)/cut),$(FLAT_BAD_DIR)/cut.log,FLAT FAIL func slow: [0-9]* nets with loads have no parasitics)

# Release 1.2: unknown outputs after resets of minimum length on the ECO'd
# top's routed netlist with the routed tile, cells without timing, by the
# patched bench that also reads INTERACTIONS (make eco1-src)
XCHECK_ECO1_DIR := $(CHECKS_DIR)/xcheck_eco1
XCHECK_ECO1_NETLISTS := build/fpe_top_eco1/fpe_top.v build/fpe_tile/fpe_tile.v
XCHECK_ECO1_BENCH := build/eco1/src/tests/xcheck/fpe_xcheck_tb.sv

.PHONY: xcheck-eco1
xcheck-eco1:
	@$(call require_files,xcheck-eco1,$(XCHECK_ECO1_NETLISTS) $(checks_kit_files) $(XCHECK_ECO1_BENCH))
	@rm -rf $(XCHECK_ECO1_DIR) && mkdir -p $(XCHECK_ECO1_DIR)
	@printf '%s\n' $(XCHECK_ECO1_NETLISTS) $(SIM_KIT_MODELS) $(XCHECK_ECO1_BENCH) >$(XCHECK_ECO1_DIR)/files.f
	@$(call sim_pass,xcheck-eco1,$(call sim_check,$(XCHECK_ECO1_DIR)/files.f,fpe_xcheck_tb),$(XCHECK_ECO1_DIR)/sim.log,XCHECK)

# Release 1.3: the 150 MHz grade keeps release 1.2's outline and pins, so its
# top abstract must match release 1.2's in macro name, size and every pin's
# direction, use, layers and shapes. Obstructions may differ.
LEF_COMPARE_DIR       := $(CHECKS_DIR)/lef_compare
LEF_COMPARE_REFERENCE ?= build/fpe_top_eco1/fpe_top.lef
LEF_COMPARE_GRADE     ?= build/fpe_top_150/fpe_top.lef
lef_compare := python3 scripts/compare_lef_pins.py

.PHONY: lef-compare-150 lef-compare-bad

lef-compare-150:
	@$(call require_files,lef-compare-150,$(LEF_COMPARE_REFERENCE) $(LEF_COMPARE_GRADE))
	@mkdir -p $(LEF_COMPARE_DIR)
	@status=0; $(lef_compare) $(LEF_COMPARE_REFERENCE) $(LEF_COMPARE_GRADE) >$(LEF_COMPARE_DIR)/fpe_top_150.txt 2>&1 \
	  || status=$$?; \
	tail -n 40 $(LEF_COMPARE_DIR)/fpe_top_150.txt; \
	if [ $$status -ne 0 ]; then echo "lef-compare-150: FAIL (exit code $$status)"; exit 1; fi; \
	echo "lef-compare-150: PASS"

# Copies of the reference that the comparison must reject: one rectangle of
# node_valid moved by 0.48 um, res_last removed (exit code 1 with the pin
# named), and an empty, a cut and an unparsable copy (exit code 2). The
# reference against itself must pass first.
LEF_BAD_DIR := $(CHECKS_DIR)/lef_compare_bad
lef_bad_moved := node_valid
lef_bad_missing := res_last

# $(call lef_rejects,NAME,COPY,EXIT CODE,LINE)
lef_rejects = status=0; $(lef_compare) $(LEF_COMPARE_REFERENCE) $(2) >$(LEF_BAD_DIR)/$(1).txt 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q '$(4)' $(LEF_BAD_DIR)/$(1).txt; then \
	  cat $(LEF_BAD_DIR)/$(1).txt; echo "lef-compare-bad $(1): FAIL, not rejected as it must be (exit code $$status)"; exit 1; \
	fi; \
	grep -m 2 '$(4)' $(LEF_BAD_DIR)/$(1).txt; echo "lef-compare-bad $(1): rejected with exit code $$status"

lef-compare-bad:
	@$(call require_files,lef-compare-bad,$(LEF_COMPARE_REFERENCE))
	@rm -rf $(LEF_BAD_DIR) && mkdir -p $(LEF_BAD_DIR)
	@$(lef_compare) $(LEF_COMPARE_REFERENCE) $(LEF_COMPARE_REFERENCE) || { echo "lef-compare-bad: FAIL, the reference does not match itself"; exit 1; }

	@awk -v pin=$(lef_bad_moved) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' \
	  $(LEF_COMPARE_REFERENCE) >$(LEF_BAD_DIR)/moved.lef
	@! cmp -s $(LEF_COMPARE_REFERENCE) $(LEF_BAD_DIR)/moved.lef || { echo "lef-compare-bad: no pin $(lef_bad_moved) to move"; exit 1; }
	@$(call lef_rejects,moved,$(LEF_BAD_DIR)/moved.lef,1,^pin $(lef_bad_moved): .* only in the compared file)

	@awk -v pin=$(lef_bad_missing) '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	  skip && $$1 == "END" && $$2 == pin { skip = 0 }' $(LEF_COMPARE_REFERENCE) >$(LEF_BAD_DIR)/missing.lef
	@! cmp -s $(LEF_COMPARE_REFERENCE) $(LEF_BAD_DIR)/missing.lef || { echo "lef-compare-bad: no pin $(lef_bad_missing) to remove"; exit 1; }
	@$(call lef_rejects,missing,$(LEF_BAD_DIR)/missing.lef,1,^pin $(lef_bad_missing): only in the reference)

	@: >$(LEF_BAD_DIR)/empty.lef
	@$(call lef_rejects,empty,$(LEF_BAD_DIR)/empty.lef,2,FAIL, .*empty)
	@awk '$$1 == "PIN" { pins++ } pins < 100' $(LEF_COMPARE_REFERENCE) >$(LEF_BAD_DIR)/cut.lef
	@$(call lef_rejects,cut,$(LEF_BAD_DIR)/cut.lef,2,FAIL, .*ends inside)
	@sed '0,/^ *USE SIGNAL ;/s//    USE SIGNAL ;\n    SPARE 1 ;/' $(LEF_COMPARE_REFERENCE) >$(LEF_BAD_DIR)/unparsed.lef
	@$(call lef_rejects,unparsed,$(LEF_BAD_DIR)/unparsed.lef,2,FAIL, .*unparsed statement SPARE)
	@echo "lef-compare-bad: PASS, every faulty copy rejected"

# Release 1.4: the list of spare cells and their ties in a level's placed or
# routed DEF, checked for how they are tied off, for metal-only changes
SPARE_DEF  ?= build/fpe_tile/fpe_tile.def
SPARE_LIST ?= build/fpe_tile/fpe_tile_spares.tsv
SPARE_LEF  ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spare_list := python3 scripts/spare_list.py

.PHONY: spare-list spare-list-bad

spare-list:
	@$(call require_files,spare-list,$(SPARE_DEF) $(SPARE_LEF))
	@$(spare_list) --def $(SPARE_DEF) --lef $(SPARE_LEF) --output $(SPARE_LIST)

# Cases that the list must reject: a spare output on a net, a tie with nine
# loads and a spare input on no net (exit code 1 with the fault named), and a
# copy of the good case with an unparsable component (exit code 2). The good
# case must pass first and give exactly its expected list.
SPARE_CASES   := tests/cases/spares
SPARE_BAD_DIR := $(CHECKS_DIR)/spare_list_bad

# $(call spare_rejects,CASE,DEF,EXIT CODE,LINE)
spare_rejects = status=0; $(spare_list) --def $(2) --lef $(SPARE_LEF) --output $(SPARE_BAD_DIR)/$(1).tsv \
	  >$(SPARE_BAD_DIR)/$(1).txt 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q '$(4)' $(SPARE_BAD_DIR)/$(1).txt || [ -e $(SPARE_BAD_DIR)/$(1).tsv ]; then \
	  cat $(SPARE_BAD_DIR)/$(1).txt; echo "spare-list-bad $(1): FAIL, not rejected as it must be (exit code $$status)"; exit 1; \
	fi; \
	grep -m 2 '$(4)' $(SPARE_BAD_DIR)/$(1).txt; echo "spare-list-bad $(1): rejected with exit code $$status"

spare-list-bad:
	@$(call require_files,spare-list-bad,$(SPARE_LEF) $(addprefix $(SPARE_CASES)/,good.def good.tsv \
	  output_on_net.def tie_nine_loads.def untied_input.def))
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@$(spare_list) --def $(SPARE_CASES)/good.def --lef $(SPARE_LEF) --output $(SPARE_BAD_DIR)/good.tsv \
	  >$(SPARE_BAD_DIR)/good.txt 2>&1 || { cat $(SPARE_BAD_DIR)/good.txt; echo "spare-list-bad: FAIL, the good case is rejected"; exit 1; }
	@cmp $(SPARE_CASES)/good.tsv $(SPARE_BAD_DIR)/good.tsv \
	  || { echo "spare-list-bad: FAIL, the good case's list is not $(SPARE_CASES)/good.tsv"; exit 1; }
	@tail -n 1 $(SPARE_BAD_DIR)/good.txt

	@$(call spare_rejects,output_on_net,$(SPARE_CASES)/output_on_net.def,1,^FAIL open output: spare_control_0_nand2_1_0 Y is on net)
	@$(call spare_rejects,tie_nine_loads,$(SPARE_CASES)/tie_nine_loads.def,1,^FAIL tie fanout: net spare_control_0_tielow_0 .* 9 loads)
	@$(call spare_rejects,untied_input,$(SPARE_CASES)/untied_input.def,1,^FAIL tied input: spare_control_0_nand2_1_1 B is on no net)
	@sed 's/^\( *- spare_control_0_nand2_1_0 .*\) + PLACED /\1 + PLACE /' $(SPARE_CASES)/good.def >$(SPARE_BAD_DIR)/unparsed.def
	@! cmp -s $(SPARE_CASES)/good.def $(SPARE_BAD_DIR)/unparsed.def || { echo "spare-list-bad: no component to spoil"; exit 1; }
	@$(call spare_rejects,unparsed,$(SPARE_BAD_DIR)/unparsed.def,2,^FAIL input: .*cannot parse COMPONENTS line)
	@echo "spare-list-bad: PASS, every faulty case rejected"

# Reports that the listed misses must reject, each against its row in a
# pending list of the cases: figures worse than their bounds on both
# floorplan checks and on the route overflow, a tile figure under the window
# that the row lists a miss over, a FAIL line without a figure, a row without
# a bound, and a bound on gcell edges for a line that counts none. Reports at
# the listed figures must pass first.
LISTED_CASES   := tests/cases
LISTED_BAD_DIR := $(CHECKS_DIR)/listed_misses_bad
listed_misses  = python3 scripts/listed_misses.py --status 1 --pending $(LISTED_CASES)/listed_misses_$(or $(4),pending) \
	--key $(3) --report $(LISTED_CASES)/listed_misses_$(2).txt >$(LISTED_BAD_DIR)/$(1).txt 2>&1

# $(call listed_passes,NAME,CASE,KEY)
listed_passes = $(listed_misses) \
	  || { cat $(LISTED_BAD_DIR)/$(1).txt; echo "listed-misses-bad $(1): FAIL, the listed figure is rejected"; exit 1; }; \
	grep -h '^LISTED MISS' $(LISTED_BAD_DIR)/$(1).txt; echo "listed-misses-bad $(1): passes as it must"

# $(call listed_rejects,NAME,CASE,KEY,PENDING,LINE)
listed_rejects = status=0; $(listed_misses) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(5)' $(LISTED_BAD_DIR)/$(1).txt; then \
	  cat $(LISTED_BAD_DIR)/$(1).txt; echo "listed-misses-bad $(1): FAIL, not rejected as it must be (exit code $$status)"; exit 1; \
	fi; \
	grep -m 2 '$(5)' $(LISTED_BAD_DIR)/$(1).txt; echo "listed-misses-bad $(1): rejected with exit code $$status"

.PHONY: listed-misses-bad
listed-misses-bad:
	@$(call require_files,listed-misses-bad,$(addprefix $(LISTED_CASES)/listed_misses_,pending unbounded_pending \
	  $(addsuffix .txt,tile_listed tile_worse tile_under top_listed top_worse overflow_listed overflow_edges_listed \
	  overflow_worse overflow_unparsed)))
	@rm -rf $(LISTED_BAD_DIR) && mkdir -p $(LISTED_BAD_DIR)
	@$(call listed_passes,tile_listed,tile_listed,floorplan_check-fpe_tile)
	@$(call listed_passes,top_listed,top_listed,floorplan_check-fpe_top_150)
	@$(call listed_passes,overflow_listed,overflow_listed,route_overflow-fpe_top_base3)
	@$(call listed_passes,overflow_edges_listed,overflow_edges_listed,route_overflow-fpe_top_base2)

	@$(call listed_rejects,tile_worse,tile_worse,floorplan_check-fpe_tile,,^FAIL listed misses: utilization: 51.52%.* worse than the bound of at most 51.37%)
	@$(call listed_rejects,tile_under,tile_under,floorplan_check-fpe_tile,,^FAIL listed misses: utilization: 49.31%.* under the target of 50.0%)
	@$(call listed_rejects,top_worse,top_worse,floorplan_check-fpe_top_150,,^FAIL listed misses: utilization: 54.6%.* worse than the bound of at most 54.4%)
	@$(call listed_rejects,overflow_worse,overflow_worse,route_overflow-fpe_top_base3,,^FAIL listed misses: top_tree: 412 tracks of overflow on 388 gcell edges.* worse than the bound of at most 2 tracks)
	@$(call listed_rejects,overflow_unparsed,overflow_unparsed,route_overflow-fpe_top_base3,,^FAIL listed misses: top_tree: no overflow figure in its FAIL line)
	@$(call listed_rejects,unbounded,overflow_listed,route_overflow-fpe_top_base3,unbounded_pending,^FAIL listed misses: top_tree: its row opens with no bound)
	@$(call listed_rejects,edges_uncounted,overflow_listed,route_overflow-fpe_top_base2,,^FAIL listed misses: top_tree: 2 tracks of overflow.* counts no gcell edges for the bound of at most 2 tracks on 2 gcell edges)
	@echo "listed-misses-bad: PASS, every listed figure passes and every faulty case is rejected"
