# Metal-only ECO on a routed top: spare cells joined by wiring alone
#
# 1_reconnect: the spares into the chosen net, incremental global and detailed
# route of the touched nets, then DEF, netlist, GDS and parasitics by corner.
# The trial runs on a copy of the second base's routed top.

METAL_ECO_START_DB ?= $(B2_TOP_DIR)/12_finish.odb
METAL_ECO_DIR      ?= $(BUILD)/fpe_top_trial
METAL_ECO_NET      ?= u_ahb_regs/_056_
METAL_ECO_SPARES   ?= spare_regs_0_inv_2_0 spare_regs_0_inv_2_1

METAL_ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) TOP_SDC="constraints/fpe_top.sdc" \
	TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef TILE_LIB=$(B2_TILE_DIR)/fpe_tile_slow.lib \
	TILE_FAST_LIB=$(B2_TILE_DIR)/fpe_tile_fast.lib TILE_GDS=$(B2_TILE_DIR)/fpe_tile.gds \
	LAYOUT_HOOK_DIR=$(LAYOUT_HOOK_DIR) METAL_ECO_START_DB=$(METAL_ECO_START_DB) METAL_ECO_DIR=$(METAL_ECO_DIR) \
	METAL_ECO_NET='$(METAL_ECO_NET)' METAL_ECO_SPARES='$(METAL_ECO_SPARES)'

metal_eco_inputs := flow/metal_eco/1_reconnect.tcl flow/top/common.tcl $(LAYOUT_HOOKS) constraints/fpe_top.sdc \
	$(METAL_ECO_START_DB) $(B2_TILE_DIR)/fpe_tile_slow.lib $(B2_TILE_DIR)/fpe_tile_fast.lib $(B2_TILE_DIR)/fpe_tile.gds

$(eval $(call content_stamp,metal-eco-reconnect,$(metal_eco_inputs),$(TOP_PNR_VERSION) $(METAL_ECO_NET) $(METAL_ECO_SPARES)))
$(METAL_ECO_DIR)/1_reconnect.odb: $(STAMPS)/metal-eco-reconnect.md5
	@mkdir -p $(METAL_ECO_DIR)/logs
	@start=$$(date +%s); \
	if ! $(METAL_ECO_ENV) $(PNR) -exit flow/metal_eco/1_reconnect.tcl >$(METAL_ECO_DIR)/logs/1_reconnect.log 2>&1; then \
	  tail -n 20 $(METAL_ECO_DIR)/logs/1_reconnect.log; echo "metal eco 1_reconnect failed, see $(METAL_ECO_DIR)/logs/1_reconnect.log"; exit 1; \
	fi; \
	grep -h "^metal eco" $(METAL_ECO_DIR)/logs/1_reconnect.log; \
	echo "metal eco 1_reconnect: $$(( $$(date +%s) - start )) s"

$(METAL_ECO_DIR)/fpe_top.def $(METAL_ECO_DIR)/fpe_top.v $(METAL_ECO_DIR)/fpe_top.gds: $(METAL_ECO_DIR)/1_reconnect.odb
$(foreach corner,slow typ fast,$(METAL_ECO_DIR)/fpe_top_$(corner).spef): $(METAL_ECO_DIR)/1_reconnect.odb

.PHONY: trial-eco
trial-eco: $(METAL_ECO_DIR)/fpe_top.def $(METAL_ECO_DIR)/fpe_top.v $(METAL_ECO_DIR)/fpe_top.gds \
	$(foreach corner,slow typ fast,$(METAL_ECO_DIR)/fpe_top_$(corner).spef)

# The trial's own sign-off: frozen against the base's routed top, equivalence,
# routing, antennas, DRC and LVS, in a partial run of its own
.PHONY: signoff-trial
signoff-trial: trial-eco
	$(SIGNOFF) run signoff/fpe_top_trial.toml --only frozen,equiv,routing,antenna,drc,lvs --out $(BUILD)/signoff/trial
