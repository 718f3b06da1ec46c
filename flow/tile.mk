# fpe_tile layout stages

TILE_DIR := build/fpe_tile
TILE_NETLIST ?= $(TILE_DIR)/synth/fpe_tile.v
TILE_FLOW_SDC ?= constraints/fpe_tile.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_PNR_VERSION := $(call tool_version,$(firstword $(PNR)))

# A later base adds spare cells after the detailed placement, and may set
# some stages' values in a settings file
TILE_SPARES ?=
TILE_SETTINGS ?=
TILE_PLACED := $(if $(TILE_SPARES),6s_spares,6_detail_place)

TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(TILE_DIR) TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_FLOW_SDC) \
	LAYOUT_HOOK_DIR=$(LAYOUT_HOOK_DIR) TILE_PLACED_DB=$(TILE_DIR)/$(TILE_PLACED).odb TILE_SPARES=$(TILE_SPARES) \
	TILE_SETTINGS="$(TILE_SETTINGS)"

# Each stage reads the database of the one before and reruns only when the
# content stamp of its inputs changes. $(1) is the stage's script name.
tile_stage = @mkdir -p $(TILE_DIR)/logs; \
	start=$$(date +%s); \
	if ! $(TILE_ENV) $(PNR) -exit flow/tile/$(1).tcl >$(TILE_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(TILE_DIR)/logs/$(1).log; echo "fpe_tile $(1) failed, see $(TILE_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "fpe_tile $(1): $$(( $$(date +%s) - start )) s"

tile_floorplan_inputs := flow/tile/1_floorplan.tcl $(LAYOUT_HOOKS) flow/outline.tcl flow/scan_swap.tcl $(TILE_NETLIST) $(TILE_FLOW_SDC)
tile_scan_swap_inputs := flow/tile/2_scan_swap.tcl $(LAYOUT_HOOKS) flow/scan_swap.tcl $(TILE_DIR)/1_floorplan.odb
tile_power_grid_inputs := flow/tile/3_power_grid.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/2_scan_swap.odb
tile_global_place_inputs := flow/tile/4_global_place.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/3_power_grid.odb $(TILE_FLOW_SDC)
tile_scan_stitch_inputs := flow/tile/5_scan_stitch.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl $(TILE_DIR)/4_global_place.odb
tile_detail_place_inputs := flow/tile/6_detail_place.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/5_scan_stitch.odb $(TILE_FLOW_SDC)
tile_spares_inputs := flow/tile/6s_spares.tcl flow/spares.tcl $(TILE_SPARES) $(TILE_DIR)/6_detail_place.odb
tile_cts_inputs := flow/tile/7_cts.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/$(TILE_PLACED).odb $(TILE_FLOW_SDC) $(SDC_HELPER) $(TILE_SETTINGS)
tile_power_recovery_inputs := flow/tile/7b_power_recovery.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/7_cts.odb $(TILE_FLOW_SDC) $(SDC_HELPER)
tile_global_route_inputs := flow/tile/8_global_route.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/7b_power_recovery.odb $(TILE_FLOW_SDC)
tile_detail_route_inputs := flow/tile/9_detail_route.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/8_global_route.odb $(TILE_FLOW_SDC)
tile_finish_inputs := flow/tile/10_finish.tcl $(LAYOUT_HOOKS) $(TILE_DIR)/9_detail_route.odb $(TILE_FLOW_SDC)

$(eval $(call content_stamp,tile-floorplan,$(tile_floorplan_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/1_floorplan.odb: $(STAMPS)/tile-floorplan.md5
	$(call tile_stage,1_floorplan)

$(eval $(call content_stamp,tile-scan-swap,$(tile_scan_swap_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/2_scan_swap.odb: $(STAMPS)/tile-scan-swap.md5
	$(call tile_stage,2_scan_swap)

$(eval $(call content_stamp,tile-power-grid,$(tile_power_grid_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/3_power_grid.odb: $(STAMPS)/tile-power-grid.md5
	$(call tile_stage,3_power_grid)

$(eval $(call content_stamp,tile-global-place,$(tile_global_place_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/4_global_place.odb: $(STAMPS)/tile-global-place.md5
	$(call tile_stage,4_global_place)

$(eval $(call content_stamp,tile-scan-stitch,$(tile_scan_stitch_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/5_scan_stitch.odb: $(STAMPS)/tile-scan-stitch.md5
	$(call tile_stage,5_scan_stitch)

$(eval $(call content_stamp,tile-detail-place,$(tile_detail_place_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/6_detail_place.odb: $(STAMPS)/tile-detail-place.md5
	$(call tile_stage,6_detail_place)

$(eval $(call content_stamp,tile-spares,$(tile_spares_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/6s_spares.odb: $(STAMPS)/tile-spares.md5
	$(call tile_stage,6s_spares)

$(eval $(call content_stamp,tile-cts,$(tile_cts_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/7_cts.odb: $(STAMPS)/tile-cts.md5
	$(call tile_stage,7_cts)

$(eval $(call content_stamp,tile-power-recovery,$(tile_power_recovery_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/7b_power_recovery.odb: $(STAMPS)/tile-power-recovery.md5
	$(call tile_stage,7b_power_recovery)

$(eval $(call content_stamp,tile-global-route,$(tile_global_route_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/8_global_route.odb: $(STAMPS)/tile-global-route.md5
	$(call tile_stage,8_global_route)

$(eval $(call content_stamp,tile-detail-route,$(tile_detail_route_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/9_detail_route.odb: $(STAMPS)/tile-detail-route.md5
	$(call tile_stage,9_detail_route)

$(eval $(call content_stamp,tile-finish,$(tile_finish_inputs),$(TILE_PNR_VERSION)))
$(TILE_DIR)/10_finish.odb: $(STAMPS)/tile-finish.md5
	$(call tile_stage,10_finish)

$(TILE_DIR)/2_scan_swap.def: $(TILE_DIR)/2_scan_swap.odb
$(TILE_DIR)/6_detail_place.def $(TILE_DIR)/6_detail_place.v: $(TILE_DIR)/6_detail_place.odb
$(TILE_DIR)/6s_spares.def: $(TILE_DIR)/6s_spares.odb
$(TILE_DIR)/fpe_tile.def $(TILE_DIR)/fpe_tile.v $(TILE_DIR)/fpe_tile.gds $(TILE_DIR)/fpe_tile.lef: $(TILE_DIR)/10_finish.odb
$(foreach corner,slow typ fast,$(TILE_DIR)/fpe_tile_$(corner).spef): $(TILE_DIR)/10_finish.odb

# Timing views of the routed tile, one session and one Liberty file a corner,
# on that corner's parasitics. Their SDC drops the ports' driving cells,
# because the clock port's driving cell would otherwise be counted into every
# arc. The top drives the ports itself.
TILE_VIEW_SDC := $(TILE_DIR)/views/fpe_tile_views.sdc
TILE_CORNERS := slow typ fast
tile_corner_slow := slow_1p08V_125C
tile_corner_typ := typ_1p20V_25C
tile_corner_fast := fast_1p32V_m40C

$(TILE_VIEW_SDC): $(TILE_FLOW_SDC) constraints/fpe_tile.sdc
	@mkdir -p $(@D)
	{ $(if $(filter-out constraints/fpe_tile.sdc,$(TILE_FLOW_SDC)),grep -h '^set ' $(TILE_FLOW_SDC);) \
	  grep -v '^[[:space:]]*set_driving_cell' constraints/fpe_tile.sdc; } >$@
	@! grep -q set_driving_cell $@

define tile_view
$(eval $(call content_stamp,tile-view-$(1),flow/tile/views.tcl $(TILE_DIR)/10_finish.odb $(TILE_DIR)/fpe_tile_$(1).spef \
  $(TILE_VIEW_SDC) $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(tile_corner_$(1)).lib,$(TILE_PNR_VERSION)))
$(TILE_DIR)/fpe_tile_$(1).lib: $(STAMPS)/tile-view-$(1).md5
	@mkdir -p $(TILE_DIR)/logs
	$(TILE_ENV) TILE_VIEW_SDC=$(TILE_VIEW_SDC) TILE_CORNER=$(tile_corner_$(1)) TILE_VIEW=$$@ \
	  TILE_VIEW_SPEF=$(TILE_DIR)/fpe_tile_$(1).spef \
	  $(PNR) -exit flow/tile/views.tcl >$(TILE_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(TILE_CORNERS),$(eval $(call tile_view,$(corner))))

# pictures of the placed and the routed tile, drawn by KLayout since the router draws none
$(TILE_DIR)/fpe_tile_placed.png: flow/tile/picture.py $(TILE_DIR)/6_detail_place.def
$(TILE_DIR)/fpe_tile_routed.png: flow/tile/picture.py $(TILE_DIR)/fpe_tile.def
$(TILE_DIR)/fpe_tile_placed.png $(TILE_DIR)/fpe_tile_routed.png:
	@mkdir -p $(TILE_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(TILE_DIR) TILE_IMAGE_DEF=$(lastword $^) TILE_IMAGE=$@ \
	  klayout -zz -r flow/tile/picture.py >$(TILE_DIR)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/$(basename $(@F)).log; exit 1; }

TILE_CHECK_KEY ?= floorplan_check-fpe_tile
tile_check = python3 scripts/check_tile_floorplan.py --platform $(PLATFORM_DIR) --flow flow/tile \
	--floorplan-def $(TILE_DIR)/2_scan_swap.def

.PHONY: tile-floorplan tile-place tile-route tile-views tile-picture tile-check tile-check-bad FORCE
tile-floorplan: $(TILE_DIR)/3_power_grid.odb
tile-place: $(TILE_DIR)/6_detail_place.odb
tile-route: $(TILE_DIR)/10_finish.odb
tile-views: $(TILE_DIR)/fpe_tile.lef $(TILE_DIR)/fpe_tile.def $(TILE_DIR)/fpe_tile.gds $(TILE_DIR)/fpe_tile.v \
	$(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/fpe_tile_$(corner).lib)
tile-picture: $(TILE_DIR)/fpe_tile_placed.png $(TILE_DIR)/fpe_tile_routed.png
# A failed item passes only while it stands in signoff/pending as a listed
# miss, and a listed item that passes fails the target.
tile-check: $(TILE_DIR)/2_scan_swap.def $(TILE_DIR)/$(TILE_PLACED).def
	$(tile_check) --placed-def $(TILE_DIR)/$(TILE_PLACED).def >$(TILE_DIR)/floorplan_check.txt; \
	  status=$$?; cat $(TILE_DIR)/floorplan_check.txt; \
	  python3 scripts/listed_misses.py --key $(TILE_CHECK_KEY) --report $(TILE_DIR)/floorplan_check.txt \
	    --status $$status

# The check must fail on a placed tile with one node pin moved to the north
# edge, and on a shared outline wider than the tile was built for.
tile-check-bad: $(TILE_DIR)/2_scan_swap.def $(TILE_DIR)/6_detail_place.def
	awk '/^DIEAREA/ {top = $$8} /- nd_data\[0\] / {pin = 1} pin && /PLACED|FIXED/ {$$5 = top - 360; $$7 = "S"; pin = 0} {print}' \
	  $(TILE_DIR)/6_detail_place.def >$(TILE_DIR)/bad_pin_side.def
	$(tile_check) --placed-def $(TILE_DIR)/bad_pin_side.def >$(TILE_DIR)/bad_pin_side.txt; test $$? = 1
	grep '^FAIL pin side' $(TILE_DIR)/bad_pin_side.txt
	! python3 scripts/listed_misses.py --key $(TILE_CHECK_KEY) --report $(TILE_DIR)/bad_pin_side.txt --status 1
	head -n -1 $(TILE_DIR)/bad_pin_side.txt >$(TILE_DIR)/bad_cut_report.txt
	! python3 scripts/listed_misses.py --key $(TILE_CHECK_KEY) --report $(TILE_DIR)/bad_cut_report.txt --status 1
	awk '/^set tile_width_sites/ {$$3 += 100} {print}' flow/outline.tcl >$(TILE_DIR)/bad_outline.tcl
	$(tile_check) --placed-def $(TILE_DIR)/6_detail_place.def --outline $(TILE_DIR)/bad_outline.tcl \
	  >$(TILE_DIR)/bad_outline.txt; test $$? = 1
	grep '^FAIL width' $(TILE_DIR)/bad_outline.txt
FORCE:
