# Hand-off views of both levels, gathered from the routed layouts with their checksums and sign-off verdicts

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_LEVELS := fpe_tile fpe_top
HANDOFF_REPORTS ?= $(BUILD)/signoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# A level that is not signed off on exactly these files stops the hand-off.
# HANDOFF_UNSIGNED=1 lets it stand, and its manifest then says UNSIGNED.
HANDOFF_UNSIGNED ?= 0

# A level whose views come from a variant's configuration, as LEVEL=NAME:FOLDER
# (release 1.2's top: fpe_top=fpe_top-eco1:build/fpe_top_eco1)
HANDOFF_VARIANTS ?=

# A grade's constraints and designs stand under names with a suffix (_150)
HANDOFF_GRADE ?=

# Views of each level, from its routed layout
handoff_from_fpe_tile := $(TILE_DIR)
handoff_from_fpe_top := $(TOP_DIR)
handoff_db_fpe_tile := $(TILE_DIR)/10_finish.odb
handoff_db_fpe_top := $(TOP_DIR)/12_finish.odb
handoff_chains_fpe_tile := 4
handoff_chains_fpe_top := 19
handoff_views = $(addprefix $(handoff_from_$(1))/,$(1).gds $(1).lef $(1).v $(1).def \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))
handoff_made = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc) $(HANDOFF_WORK)/$(1)/$(1)_scan.txt
handoff_files = $(call handoff_views,$(1)) $(call handoff_made,$(1)) $(HANDOFF_EXTRA_$(1))

# Liberty of each corner, as the views were written
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff_libs_fpe_tile_$(corner) := \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(tile_corner_$(corner)).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff_libs_fpe_top_$(corner) := \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(top_cell_$(corner)).lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(top_sram_$(corner)).lib $(TILE_DIR)/fpe_tile_$(corner).lib))

# One timing session on the routed level with all corners loaded.
# $(call handoff_session,LEVEL,ROLE,LOG,ENVIRONMENT)
handoff_session = HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_SPEF=$(handoff_from_$(1))/$(1)_CORNER.spef \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(handoff_libs_$(1)_$(corner))") \
	HANDOFF_SDC_ROLE=$(2) $(4) $(PNR) -exit scripts/handoff_sdc.tcl >$(3) 2>&1 \
	|| { tail -n 20 $(3); echo "handoff: FAIL, $(1) session $(2), see $(3)"; exit 1; }

# SDC of one level and mode with the helper's port delays resolved, read
# back without the helper and held to the source's slack at every endpoint
define handoff_sdc
$(eval $(call content_stamp,handoff-sdc-$(1)-$(2),scripts/handoff_sdc.tcl scripts/handoff_sdc_compare.py \
  constraints/$(1)$(HANDOFF_GRADE)_$(2).sdc constraints/$(1)$(HANDOFF_GRADE).sdc constraints/$(1).sdc $(SDC_HELPER) $(handoff_db_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_from_$(1))/$(1)_$(corner).spef $(handoff_libs_$(1)_$(corner))),$(TOP_PNR_VERSION)))
