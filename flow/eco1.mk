# fpe_top ECO 1 (release 1.2): stages on release 1.1's routed top
#
# cones: the reference netlist's cones of the new registers and changed
# outputs, as a patch for the routed database (scripts/eco_cones.py)
# 1_eco: cells in, dead logic out, clock leaves, scan splice, legal placement
# 2_route: slew, setup and hold repair, incremental global and detailed route
# 3_finish: fill, DEF, netlist, GDS and parasitics by corner

ECO_DIR := $(BUILD)/fpe_top_eco1
ECO_START_DB := $(TOP_DIR)/12_finish.odb
ECO_ROUTED_NETLIST := $(TOP_DIR)/fpe_top.v
ECO_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

ECO_ENV = $(TOP_ENV) $(TOP_CORNERS_ENV) ECO_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START_DB) \
	ECO_PATCH=$(ECO_DIR)/eco_patch.tcl ECO_START_CELLS=$(ECO_DIR)/start_cells.txt ECO_START_NETS=$(ECO_DIR)/start_nets.txt

eco_stage = @mkdir -p $(ECO_DIR)/logs; \
	start=$$(date +%s); \
	if ! $(ECO_ENV) $(PNR) -exit flow/eco1/$(1).tcl >$(ECO_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(ECO_DIR)/logs/$(1).log; echo "fpe_top eco1 $(1) failed, see $(ECO_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "fpe_top eco1 $(1): $$(( $$(date +%s) - start )) s"

eco_cones_inputs := scripts/eco_cones.py $(ECO1_NET) $(TOP_NET) $(ECO_ROUTED_NETLIST) $(TILE_LEF) $(ECO_SRAM_LEF) \
	$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
eco_1_inputs := flow/eco1/1_eco.tcl flow/top/common.tcl flow/scan_swap.tcl $(LAYOUT_HOOKS) $(top_views) \
	$(ECO_START_DB) $(ECO_DIR)/eco_patch.tcl
eco_2_inputs := flow/eco1/2_route.tcl flow/top/common.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(ECO_DIR)/1_eco.odb \
	$(TOP_FLOW_SDC)
eco_3_inputs := flow/eco1/3_finish.tcl flow/top/common.tcl $(LAYOUT_HOOKS) $(top_corner_views) $(ECO_DIR)/2_route.odb \
	$(TOP_FLOW_SDC) $(TILE_GDS)

$(eval $(call content_stamp,eco1-cones,$(eco_cones_inputs),))
$(ECO_DIR)/eco_patch.tcl: $(STAMPS)/eco1-cones.md5
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $(ECO1_NET) --old-netlist $(TOP_NET) --routed $(ECO_ROUTED_NETLIST) \
	  --top fpe_top --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(ECO_SRAM_LEF) --lef $(TILE_LEF) \
	  --output ahb_hrdata --prefix eco1_ --tcl $@ --report $(ECO_DIR)/eco_cones.txt

$(eval $(call content_stamp,eco1-place,$(eco_1_inputs),$(TOP_PNR_VERSION)))
$(ECO_DIR)/1_eco.odb: $(STAMPS)/eco1-place.md5
	$(call eco_stage,1_eco)

$(ECO_DIR)/start_cells.txt $(ECO_DIR)/start_nets.txt $(ECO_DIR)/1_eco_fill.tcl $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/1_eco.odb

$(eval $(call content_stamp,eco1-route,$(eco_2_inputs),$(TOP_PNR_VERSION)))
$(ECO_DIR)/2_route.odb: $(STAMPS)/eco1-route.md5
	$(call eco_stage,2_route)

$(eval $(call content_stamp,eco1-finish,$(eco_3_inputs) $(ECO_DIR)/1_eco_fill.tcl,$(TOP_PNR_VERSION)))
$(ECO_DIR)/3_finish.odb: $(STAMPS)/eco1-finish.md5
	$(call eco_stage,3_finish)

$(ECO_DIR)/fpe_top.def $(ECO_DIR)/fpe_top.v $(ECO_DIR)/fpe_top.gds: $(ECO_DIR)/3_finish.odb
$(foreach corner,slow typ fast,$(ECO_DIR)/fpe_top_$(corner).spef): $(ECO_DIR)/3_finish.odb

# Abstract and timing views of the ECO'd top, by release 1.1's scripts, which
# read the finished database as 12_finish.odb of their folder
ECO_VIEW_DIR := $(ECO_DIR)/views
$(ECO_VIEW_DIR)/12_finish.odb: $(ECO_DIR)/3_finish.odb $(TOP_DIR)/floorplan_sizes.tcl
	@mkdir -p $(@D)
	cp $(TOP_DIR)/floorplan_sizes.tcl $(@D)/
	cp $< $@

$(eval $(call content_stamp,eco1-abstract,flow/top/abstract.tcl $(LAYOUT_HOOKS) $(top_views) $(ECO_VIEW_DIR)/12_finish.odb,$(TOP_PNR_VERSION)))
$(ECO_DIR)/fpe_top.lef: $(STAMPS)/eco1-abstract.md5
	@mkdir -p $(ECO_DIR)/logs
	$(TOP_ENV) TOP_DIR=$(ECO_VIEW_DIR) TOP_ABSTRACT_DB=$(ECO_VIEW_DIR)/12_finish.odb $(PNR) -exit flow/top/abstract.tcl \
	  >$(ECO_DIR)/logs/abstract.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/abstract.log; exit 1; }
	cp $(ECO_VIEW_DIR)/fpe_top.lef $@

