# fpe_top layout stages

TOP_DIR := build/fpe_top
TOP_NETLIST ?= $(TOP_DIR)/synth/fpe_top.v
TOP_FLOW_SDC ?= constraints/fpe_top.sdc
TILE_LEF ?= build/fpe_tile/fpe_tile.lef
TILE_LIB ?= build/fpe_tile/fpe_tile_slow.lib
TILE_FAST_LIB ?= build/fpe_tile/fpe_tile_fast.lib
TILE_GDS ?= build/fpe_tile/fpe_tile.gds
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_PNR_VERSION := $(call tool_version,$(firstword $(PNR)))

TOP_GRADE_SETTINGS ?=
# A grade's edge pins may come from another release's abstract
TOP_PIN_REFERENCE ?=
# A later base adds spare cells after the detailed placement
TOP_SPARES ?=
TOP_PLACED := $(if $(TOP_SPARES),7s_spares,7_detail_place)
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) \
	TOP_SDC="$(TOP_FLOW_SDC)" TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) LAYOUT_HOOK_DIR=$(LAYOUT_HOOK_DIR) \
	TOP_GRADE_SETTINGS="$(TOP_GRADE_SETTINGS)" TOP_PIN_REFERENCE=$(TOP_PIN_REFERENCE) \
	TOP_PLACED_DB=$(TOP_DIR)/$(TOP_PLACED).odb TOP_SPARES=$(TOP_SPARES)

# From the clock tree on, the stages time the slow and fast corners together.
TOP_CORNERS_ENV = TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_GDS=$(TILE_GDS)