$(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc: $(STAMPS)/handoff-sdc-$(1)-$(2).md5
	rm -rf $(HANDOFF_WORK)/$(1)/$(2) $$@ && mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	$(call handoff_session,$(1),write,$(HANDOFF_WORK)/$(1)/$(2)/write.log,HANDOFF_SDC_SOURCE=constraints/$(1)$(HANDOFF_GRADE)_$(2).sdc \
	  HANDOFF_SDC_OUTPUT=$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/$(2)/source)
	$(call handoff_session,$(1),read,$(HANDOFF_WORK)/$(1)/$(2)/read.log,\
	  HANDOFF_SDC_WRITTEN=$(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/$(2)/written)
	python3 scripts/handoff_sdc_compare.py --name "$(1) $(2)" --sdc $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc \
	  --source constraints/$(1)$(HANDOFF_GRADE)_$(2).sdc --source-slacks $(HANDOFF_WORK)/$(1)/$(2)/source \
	  --written-slacks $(HANDOFF_WORK)/$(1)/$(2)/written >$(HANDOFF_WORK)/$(1)/$(2)/compare.txt \
	  || { cat $(HANDOFF_WORK)/$(1)/$(2)/compare.txt; exit 1; }
	cat $(HANDOFF_WORK)/$(1)/$(2)/compare.txt
	cp $(HANDOFF_WORK)/$(1)/$(2)/$(1)_$(2).sdc $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Scan description of each level, from the stitch's record and the routed netlist
$(TILE_DIR)/scan_chains.txt: $(TILE_DIR)/5_scan_stitch.odb

handoff_scan_fpe_tile :=
handoff_scan_fpe_top := --tile-record $(TILE_DIR)/scan_chains.txt --tile-netlist $(TILE_DIR)/fpe_tile.v

define handoff_scan
$(HANDOFF_WORK)/$(1)/$(1)_scan.txt: scripts/scan_description.py scripts/scan_trace.py designs/$(1)$(HANDOFF_GRADE).json \
  $(handoff_from_$(1))/scan_chains.txt $(handoff_from_$(1))/$(1).v $(TILE_DIR)/scan_chains.txt $(TILE_DIR)/fpe_tile.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc)
	python3 scripts/scan_description.py --level $(1) --record $(handoff_from_$(1))/scan_chains.txt \
	  --netlist $(handoff_from_$(1))/$(1).v --chains $(handoff_chains_$(1)) $(handoff_scan_$(1)) --design designs/$(1)$(HANDOFF_GRADE).json \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc) --output $$@ \
	  >$(HANDOFF_WORK)/$(1)/scan.txt || { cat $(HANDOFF_WORK)/$(1)/scan.txt; exit 1; }
	cat $(HANDOFF_WORK)/$(1)/scan.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_scan,$(level))))

# Checks of the gathered views
handoff_check = python3 scripts/handoff_check.py
handoff_checks = \
	$(handoff_check) tile-lef --lef $(HANDOFF_DIR)/fpe_tile/fpe_tile.lef --def $(HANDOFF_DIR)/fpe_tile/fpe_tile.def && \
	$(handoff_check) top-lef --lef $(HANDOFF_DIR)/fpe_top/fpe_top.lef --def $(HANDOFF_DIR)/fpe_top/fpe_top.def \
	  --platform $(PLATFORM_DIR) && \
	$(HANDOFF_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_DIR)/fpe_tile/fpe_tile.gds --top fpe_tile && \
	$(HANDOFF_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_DIR)/fpe_top/fpe_top.gds --top fpe_top \
	  --cell fpe_tile=4 --cell RM_IHPSG13_1P_256x64_c2_bm_bist=8 && \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(handoff_check) view --lib $(HANDOFF_DIR)/fpe_tile/fpe_tile_$(corner).lib --log $(TILE_DIR)/logs/views_$(corner).log \
	    --corner $(corner) --libraries 1 && \
	  $(handoff_check) view --lib $(HANDOFF_DIR)/fpe_top/fpe_top_$(corner).lib --log $(handoff_from_fpe_top)/logs/views_$(corner).log \
	    --corner $(corner) --libraries 3 &&) true

# Pin tables of the integration notes, generated from each level's abstract.
# The hand-off stops when the committed table no longer matches the abstract.
.PHONY: pin-tables
pin_table = python3 scripts/pin_table.py --lef $(handoff_from_$(1))/$(1).lef --macro $(1) \
	--source "the LEF abstract of $(1) (make pin-tables)" --output $(2)
pin-tables: $(TILE_DIR)/fpe_tile.lef $(TOP_DIR)/fpe_top.lef
	$(foreach level,$(HANDOFF_LEVELS),$(call pin_table,$(level),doc/$(level)_pins.rst) &&) true