define eco_view
$(eval $(call content_stamp,eco1-view-$(1),flow/top/views.tcl $(ECO_VIEW_DIR)/12_finish.odb $(ECO_DIR)/fpe_top_$(1).spef \
  $(TOP_VIEW_SDC) $(SDC_HELPER) $(dir $(TILE_LIB))fpe_tile_$(1).lib,$(TOP_PNR_VERSION)))
$(ECO_DIR)/fpe_top_$(1).lib: $(STAMPS)/eco1-view-$(1).md5
	@mkdir -p $(ECO_DIR)/logs
	$(TOP_ENV) TOP_DIR=$(ECO_VIEW_DIR) TOP_VIEW_SDC=$(TOP_VIEW_SDC) TOP_VIEW_CORNER=$(1) TOP_CELL_CORNER=$(top_cell_$(1)) \
	  TOP_SRAM_CORNER=$(top_sram_$(1)) TOP_VIEW_TILE_LIB=$(dir $(TILE_LIB))fpe_tile_$(1).lib \
	  TOP_VIEW_SPEF=$(ECO_DIR)/fpe_top_$(1).spef TOP_VIEW=$$@ \
	  $(PNR) -exit flow/top/views.tcl >$(ECO_DIR)/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(TOP_CORNERS),$(eval $(call eco_view,$(corner))))

# Pictures of the ECO'd top
$(eval $(call content_stamp,eco1-picture,flow/top/image.tcl $(ECO_DIR)/fpe_top.def $(TILE_LEF),$(call tool_version,$(OPENROAD))))
$(ECO_DIR)/fpe_top_routed.png: $(STAMPS)/eco1-picture.md5
	@mkdir -p $(ECO_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) TOP_IMAGE_DEF=$(ECO_DIR)/fpe_top.def \
	  TOP_IMAGE=$@ TOP_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/image.tcl >$(ECO_DIR)/logs/image_routed.log 2>&1

.PHONY: eco1-layout eco1-views eco1-picture
eco1-layout: $(ECO_DIR)/fpe_top.def $(ECO_DIR)/fpe_top.v $(ECO_DIR)/fpe_top.gds \
	$(foreach corner,slow typ fast,$(ECO_DIR)/fpe_top_$(corner).spef)
eco1-views: $(ECO_DIR)/fpe_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_DIR)/fpe_top_$(corner).lib)
eco1-picture: $(ECO_DIR)/fpe_top_routed.png

# The configuration's [frozen] exceptions, from the ECO's record; the check
# fails while the committed list and the record differ
.PHONY: eco1-except eco1-except-check
eco1-except: $(ECO_DIR)/1_eco.odb
	python3 scripts/eco_frozen_except.py --record $(ECO_DIR)/reports/1_eco.txt --output signoff/fpe_top_eco1.frozen.toml
eco1-except-check: $(ECO_DIR)/1_eco.odb
	python3 scripts/eco_frozen_except.py --record $(ECO_DIR)/reports/1_eco.txt --output signoff/fpe_top_eco1.frozen.toml --check