# Each stage reads the database of the one before and reruns only when the
# content stamp of its inputs changes. $(1) is the stage's script name, $(2)
# more of its environment.
top_stage = @mkdir -p $(TOP_DIR)/logs; \
	start=$$(date +%s); \
	if ! $(TOP_ENV) $(2) $(PNR) -exit flow/top/$(1).tcl >$(TOP_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(TOP_DIR)/logs/$(1).log; echo "fpe_top $(1) failed, see $(TOP_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "fpe_top $(1): $$(( $$(date +%s) - start )) s"

top_views := flow/top/common.tcl $(TILE_LIB) $(TOP_GRADE_SETTINGS)
top_floorplan_inputs := flow/top/1_floorplan.tcl $(LAYOUT_HOOKS) flow/outline.tcl flow/scan_swap.tcl $(top_views) $(TILE_LEF) $(TOP_NETLIST)
top_macro_pins_inputs := flow/top/2_macro_pins.tcl $(LAYOUT_HOOKS) flow/outline.tcl $(top_views) $(TOP_DIR)/1_floorplan.odb $(TOP_PIN_REFERENCE)
top_scan_swap_inputs := flow/top/3_scan_swap.tcl $(LAYOUT_HOOKS) flow/scan_swap.tcl $(top_views) $(TOP_DIR)/2_macro_pins.odb
top_power_grid_inputs := flow/top/4_power_grid.tcl $(LAYOUT_HOOKS) $(top_views) $(TOP_DIR)/3_scan_swap.odb
top_global_place_inputs := flow/top/5_global_place.tcl $(LAYOUT_HOOKS) $(top_views) $(TOP_DIR)/4_power_grid.odb $(TOP_FLOW_SDC)
top_scan_stitch_inputs := flow/top/6_scan_stitch.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl $(top_views) $(TOP_DIR)/5_global_place.odb
top_detail_place_inputs := flow/top/7_detail_place.tcl $(LAYOUT_HOOKS) $(top_views) $(TOP_DIR)/6_scan_stitch.odb $(TOP_FLOW_SDC)
top_spares_inputs := flow/top/7s_spares.tcl flow/spares.tcl $(TOP_SPARES) $(top_views) $(TOP_DIR)/7_detail_place.odb
top_global_route_inputs := flow/top/8_global_route.tcl $(LAYOUT_HOOKS) $(top_views) $(TOP_DIR)/$(TOP_PLACED).odb $(TOP_FLOW_SDC)
top_corner_views := $(top_views) $(TILE_FAST_LIB)
top_cts_inputs := flow/top/9_cts.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(TOP_DIR)/8_global_route.odb $(TOP_FLOW_SDC) $(SDC_HELPER)
top_route_inputs := flow/top/10_global_route.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(TOP_DIR)/9_cts.odb $(TOP_FLOW_SDC)
top_detail_route_inputs := flow/top/11_detail_route.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(TOP_DIR)/10_global_route.odb $(TOP_FLOW_SDC)
top_hold_eco_inputs := flow/top/11b_hold_eco.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(TOP_DIR)/11_detail_route.odb $(TOP_FLOW_SDC)
top_antenna_check_inputs := flow/top/11c_antenna_check.tcl $(TILE_LEF) $(TOP_DIR)/11b_hold_eco.def
top_finish_inputs := flow/top/12_finish.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(TOP_DIR)/11b_hold_eco.odb $(TOP_FLOW_SDC) $(TILE_GDS) \
	$(STAMPS)/top-antenna-check.pass
top_abstract_inputs := flow/top/abstract.tcl $(LAYOUT_HOOKS) $(top_views) $(TOP_DIR)/12_finish.odb

$(eval $(call content_stamp,top-floorplan,$(top_floorplan_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/1_floorplan.odb: $(STAMPS)/top-floorplan.md5
	$(call top_stage,1_floorplan)
# The floorplan stage also writes the sizes that later stages source
$(TOP_DIR)/floorplan_sizes.tcl: $(TOP_DIR)/1_floorplan.odb

$(eval $(call content_stamp,top-macro-pins,$(top_macro_pins_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/2_macro_pins.odb: $(STAMPS)/top-macro-pins.md5
	$(call top_stage,2_macro_pins)

$(eval $(call content_stamp,top-scan-swap,$(top_scan_swap_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/3_scan_swap.odb: $(STAMPS)/top-scan-swap.md5
	$(call top_stage,3_scan_swap)

$(eval $(call content_stamp,top-power-grid,$(top_power_grid_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/4_power_grid.odb: $(STAMPS)/top-power-grid.md5
	$(call top_stage,4_power_grid)

$(eval $(call content_stamp,top-global-place,$(top_global_place_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/5_global_place.odb: $(STAMPS)/top-global-place.md5
	$(call top_stage,5_global_place)

$(eval $(call content_stamp,top-scan-stitch,$(top_scan_stitch_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/6_scan_stitch.odb: $(STAMPS)/top-scan-stitch.md5
	$(call top_stage,6_scan_stitch)

$(eval $(call content_stamp,top-detail-place,$(top_detail_place_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/7_detail_place.odb: $(STAMPS)/top-detail-place.md5
	$(call top_stage,7_detail_place)

$(eval $(call content_stamp,top-spares,$(top_spares_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/7s_spares.odb: $(STAMPS)/top-spares.md5
	$(call top_stage,7s_spares)
$(TOP_DIR)/7s_spares.def: $(TOP_DIR)/7s_spares.odb

$(eval $(call content_stamp,top-global-route,$(top_global_route_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/8_global_route.odb: $(STAMPS)/top-global-route.md5
	$(call top_stage,8_global_route)

$(eval $(call content_stamp,top-cts,$(top_cts_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/9_cts.odb: $(STAMPS)/top-cts.md5
	$(call top_stage,9_cts,$(TOP_CORNERS_ENV))

$(eval $(call content_stamp,top-final-global-route,$(top_route_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/10_global_route.odb: $(STAMPS)/top-final-global-route.md5
	$(call top_stage,10_global_route,$(TOP_CORNERS_ENV))

$(eval $(call content_stamp,top-detail-route,$(top_detail_route_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/11_detail_route.odb: $(STAMPS)/top-detail-route.md5
	$(call top_stage,11_detail_route,$(TOP_CORNERS_ENV))

$(eval $(call content_stamp,top-hold-eco,$(top_hold_eco_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/11b_hold_eco.odb: $(STAMPS)/top-hold-eco.md5
	$(call top_stage,11b_hold_eco,$(TOP_CORNERS_ENV))

# OpenROAD checks the repaired top's antennas from its DEF and LEFs, as sign-off
# reads them, and the finish waits for that check.
$(TOP_DIR)/11b_hold_eco.def: $(TOP_DIR)/11b_hold_eco.odb
$(eval $(call content_stamp,top-antenna-check,$(top_antenna_check_inputs),$(call tool_version,$(OPENROAD))))
$(STAMPS)/top-antenna-check.pass: $(STAMPS)/top-antenna-check.md5
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(TOP_ENV) $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/11c_antenna_check.tcl \
	  >$(TOP_DIR)/logs/11c_antenna_check.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/11c_antenna_check.log; exit 1; }
	@grep -h "antenna check:" $(TOP_DIR)/logs/11c_antenna_check.log
	touch $@

$(eval $(call content_stamp,top-finish,$(top_finish_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/12_finish.odb: $(STAMPS)/top-finish.md5
	$(call top_stage,12_finish,$(TOP_CORNERS_ENV))

$(TOP_DIR)/7_detail_place.def $(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/7_detail_place.odb
$(TOP_DIR)/fpe_top.def $(TOP_DIR)/fpe_top.v $(TOP_DIR)/fpe_top.gds: $(TOP_DIR)/12_finish.odb
$(foreach corner,slow typ fast,$(TOP_DIR)/fpe_top_$(corner).spef): $(TOP_DIR)/12_finish.odb

# abstract of the routed top
$(eval $(call content_stamp,top-abstract,$(top_abstract_inputs),$(TOP_PNR_VERSION)))
$(TOP_DIR)/fpe_top.lef: $(STAMPS)/top-abstract.md5
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) TOP_ABSTRACT_DB=$(TOP_DIR)/12_finish.odb $(PNR) -exit flow/top/abstract.tcl \
	  >$(TOP_DIR)/logs/abstract.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/abstract.log; exit 1; }

# Timing views of the routed top, one session and one Liberty file a corner,
# with the tile's view, the cells and the SRAMs of that corner and the top's
# parasitics of that corner. As for the tile, the SDC drops the ports'
# driving cells, and the mode is the functional one.
TOP_VIEW_SDC := $(TOP_DIR)/views/fpe_top_views.sdc
TOP_CORNERS := slow typ fast
top_cell_slow := slow_1p08V_125C
top_cell_typ := typ_1p20V_25C
top_cell_fast := fast_1p32V_m40C
top_sram_slow := slow_1p08V_125C
top_sram_typ := typ_1p20V_25C
top_sram_fast := fast_1p32V_m55C

$(TOP_VIEW_SDC): $(TOP_FLOW_SDC) constraints/fpe_top.sdc
	@mkdir -p $(@D)
	{ echo "set sdc_mode func"; grep -h '^set core_period' $(TOP_FLOW_SDC); \
	  grep -v '^[[:space:]]*set_driving_cell' constraints/fpe_top.sdc; } >$@
	@! grep -q set_driving_cell $@

define top_view
$(eval $(call content_stamp,top-view-$(1),flow/top/views.tcl $(TOP_DIR)/12_finish.odb $(TOP_DIR)/fpe_top_$(1).spef \
  $(TOP_VIEW_SDC) $(SDC_HELPER) $(dir $(TILE_LIB))fpe_tile_$(1).lib,$(TOP_PNR_VERSION)))
$(TOP_DIR)/fpe_top_$(1).lib: $(STAMPS)/top-view-$(1).md5
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) TOP_VIEW_SDC=$(TOP_VIEW_SDC) TOP_VIEW_CORNER=$(1) TOP_CELL_CORNER=$(top_cell_$(1)) \
	  TOP_SRAM_CORNER=$(top_sram_$(1)) TOP_VIEW_TILE_LIB=$(dir $(TILE_LIB))fpe_tile_$(1).lib \
	  TOP_VIEW_SPEF=$(TOP_DIR)/fpe_top_$(1).spef TOP_VIEW=$$@ \
	  $(PNR) -exit flow/top/views.tcl >$(TOP_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view,$(corner))))

# pictures of the placed and the routed top; the router draws none
$(eval $(call content_stamp,top-picture,flow/top/image.tcl $(TOP_DIR)/7_detail_place.def $(TILE_LEF),$(call tool_version,$(OPENROAD))))
$(TOP_DIR)/fpe_top_placed.png: $(STAMPS)/top-picture.md5
	@mkdir -p $(TOP_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) TOP_IMAGE_DEF=$(TOP_DIR)/7_detail_place.def \
	  TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/image.tcl >$(TOP_DIR)/logs/image.log 2>&1

$(eval $(call content_stamp,top-routed-picture,flow/top/image.tcl $(TOP_DIR)/fpe_top.def $(TILE_LEF),$(call tool_version,$(OPENROAD))))
$(TOP_DIR)/fpe_top_routed.png: $(STAMPS)/top-routed-picture.md5
	@mkdir -p $(TOP_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) TOP_IMAGE_DEF=$(TOP_DIR)/fpe_top.def \
	  TOP_IMAGE=$@ TOP_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/image.tcl >$(TOP_DIR)/logs/image_routed.log 2>&1

top_check = python3 scripts/check_top_floorplan.py --platform $(PLATFORM_DIR) --tile-lef $(TILE_LEF) \
	--scripts flow/top --abstract $(TOP_DIR)/fpe_top.lef

.PHONY: top-floorplan top-place top-route top-final top-abstract top-views top-picture top-check top-check-bad FORCE
top-floorplan: $(TOP_DIR)/4_power_grid.odb
top-place: $(TOP_DIR)/7_detail_place.odb
top-route: $(TOP_DIR)/8_global_route.odb
top-final: $(TOP_DIR)/fpe_top.def $(TOP_DIR)/fpe_top.v $(TOP_DIR)/fpe_top.gds $(TOP_DIR)/fpe_top.lef \
	$(foreach corner,slow typ fast,$(TOP_DIR)/fpe_top_$(corner).spef)
top-abstract: $(TOP_DIR)/fpe_top.lef
top-views: $(TOP_DIR)/fpe_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/fpe_top_$(corner).lib)
top-picture: $(TOP_DIR)/fpe_top_placed.png $(TOP_DIR)/fpe_top_routed.png
# A failed item passes only while it stands in signoff/pending as a listed
# miss, and a listed item that passes fails the target.
TOP_CHECK_KEY ?= floorplan_check-fpe_top
top-check: $(TOP_DIR)/$(TOP_PLACED).def $(TOP_DIR)/fpe_top.lef
	$(top_check) --def $(TOP_DIR)/$(TOP_PLACED).def >$(TOP_DIR)/floorplan_check.txt; \
	  status=$$?; cat $(TOP_DIR)/floorplan_check.txt; \
	  python3 scripts/listed_misses.py --key $(TOP_CHECK_KEY) --report $(TOP_DIR)/floorplan_check.txt --status $$status

# The check must fail on a placed top whose tiles are flipped.
top-check-bad: $(TOP_DIR)/7_detail_place.def $(TOP_DIR)/fpe_top.lef
	sed '/^COMPONENTS/,/^END COMPONENTS/{/fpe_tile/{s/ N ;$$/ FS ;/}}' $(TOP_DIR)/7_detail_place.def >$(TOP_DIR)/bad_orientation.def
	! $(top_check) --def $(TOP_DIR)/bad_orientation.def
FORCE:
