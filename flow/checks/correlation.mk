# Parasitics correlation and global route margins of the tile

CORRELATION_OUT ?= $(BUILD)/correlation
CORRELATION_CASES = $(ROOT)/tests/cases/correlation
CORRELATION_SCRIPTS = $(ROOT)/flow/checks
CORRELATION_RESULTS = $(call results,hist_tile)
CORRELATION_ODB = $(BUILD)/hist_tile/final.odb
RC_OUT = $(CORRELATION_OUT)/rc
MARGIN_OUT = $(CORRELATION_OUT)/margins

# The flow's layer RC, which the technology set-up writes, and the
# extraction rules
CORRELATION_LAYER_RC ?= $(BUILD)/kit/layer_rc.tcl
CORRELATION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Corners
CORRELATION_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
CORRELATION_LIBS_setup = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CORRELATION_SRAM_LIB)_slow_1p08V_125C.lib
CORRELATION_LIBS_hold = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CORRELATION_SRAM_LIB)_fast_1p32V_m55C.lib

# Constraints
CORRELATION_SDC = $(ROOT)/flow/scripts/flow_constraints.tcl $(ROOT)/flow/hist_tile/func.sdc
CORRELATION_ENV = MODE_SDC=$(ROOT)/flow/hist_tile/func.sdc FLOW_SDC=$(ROOT)/flow/scripts/flow_constraints.tcl

.PHONY: check-rc-correlation check-rc-correlation-broken check-margins check-margins-broken

# Extract the routed tile and list its 200 worst late paths
$(RC_OUT)/extracted_paths.tsv: $(CORRELATION_ODB) $(CORRELATION_SCRIPTS)/rc_correlation.tcl $(CORRELATION_SDC)
	mkdir -p $(RC_OUT)
	$(CORRELATION_ENV) CORRELATION_THREADS=$(NUM_CORES) CORRELATION_PARASITICS=extracted \
	  CORRELATION_ODB=$(CORRELATION_RESULTS)/6_final.odb CORRELATION_LIBS="$(CORRELATION_LIBS_setup)" \
	  CORRELATION_RULES=$(CORRELATION_RULES) CORRELATION_SPEF=$(RC_OUT)/extracted.spef \
	  CORRELATION_PATH_COUNT=200 CORRELATION_PATHS=$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/rc_correlation.tcl 2>&1 | tee $(RC_OUT)/extracted.log

# Estimate from the global route guides and time the same paths:
# $(call correlation_estimate,OUT,LAYER_RC)
define correlation_estimate
mkdir -p $(1)
$(CORRELATION_ENV) CORRELATION_THREADS=$(NUM_CORES) CORRELATION_PARASITICS=estimated \
  CORRELATION_ODB=$(CORRELATION_RESULTS)/6_final.odb CORRELATION_LIBS="$(CORRELATION_LIBS_setup)" \
  CORRELATION_BASE_RC=$(CORRELATION_LAYER_RC) CORRELATION_LAYER_RC=$(2) CORRELATION_SPEF=$(1)/estimated.spef \
  CORRELATION_PATH_COUNT=200 CORRELATION_PATHS_IN=$(RC_OUT)/extracted_paths.tsv CORRELATION_PATHS=$(1)/estimated_paths.tsv \
  openroad -no_init -exit $(CORRELATION_SCRIPTS)/rc_correlation.tcl 2>&1 | tee $(1)/estimated.log
endef

# Compare both: $(call correlation_compare,OUT,LAYER_RC)
define correlation_compare
$(PYTHON) $(CORRELATION_SCRIPTS)/rc_correlation.py --database $(CORRELATION_RESULTS)/6_final.odb \
  --extracted-spef $(RC_OUT)/extracted.spef --extracted-paths $(RC_OUT)/extracted_paths.tsv \
  --estimated-spef $(1)/estimated.spef --estimated-paths $(1)/estimated_paths.tsv \
  --layer-rc $(2) --rules $(CORRELATION_RULES) \
  --flow-config $(ROOT)/flow/common.mk $(ROOT)/flow/hist_tile/config.mk $(BUILD)/kit/setup.mk --out $(1)
endef

$(RC_OUT)/estimated_paths.tsv: $(RC_OUT)/extracted_paths.tsv $(CORRELATION_LAYER_RC)
	$(call correlation_estimate,$(RC_OUT),$(CORRELATION_LAYER_RC))

check-rc-correlation: $(RC_OUT)/estimated_paths.tsv $(CORRELATION_SCRIPTS)/rc_correlation.py
	$(call correlation_compare,$(RC_OUT),$(CORRELATION_LAYER_RC))

# Scale every layer capacitance by 1.5, which must fail the comparison
RC_BROKEN_OUT = $(CORRELATION_OUT)/rc_broken
$(RC_BROKEN_OUT)/estimated_paths.tsv: $(RC_OUT)/extracted_paths.tsv $(CORRELATION_LAYER_RC) \
  $(CORRELATION_CASES)/layer_rc_scaled.tcl
	$(call correlation_estimate,$(RC_BROKEN_OUT),$(CORRELATION_CASES)/layer_rc_scaled.tcl)

