# Checks of the hand-off views

HANDOFF_CHECKS_OUT ?= $(BUILD)/handoff_checks
HANDOFF_CHECK_SCRIPTS = $(ROOT)/flow/checks
HANDOFF_CASES = $(ROOT)/tests/cases/handoff
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-handoff-liberty check-handoff-liberty-broken check-handoff-lef check-handoff-lef-broken

# Cell libraries of each corner of the tile's views
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_CELL_LIBS = \
  --lib slow=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib slow=$(HANDOFF_SRAM_LIB)_slow_1p08V_125C.lib \
  --lib typ=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lib typ=$(HANDOFF_SRAM_LIB)_typ_1p20V_25C.lib \
  --lib fast=$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib --lib fast=$(HANDOFF_SRAM_LIB)_fast_1p32V_m55C.lib

# Tile Liberty against the routed tile, extracted and scaled as sign-off
# scales it, one OpenROAD session a corner
HANDOFF_LIBERTY_RUN = $(PYTHON) $(HANDOFF_CHECK_SCRIPTS)/handoff_liberty.py $(HANDOFF_CELL_LIBS) \
  --odb $(BUILD)/hist_tile/final.odb --rules $(RCX_RULES) --scales "$(VIEW_RC_SCALES)" \
  --flow-sdc $(SCRIPTS)/flow_constraints.tcl --mode-sdc $(ROOT)/flow/hist_tile/func.sdc --threads $(NUM_CORES)

check-handoff-liberty: $(TILE_VIEWS)/hist_tile.lef
	$(HANDOFF_LIBERTY_RUN) --out $(HANDOFF_CHECKS_OUT)/liberty \
	  $(foreach corner,slow typ fast,--view $(corner)=$(TILE_VIEWS)/hist_tile_$(corner).lib)

# The tile's slow view with the rising setup of pix_rst_n lowered by 1 ns,
# which must fail on that figure alone
HANDOFF_LOWERED_LIB = $(HANDOFF_CHECKS_OUT)/liberty_broken/hist_tile_slow_setup_lowered.lib
check-handoff-liberty-broken: $(TILE_VIEWS)/hist_tile.lef
	mkdir -p $(HANDOFF_CHECKS_OUT)/liberty_broken
	$(PYTHON) $(HANDOFF_CASES)/lower_setup.py $(TILE_VIEWS)/hist_tile_slow.lib $(HANDOFF_LOWERED_LIB) pix_rst_n
	if $(HANDOFF_LIBERTY_RUN) --out $(HANDOFF_CHECKS_OUT)/liberty_broken \
	  --view slow=$(HANDOFF_LOWERED_LIB) | tee $(HANDOFF_CHECKS_OUT)/liberty_broken/run.txt; then \
	  echo "handoff_liberty: FAIL the lowered setup passed"; exit 1; fi
	grep -q "^handoff_liberty: slow miss: setup pix_rst_n rise: " $(HANDOFF_CHECKS_OUT)/liberty_broken/run.txt
	grep -q "^handoff_liberty: FAIL slow 1 of " $(HANDOFF_CHECKS_OUT)/liberty_broken/run.txt
	@echo "handoff_liberty: the lowered setup fails as it must"

# Top LEF against the pin shapes, labels and boundary of its GDS
HANDOFF_LEF_RUN = $(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_CHECK_SCRIPTS)/handoff_lef.py \
  --gds $(BUILD)/moorhen_hist/final.gds --layer-map $(PLATFORM_DIR)/sg13g2.map

check-handoff-lef: $(HANDOFF)/moorhen_hist/manifest.txt
	$(HANDOFF_LEF_RUN) --lef $(HANDOFF)/moorhen_hist/moorhen_hist.lef

# A copy of the top's LEF with mcu_irq moved by 0.48 um and scan_out[9]
# left out, which must fail on both
check-handoff-lef-broken: $(BUILD)/moorhen_hist/final.odb
	mkdir -p $(HANDOFF_CHECKS_OUT)/lef_broken
	if $(HANDOFF_LEF_RUN) --lef $(HANDOFF_CASES)/moorhen_hist_pin_moved.lef \
	  | tee $(HANDOFF_CHECKS_OUT)/lef_broken/run.txt; then \
	  echo "handoff_lef: FAIL the doctored LEF passed"; exit 1; fi
	grep -q "^handoff_lef: miss: mcu_irq Metal2 " $(HANDOFF_CHECKS_OUT)/lef_broken/run.txt
	grep -q "^handoff_lef: miss: scan_out\[9\] has GDS pin shapes and no LEF pin" $(HANDOFF_CHECKS_OUT)/lef_broken/run.txt
	@echo "handoff_lef: the doctored LEF fails as it must"
