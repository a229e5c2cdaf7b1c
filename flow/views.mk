# Hand-off views and flat timing

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Parasitics of each corner
# The OpenRCX rules of the kit hold one nominal model, so each corner is
# extracted with it and scaled. Sign-off extracts slow with the maximum and
# fast with the minimum RC, about 11% either side of nominal, and the factors
# follow it.
HANDOFF_RCX_RULES = $(RCX_RULES)
HANDOFF_RC_SCALES = $(VIEW_RC_SCALES)

# Views that a level takes from elsewhere, the LEF first. The tile's LEF and
# Liberty come from block_views.tcl, and the top was built with them.
hist_tile_HANDOFF_COPIES = $(TILE_VIEWS)/hist_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/hist_tile_$(corner).lib)
moorhen_hist_HANDOFF_COPIES =

# Views of one level: $(call handoff,LEVEL,SUFFIX)
# The set is rewritten whenever the content of the final database, its GDS,
# the copied views or the scripts change.
define handoff
$(1)_HANDOFF = $(HANDOFF)/$(1)
$(1)_HANDOFF_OWN = $(if $($(1)_HANDOFF_COPIES),0,1)
$(1)_HANDOFF_FILES = $(1).gds $(1).lef $(1).v $(1)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
$(1)_HANDOFF_RUN = $$($(1)_SETTINGS) WORK_HOME=$(HANDOFF)/work/$(1) RUN_SCRIPT=$(SCRIPTS)/level_views.tcl \
  VIEW_ODB=$(BUILD)/$(1)/final.odb VIEW_DIR=$$($(1)_HANDOFF) VIEW_RCX_RULES=$(HANDOFF_RCX_RULES) \
  VIEW_RC_SCALES="$(HANDOFF_RC_SCALES)" VIEW_LIBERTY=$$($(1)_HANDOFF_OWN) VIEW_LEF=$$($(1)_HANDOFF_OWN)

$$($(1)_HANDOFF)/inputs.sha: $(BUILD)/$(1)/final.odb $(firstword $($(1)_HANDOFF_COPIES)) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $$($(1)_HANDOFF_COPIES) \
	  $(SCRIPTS)/level_views.tcl $(SCRIPTS)/flow_constraints.tcl $(wildcard $(ROOT)/flow/$(1)/flow.sdc) \
	  $(foreach mode,$(HANDOFF_MODES),$(ROOT)/flow/$(1)/$(mode).sdc) \
	  --text "$(HANDOFF_CORNERS) $(HANDOFF_MODES) $(HANDOFF_RC_SCALES)"

$$($(1)_HANDOFF)/manifest.txt: $$($(1)_HANDOFF)/inputs.sha
	$(if $($(1)_HANDOFF_COPIES),test "$(TILE_VIEW_SOURCE)" = 6_final || \
	  { echo "views: the tile's LEF and Liberty must come from 6_final and not from $(TILE_VIEW_SOURCE)"; exit 1; })
	cd $$($(1)_HANDOFF) && rm -f manifest.txt $$($(1)_HANDOFF_FILES)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,$(1),run,$$($(1)_HANDOFF_RUN) VIEW_STEP=corner CORNERS=$$$$corner RUN_LOG_NAME_STEM=views_$$$$corner); \
	done
	$(call orfs,$(1),run,$$($(1)_HANDOFF_RUN) VIEW_STEP=netlist CORNERS=slow RUN_LOG_NAME_STEM=views_netlist)
	for mode in $(HANDOFF_MODES); do \
	  $(call orfs,$(1),run,$$($(1)_HANDOFF_RUN) VIEW_STEP=mode VIEW_MODE=$$$$mode \
	    VIEW_SDC=$(ROOT)/flow/$(1)/$$$$mode.sdc CORNERS="$(HANDOFF_CORNERS)" RUN_LOG_NAME_STEM=views_$$$$mode); \
	done
	cp $(BUILD)/$(1)/final.gds $$($(1)_HANDOFF)/$(1).gds
	$(if $($(1)_HANDOFF_COPIES),cp $($(1)_HANDOFF_COPIES) $$($(1)_HANDOFF)/)
	cd $$($(1)_HANDOFF) && sha256sum $$($(1)_HANDOFF_FILES) > manifest.txt.tmp && mv manifest.txt.tmp manifest.txt
	@echo "views: $(1) written to $$($(1)_HANDOFF)"

.PHONY: handoff-$(2)
handoff-$(2): $$($(1)_HANDOFF)/manifest.txt
endef

$(eval $(call handoff,hist_tile,tile))
$(eval $(call handoff,moorhen_hist,top))

.PHONY: handoff
handoff: handoff-tile handoff-top

# Flat timing of the top over the four tile copies, one session for each
# corner and mode, from the hand-off netlists and parasitics
FLAT_OUT ?= $(BUILD)/flat
FLAT_JOBS ?= 4
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_LIBERTY = --liberty slow=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty slow=$(SRAM_LIBS)_slow_1p08V_125C.lib \
  --liberty fast=$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  --liberty fast=$(SRAM_LIBS)_fast_1p32V_m55C.lib
FLAT_RUN = $(PYTHON) $(ROOT)/tests/flat/run.py $(FLAT_LIBERTY) --jobs $(FLAT_JOBS) \
  --top-netlist $(HANDOFF)/moorhen_hist/moorhen_hist.v --top-spef $(HANDOFF)/moorhen_hist/moorhen_hist_{corner}.spef \
  --block-netlist $(HANDOFF)/hist_tile/hist_tile.v --block-spef $(HANDOFF)/hist_tile/hist_tile_{corner}.spef

.PHONY: check-flat-timing check-flat-timing-broken
check-flat-timing: $(HANDOFF)/hist_tile/manifest.txt $(HANDOFF)/moorhen_hist/manifest.txt
	$(FLAT_RUN) --out $(FLAT_OUT) \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(ROOT)/flow/moorhen_hist/$(mode).sdc)

# Run the functional constraints with the pixel clock tightened to 5 ns,
# which must fail the check on setup
check-flat-timing-broken: $(HANDOFF)/hist_tile/manifest.txt $(HANDOFF)/moorhen_hist/manifest.txt
	mkdir -p $(FLAT_OUT)/broken
	if $(FLAT_RUN) --out $(FLAT_OUT)/broken --corner slow \
	  --sdc func=$(ROOT)/tests/cases/flat/func_pixel_5ns.sdc | tee $(FLAT_OUT)/broken/run.txt; then \
	  echo "flat_timing: FAIL the 5 ns copy passed"; exit 1; fi
	grep -q "^flat_timing: FAIL slow func setup WNS -" $(FLAT_OUT)/broken/run.txt
	@echo "flat_timing: the 5 ns copy fails as it must"