check-rc-correlation-broken: $(RC_BROKEN_OUT)/estimated_paths.tsv $(CORRELATION_SCRIPTS)/rc_correlation.py
	if $(call correlation_compare,$(RC_BROKEN_OUT),$(CORRELATION_CASES)/layer_rc_scaled.tcl) \
	  | tee $(RC_BROKEN_OUT)/run.txt; then \
	  echo "rc_correlation: FAIL the scaled layer RC passed"; exit 1; fi
	grep -q "^rc_correlation: FAIL total net capacitance" $(RC_BROKEN_OUT)/run.txt
	@echo "rc_correlation: the scaled layer RC fails as it must"

# Endpoint slacks after global routing with its estimate, one corner a session
$(MARGIN_OUT)/global_route_%.tsv: $(CORRELATION_ODB) $(CORRELATION_SCRIPTS)/margin_table.tcl $(CORRELATION_SDC) \
  $(CORRELATION_LAYER_RC)
	mkdir -p $(MARGIN_OUT)
	$(CORRELATION_ENV) MARGIN_THREADS=$(NUM_CORES) MARGIN_CHECK=$* MARGIN_PARASITICS=estimated \
	  MARGIN_ODB=$(CORRELATION_RESULTS)/5_1_grt.odb MARGIN_LIBS="$(CORRELATION_LIBS_$*)" \
	  MARGIN_LAYER_RC=$(CORRELATION_LAYER_RC) MARGIN_SLACKS=$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/margin_table.tcl 2>&1 | tee $(MARGIN_OUT)/global_route_$*.log

# Endpoint slacks of the final layout with the extracted parasitics
$(MARGIN_OUT)/final_%.tsv: $(RC_OUT)/extracted_paths.tsv $(CORRELATION_SCRIPTS)/margin_table.tcl $(CORRELATION_SDC)
	mkdir -p $(MARGIN_OUT)
	$(CORRELATION_ENV) MARGIN_THREADS=$(NUM_CORES) MARGIN_CHECK=$* MARGIN_PARASITICS=extracted \
	  MARGIN_ODB=$(CORRELATION_RESULTS)/6_final.odb MARGIN_LIBS="$(CORRELATION_LIBS_$*)" \
	  MARGIN_SPEF=$(RC_OUT)/extracted.spef MARGIN_SLACKS=$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/margin_table.tcl 2>&1 | tee $(MARGIN_OUT)/final_$*.log

MARGIN_TABLES = $(foreach check,setup hold,$(MARGIN_OUT)/global_route_$(check).tsv $(MARGIN_OUT)/final_$(check).tsv)

check-margins: $(MARGIN_TABLES) $(CORRELATION_SCRIPTS)/margin_table.py $(BUILD)/kit/setup.mk
	$(PYTHON) $(CORRELATION_SCRIPTS)/margin_table.py --kit-setup $(BUILD)/kit/setup.mk \
	  --setup $(MARGIN_OUT)/global_route_setup.tsv $(MARGIN_OUT)/final_setup.tsv \
	  --hold $(MARGIN_OUT)/global_route_hold.tsv $(MARGIN_OUT)/final_hold.tsv \
	  --label "Global route: 5_1_grt.odb, estimate_parasitics -global_routing. Final: 6_final.odb, OpenRCX." \
	  --out $(MARGIN_OUT)

# Doctored tables with one endpoint of each check that meets its margin
# after global routing and fails at the end
MARGIN_BROKEN_OUT = $(CORRELATION_OUT)/margins_broken
check-margins-broken: $(CORRELATION_SCRIPTS)/margin_table.py $(BUILD)/kit/setup.mk
	mkdir -p $(MARGIN_BROKEN_OUT)
	if $(PYTHON) $(CORRELATION_SCRIPTS)/margin_table.py --kit-setup $(BUILD)/kit/setup.mk \
	  --setup $(CORRELATION_CASES)/setup_global_route.tsv $(CORRELATION_CASES)/setup_final.tsv \
	  --hold $(CORRELATION_CASES)/hold_global_route.tsv $(CORRELATION_CASES)/hold_final.tsv \
	  --out $(MARGIN_BROKEN_OUT) | tee $(MARGIN_BROKEN_OUT)/run.txt; then \
	  echo "margin_table: FAIL the doctored tables passed"; exit 1; fi
	grep -q "^margin_table: FAIL 1 endpoint of setup " $(MARGIN_BROKEN_OUT)/run.txt
	grep -q "^margin_table: FAIL 1 endpoint of hold " $(MARGIN_BROKEN_OUT)/run.txt
	@echo "margin_table: the doctored tables fail as they must"

# Layer RC factors, fitted to OpenRCX on the routed tile. The fit rewrites
# the committed table that the technology set-up reads.
FIT_OUT = $(CORRELATION_OUT)/fit

.PHONY: fit-layer-rc
fit-layer-rc: $(RC_OUT)/extracted_paths.tsv $(ROOT)/flow/kit/fit_layer_rc.py $(ROOT)/flow/kit/fit_layer_rc.tcl
	$(PYTHON) $(ROOT)/flow/kit/fit_layer_rc.py --database $(CORRELATION_RESULTS)/6_final.odb \
	  --extracted-spef $(RC_OUT)/extracted.spef --base-rc $(PLATFORM_DIR)/setRC.tcl \
	  --libs $(CORRELATION_LIBS_setup) --threads $(NUM_CORES) --work $(FIT_OUT) --table $(LAYER_RC_FACTORS)
