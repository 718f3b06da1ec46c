# Hand-off views of both levels, gathered in one folder with their checksums

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

handoff_tile := $(addprefix $(TILE_DIR)/,fpe_tile.gds fpe_tile.lef fpe_tile.v fpe_tile.def) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/fpe_tile_$(corner).lib $(TILE_DIR)/fpe_tile_$(corner).spef) \
	$(TILE_SDC)
handoff_top := $(addprefix $(TOP_DIR)/,fpe_top.gds fpe_top.lef fpe_top.v fpe_top.def) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/fpe_top_$(corner).lib $(TOP_DIR)/fpe_top_$(corner).spef) \
	$(TOP_SDC)

# An empty or missing view stops the target.
.PHONY: handoff
handoff: $(handoff_tile) $(handoff_top)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/fpe_tile $(HANDOFF_DIR)/fpe_top
	for file in $(handoff_tile); do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	for file in $(handoff_top); do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	cp $(handoff_tile) $(HANDOFF_DIR)/fpe_tile/
	cp $(handoff_top) $(HANDOFF_DIR)/fpe_top/
	cd $(HANDOFF_DIR) && md5sum fpe_tile/* fpe_top/* >MANIFEST.md5
	@echo "handoff: $$(wc -l <$(HANDOFF_DIR)/MANIFEST.md5) files in $(HANDOFF_DIR), commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
