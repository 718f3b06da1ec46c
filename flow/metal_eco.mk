# Metal-only ECO on a routed top

METAL_ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) TOP_SDC="constraints/fpe_top.sdc" \
	TILE_LEF=$(B2_TILE_DIR)/fpe_tile.lef TILE_LIB=$(B2_TILE_DIR)/fpe_tile_slow.lib \
	TILE_FAST_LIB=$(B2_TILE_DIR)/fpe_tile_fast.lib TILE_GDS=$(B2_TILE_DIR)/fpe_tile.gds \
	LAYOUT_HOOK_DIR=$(LAYOUT_HOOK_DIR)

metal_eco_inputs := flow/metal_eco/1_reconnect.tcl flow/top/common.tcl $(LAYOUT_HOOKS) constraints/fpe_top.sdc \
	$(B2_TILE_DIR)/fpe_tile_slow.lib $(B2_TILE_DIR)/fpe_tile_fast.lib $(B2_TILE_DIR)/fpe_tile.gds

# $(call metal_eco,NAME,FOLDER,START DATABASE,CHANGE FILE)
define metal_eco
$(eval $(call content_stamp,metal-eco-$(1),$(metal_eco_inputs) $(3) $(4),$(TOP_PNR_VERSION)))
$(2)/1_reconnect.odb: $(STAMPS)/metal-eco-$(1).md5
	@mkdir -p $(2)/logs
	@start=$$$$(date +%s); \
	if ! $(METAL_ECO_ENV) METAL_ECO_START_DB=$(3) METAL_ECO_DIR=$(2) METAL_ECO_CHANGES=$(4) \
	  $(PNR) -exit flow/metal_eco/1_reconnect.tcl >$(2)/logs/1_reconnect.log 2>&1; then \
	  tail -n 20 $(2)/logs/1_reconnect.log; echo "metal eco $(1) failed, see $(2)/logs/1_reconnect.log"; exit 1; \
	fi; \
	grep -h "^metal eco" $(2)/logs/1_reconnect.log; \
	echo "metal eco $(1): $$$$(( $$$$(date +%s) - start )) s"

$(2)/fpe_top.def $(2)/fpe_top.v $(2)/fpe_top.gds: $(2)/1_reconnect.odb
$(foreach corner,slow typ fast,$(2)/fpe_top_$(corner).spef): $(2)/1_reconnect.odb
endef

# The trial: two spare inverters put into one net of the second base's top
TRIAL_DIR := $(BUILD)/fpe_top_trial
$(eval $(call metal_eco,trial,$(TRIAL_DIR),$(B2_TOP_DIR)/12_finish.odb,tests/cases/metal_eco_trial.tsv))

.PHONY: trial-eco signoff-trial
trial-eco: $(TRIAL_DIR)/fpe_top.def $(TRIAL_DIR)/fpe_top.v $(TRIAL_DIR)/fpe_top.gds \
	$(foreach corner,slow typ fast,$(TRIAL_DIR)/fpe_top_$(corner).spef)

# The trial's own sign-off: frozen against the base's routed top, equivalence,
# routing, antennas, DRC and LVS, in a partial run of its own
signoff-trial: trial-eco
	$(SIGNOFF) run signoff/fpe_top_trial.toml --only frozen,equiv,routing,antenna,drc,lvs --out $(BUILD)/signoff/trial