handoff_pin_tables = $(foreach level,$(HANDOFF_LEVELS),$(call pin_table,$(level),$(HANDOFF_WORK)/$(level)_pins.rst) >/dev/null && \
	{ cmp -s $(HANDOFF_WORK)/$(level)_pins.rst doc/$(level)_pins.rst \
	  && echo "PASS pin table: doc/$(level)_pins.rst matches the abstract" \
	  || echo "FAIL pin table: doc/$(level)_pins.rst does not match the abstract; run make pin-tables"; } &&) true

handoff_results := $(HANDOFF_WORK)/checks.txt $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/scan.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(mode)/compare.txt))

# handoff-views builds every view; handoff gathers them, checks them and
# writes the manifest, which holds each level to its sign-off report.
.PHONY: handoff handoff-views handoff-bad
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff: handoff-views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
	  test -s $$file || { echo "handoff: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_files,$(level)) $(HANDOFF_DIR)/$(level)/ &&) true
	{ $(handoff_checks) && $(handoff_pin_tables); } >$(HANDOFF_WORK)/checks.txt 2>&1 || { cat $(HANDOFF_WORK)/checks.txt; exit 1; }
	cat $(HANDOFF_WORK)/checks.txt
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --reports $(HANDOFF_REPORTS) \
	  $(addprefix --checks ,$(handoff_results)) --allow-unsigned $(HANDOFF_UNSIGNED) $(addprefix --variant ,$(HANDOFF_VARIANTS)) \
	  --output $(HANDOFF_DIR)/MANIFEST.txt --sums $(HANDOFF_DIR)/SHA256SUMS

# Faulty inputs
# Each check and generator of the hand-off must fail by itself, with the line
# given, on: an SDC without its reference pins and one that reads the helper;
# a stitch record one flop long and a shift mode at the functional period; a
# tile abstract that closes Metal5 and a top abstract that closes the notch;
# the tile's GDS given as the top's; a view session that read a second
# corner; sign-off reports that are missing, of verdict FAIL, of another GDS
# or unreadable; and a failed check, even where an unsigned hand-off is
# allowed. An unsigned hand-off must stand with HANDOFF_UNSIGNED=1.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
comma := ,

# $(call handoff_rejects,NAME,COMMAND,LOG,LINE)
handoff_rejects = status=0; $(2) >$(3) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q -- '$(4)' $(3); then \
	  cat $(3); echo "handoff-bad: FAIL, $(1) was not rejected (exit code $$status)"; exit 1; \
	fi; \
	grep -m 2 -- '$(4)' $(3); echo "handoff-bad: $(1) rejected as it must be"

handoff_bad_manifest = python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --reports $(1) \
	--allow-unsigned $(2) --output $(HANDOFF_BAD)/$(3)_MANIFEST.txt --sums $(HANDOFF_BAD)/$(3)_SHA256SUMS $(4)

handoff-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@grep -q reference_pin $(HANDOFF_WORK)/fpe_tile/fpe_tile_func.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_WORK)/fpe_tile/fpe_tile_func.sdc >$(HANDOFF_BAD)/unreferenced.sdc
	@! grep -q reference_pin $(HANDOFF_BAD)/unreferenced.sdc
	$(call handoff_session,fpe_tile,read,$(HANDOFF_BAD)/unreferenced_read.log,\
	  HANDOFF_SDC_WRITTEN=$(HANDOFF_BAD)/unreferenced.sdc HANDOFF_SLACKS=$(HANDOFF_BAD)/unreferenced)
	@$(call handoff_rejects,SDC without reference pins,python3 scripts/handoff_sdc_compare.py --name "fpe_tile func" \
	  --sdc $(HANDOFF_BAD)/unreferenced.sdc --source constraints/fpe_tile_func.sdc \
	  --source-slacks $(HANDOFF_WORK)/fpe_tile/func/source --written-slacks $(HANDOFF_BAD)/unreferenced,\
	  $(HANDOFF_BAD)/unreferenced.txt,endpoints differ)
	{ cat $(HANDOFF_WORK)/fpe_tile/fpe_tile_func.sdc; echo "source $(SDC_HELPER)"; } >$(HANDOFF_BAD)/helper.sdc
	@$(call handoff_rejects,SDC that reads the helper,python3 scripts/handoff_sdc_compare.py --name "fpe_tile func" \
	  --sdc $(HANDOFF_BAD)/helper.sdc --source constraints/fpe_tile_func.sdc \
	  --source-slacks $(HANDOFF_WORK)/fpe_tile/func/source --written-slacks $(HANDOFF_WORK)/fpe_tile/func/written,\
	  $(HANDOFF_BAD)/helper.txt,needs the sign-off helper)
	awk '$$2 == 2 { $$6 += 1 } { print }' $(TILE_DIR)/scan_chains.txt >$(HANDOFF_BAD)/scan_chains_long.txt
	@$(call handoff_rejects,stitch record one flop long,python3 scripts/scan_description.py --level fpe_tile \
	  --record $(HANDOFF_BAD)/scan_chains_long.txt --netlist $(TILE_DIR)/fpe_tile.v --chains 4 --design designs/fpe_tile.json \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_WORK)/fpe_tile/fpe_tile_$(mode).sdc) \
	  --output $(HANDOFF_BAD)/long_scan.txt,$(HANDOFF_BAD)/long.txt,chain 2: 1174 flops traced in the netlist$(comma) 1175 in)
	sed 's/-period 40.000000/-period 7.500000/' $(HANDOFF_WORK)/fpe_tile/fpe_tile_shift.sdc >$(HANDOFF_BAD)/shift_fast.sdc
	@$(call handoff_rejects,shift at the functional period,python3 scripts/scan_description.py --level fpe_tile \
	  --record $(TILE_DIR)/scan_chains.txt --netlist $(TILE_DIR)/fpe_tile.v --chains 4 --design designs/fpe_tile.json \
	  --sdc func=$(HANDOFF_WORK)/fpe_tile/fpe_tile_func.sdc --sdc shift=$(HANDOFF_BAD)/shift_fast.sdc \
	  --sdc capture=$(HANDOFF_WORK)/fpe_tile/fpe_tile_capture.sdc --output $(HANDOFF_BAD)/fast_scan.txt,\
	  $(HANDOFF_BAD)/shift_fast.txt,shift clocks ck_core at 7.5 ns)
	awk '{ print } /^  OBS/ { print "    LAYER Metal5 ;"; print "     RECT  0 0 627.84 1787.94 ;" }' \
	  $(HANDOFF_DIR)/fpe_tile/fpe_tile.lef >$(HANDOFF_BAD)/fpe_tile_metal5.lef
	@$(call handoff_rejects,tile abstract closing Metal5,$(handoff_check) tile-lef --lef $(HANDOFF_BAD)/fpe_tile_metal5.lef \
	  --def $(HANDOFF_DIR)/fpe_tile/fpe_tile.def,$(HANDOFF_BAD)/fpe_tile_metal5.txt,obstructions on Metal5)
	awk '{ print } /^  OBS/ { print "    LAYER Metal5 ;"; print "     RECT  100 100 200 200 ;" }' \
	  $(HANDOFF_DIR)/fpe_top/fpe_top.lef >$(HANDOFF_BAD)/fpe_top_notch.lef
	@$(call handoff_rejects,top abstract closing the notch,$(handoff_check) top-lef --lef $(HANDOFF_BAD)/fpe_top_notch.lef \
	  --def $(HANDOFF_DIR)/fpe_top/fpe_top.def --platform $(PLATFORM_DIR),\
	  $(HANDOFF_BAD)/fpe_top_notch.txt,FAIL abstract: .*obstructions in the notch on Metal5)
	@$(call handoff_rejects,tile GDS as the top's,$(HANDOFF_PYTHON) scripts/handoff_check.py gds \
	  --gds $(HANDOFF_DIR)/fpe_tile/fpe_tile.gds --top fpe_top --cell fpe_tile=4,$(HANDOFF_BAD)/gds.txt,not fpe_top alone)
	{ cat $(TILE_DIR)/logs/views_slow.log; \
	  echo "read $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(tile_corner_fast).lib generated-by: unknown"; } >$(HANDOFF_BAD)/views_slow.log
	@$(call handoff_rejects,view session with a second corner,$(handoff_check) view \
	  --lib $(HANDOFF_DIR)/fpe_tile/fpe_tile_slow.lib --log $(HANDOFF_BAD)/views_slow.log --corner slow --libraries 2,\
	  $(HANDOFF_BAD)/views_slow.txt,slow view.s session read sg13g2_stdcell_fast)
	@$(call handoff_rejects,missing reports,$(call handoff_bad_manifest,$(HANDOFF_BAD)/no_reports,0,missing),\
	  $(HANDOFF_BAD)/missing.txt,fpe_tile not signed off: there is no sign-off report)
	@status=0; $(call handoff_bad_manifest,$(HANDOFF_BAD)/no_reports,1,unsigned) >$(HANDOFF_BAD)/unsigned.txt 2>&1 \
	  || status=$$?; cat $(HANDOFF_BAD)/unsigned.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^status: UNSIGNED' $(HANDOFF_BAD)/unsigned_MANIFEST.txt \
	    || ! grep -q '^  fpe_top: UNSIGNED' $(HANDOFF_BAD)/unsigned_MANIFEST.txt; then \
	    echo "handoff-bad: FAIL, the allowed unsigned hand-off did not stand as UNSIGNED (exit code $$status)"; exit 1; \
	  fi; \
	  grep '^status' $(HANDOFF_BAD)/unsigned_MANIFEST.txt; echo "handoff-bad: unsigned hand-off stands as UNSIGNED"
	mkdir -p $(addprefix $(HANDOFF_BAD)/,$(foreach case,fail other broken,$(foreach level,$(HANDOFF_LEVELS),$(case)/$(level))))
	$(foreach case,fail other broken,cp $(HANDOFF_REPORTS)/fpe_top/report.json $(HANDOFF_BAD)/$(case)/fpe_top/ &&) true
	sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(HANDOFF_REPORTS)/fpe_tile/report.json >$(HANDOFF_BAD)/fail/fpe_tile/report.json
	sed 's|"build/fpe_tile/fpe_tile.gds": "[0-9a-f]*"|"build/fpe_tile/fpe_tile.gds": "0123456789abcdef"|' \
	  $(HANDOFF_REPORTS)/fpe_tile/report.json >$(HANDOFF_BAD)/other/fpe_tile/report.json
	head -c 2000 $(HANDOFF_REPORTS)/fpe_tile/report.json >$(HANDOFF_BAD)/broken/fpe_tile/report.json
	@$(call handoff_rejects,verdict FAIL,$(call handoff_bad_manifest,$(HANDOFF_BAD)/fail,0,fail),\
	  $(HANDOFF_BAD)/fail.txt,the verdict is SIGNOFF FAIL)
	@$(call handoff_rejects,report of another GDS,$(call handoff_bad_manifest,$(HANDOFF_BAD)/other,0,other),\
	  $(HANDOFF_BAD)/other.txt,build/fpe_tile/fpe_tile.gds is not the file it judged)
	@$(call handoff_rejects,unreadable report,$(call handoff_bad_manifest,$(HANDOFF_BAD)/broken,0,broken),\
	  $(HANDOFF_BAD)/broken.txt,is unreadable)
	{ cat $(HANDOFF_WORK)/checks.txt; echo "FAIL top-lef: obstructions in the notch"; } >$(HANDOFF_BAD)/checks_failed.txt
	@$(call handoff_rejects,failed check with an allowed unsigned hand-off,$(call handoff_bad_manifest,\
	  $(HANDOFF_REPORTS),1,checks,--checks $(HANDOFF_BAD)/checks_failed.txt),$(HANDOFF_BAD)/checks.txt,holds a line that is no PASS)
