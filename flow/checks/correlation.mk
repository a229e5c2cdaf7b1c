# Parasitics correlation and global route margins of both levels

CORRELATION_OUT ?= $(BUILD)/correlation
CORRELATION_CASES = $(ROOT)/tests/cases/correlation
CORRELATION_SCRIPTS = $(ROOT)/flow/checks
CORRELATION_RULES = $(RCX_RULES)
CORRELATION_SCALES = slow 1.12 fast 0.88

# Corners, with the tile's views at the top
CORRELATION_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
CORRELATION_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CORRELATION_SRAM_LIB)_slow_1p08V_125C.lib
CORRELATION_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CORRELATION_SRAM_LIB)_fast_1p32V_m55C.lib
hist_tile_CORRELATION_LIBS_slow = $(CORRELATION_LIBS_slow)
hist_tile_CORRELATION_LIBS_fast = $(CORRELATION_LIBS_fast)
moorhen_hist_CORRELATION_LIBS_slow = $(CORRELATION_LIBS_slow) $(TILE_VIEWS)/hist_tile_slow.lib
moorhen_hist_CORRELATION_LIBS_fast = $(CORRELATION_LIBS_fast) $(TILE_VIEWS)/hist_tile_fast.lib
MARGIN_CORNER_setup = slow
MARGIN_CORNER_hold = fast

# Layer RC of each level's estimate, and the usage table that scales the
# top's (flow/scripts/usage_rc.tcl)
hist_tile_CORRELATION_LAYER_RC = $(BUILD)/kit/layer_rc.tcl
moorhen_hist_CORRELATION_LAYER_RC = $(BUILD)/kit/layer_rc_moorhen_hist.tcl
moorhen_hist_USAGE_TABLE = $(ROOT)/flow/moorhen_hist/usage_rc.tsv

# Constraints: the flow's for the paths, each mode's own for the margins
hist_tile_CORRELATION_SDC = $(ROOT)/flow/scripts/flow_constraints.tcl
moorhen_hist_CORRELATION_SDC = $(ROOT)/flow/moorhen_hist/flow.sdc

# Checks of one level: $(call correlation,LEVEL,SUFFIX)
# The estimate is the one that the flow wrote in its global route session
# (flow/scripts/post_global_route.tcl), so the checks judge the parasitics
# that the repair used.
define correlation
$(1)_CORRELATION = $(CORRELATION_OUT)/$(1)
$(1)_CORRELATION_ENV = MODE_SDC=$(ROOT)/flow/$(1)/func.sdc FLOW_DIR=$(ROOT)/flow CORRELATION_THREADS=$(NUM_CORES) \
  CORRELATION_SDC=$$($(1)_CORRELATION_SDC) CORRELATION_LIBS="$$($(1)_CORRELATION_LIBS_slow)"
$(1)_CORRELATION_INPUTS = $(BUILD)/$(1)/final.odb $(CORRELATION_SCRIPTS)/rc_correlation.tcl $$($(1)_CORRELATION_SDC) \
  $(ROOT)/flow/$(1)/func.sdc

# Extract the final layout, and list its 200 worst late paths at slow
$$($(1)_CORRELATION)/extracted_paths.tsv: $$($(1)_CORRELATION_INPUTS)
	mkdir -p $$($(1)_CORRELATION)
	$$($(1)_CORRELATION_ENV) CORRELATION_PARASITICS=extracted CORRELATION_ODB=$(call results,$(1))/6_final.odb \
	  CORRELATION_RULES=$(CORRELATION_RULES) CORRELATION_SCALES="$(CORRELATION_SCALES)" \
	  CORRELATION_LENGTHS=$$($(1)_CORRELATION)/routed_lengths.csv \
	  CORRELATION_NOMINAL_SPEF=$$($(1)_CORRELATION)/extracted_nominal.spef \
	  CORRELATION_SPEF=$$($(1)_CORRELATION)/extracted_CORNER.spef \
	  CORRELATION_PATH_COUNT=200 CORRELATION_PATHS=$$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/rc_correlation.tcl 2>&1 | grep -v "GRT-0240\|^	Layer" \
	  | tee $$($(1)_CORRELATION)/extracted.log

# Time the same paths with the flow's estimate: $$(call $(1)_estimate,OUT,SPEF)
define $(1)_estimate
mkdir -p $$(1)
$$($(1)_CORRELATION_ENV) CORRELATION_PARASITICS=estimated CORRELATION_ODB=$(call results,$(1))/5_1_grt.odb \
  CORRELATION_SPEF=$$(2) CORRELATION_PATH_COUNT=200 \
  CORRELATION_PATHS_IN=$$($(1)_CORRELATION)/extracted_paths.tsv CORRELATION_PATHS=$$(1)/estimated_paths.tsv \
  openroad -no_init -exit $(CORRELATION_SCRIPTS)/rc_correlation.tcl 2>&1 | tee $$(1)/estimated.log
endef

# Compare both: $$(call $(1)_compare,OUT,SPEF)
define $(1)_compare
$(PYTHON) $(CORRELATION_SCRIPTS)/rc_correlation.py --database $(call results,$(1))/6_final.odb \
  --extracted-spef $$($(1)_CORRELATION)/extracted_slow.spef --extracted-paths $$($(1)_CORRELATION)/extracted_paths.tsv \
  --estimated-spef $$(2) --estimated-paths $$(1)/estimated_paths.tsv \
  --layer-rc $$($(1)_CORRELATION_LAYER_RC) $$(if $$($(1)_USAGE_TABLE),--usage-table $$($(1)_USAGE_TABLE)) \
  --rules $(CORRELATION_RULES) --out $$(1) --routed-lengths $$($(1)_CORRELATION)/routed_lengths.csv --estimate-lengths $(call results,$(1))/5_1_grt_lengths.tsv
endef

$$($(1)_CORRELATION)/estimated_paths.tsv: $$($(1)_CORRELATION)/extracted_paths.tsv $(BUILD)/$(1)/final.odb
	$$(call $(1)_estimate,$$($(1)_CORRELATION),$(call results,$(1))/5_1_grt_slow.spef)

.PHONY: check-rc-correlation-$(2) check-rc-correlation-$(2)-broken measure-layer-rc-$(2) check-margins-$(2)
check-rc-correlation-$(2): $$($(1)_CORRELATION)/estimated_paths.tsv $(CORRELATION_SCRIPTS)/rc_correlation.py
	$$(call $(1)_compare,$$($(1)_CORRELATION),$(call results,$(1))/5_1_grt_slow.spef)

# An estimate with every capacitance 1.5 times too high must fail
$(1)_RC_BROKEN = $(CORRELATION_OUT)/$(1)_broken
$$($(1)_RC_BROKEN)/estimated_slow.spef: $(BUILD)/$(1)/final.odb $(CORRELATION_CASES)/scale_spef.py
	mkdir -p $$($(1)_RC_BROKEN)
	$(PYTHON) $(CORRELATION_CASES)/scale_spef.py 1.5 $(call results,$(1))/5_1_grt_slow.spef $$@
$$($(1)_RC_BROKEN)/estimated_paths.tsv: $$($(1)_RC_BROKEN)/estimated_slow.spef $$($(1)_CORRELATION)/extracted_paths.tsv
	$$(call $(1)_estimate,$$($(1)_RC_BROKEN),$$($(1)_RC_BROKEN)/estimated_slow.spef)

check-rc-correlation-$(2)-broken: $$($(1)_RC_BROKEN)/estimated_paths.tsv $(CORRELATION_SCRIPTS)/rc_correlation.py
	if $$(call $(1)_compare,$$($(1)_RC_BROKEN),$$($(1)_RC_BROKEN)/estimated_slow.spef) \
	  | tee $$($(1)_RC_BROKEN)/run.txt; then \
	  echo "rc_correlation: FAIL the scaled estimate passed"; exit 1; fi
	grep -q "^rc_correlation: FAIL total net capacitance" $$($(1)_RC_BROKEN)/run.txt
	@echo "rc_correlation: the scaled estimate fails as it must"

# Layer RC figures: the estimate's lengths by layer, the routed lengths and
# OpenRCX's capacitance and resistance per um
measure-layer-rc-$(2): $$($(1)_CORRELATION)/extracted_paths.tsv $(BUILD)/$(1)/final.odb $(ROOT)/flow/kit/measure_layer_rc.py
	$(PYTHON) $(ROOT)/flow/kit/measure_layer_rc.py --level $(1) \
	  --estimate-lengths $(call results,$(1))/5_1_grt_lengths.tsv \
	  --routed-lengths $$($(1)_CORRELATION)/routed_lengths.csv \
	  --extracted-spef $$($(1)_CORRELATION)/extracted_nominal.spef \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --rules $(CORRELATION_RULES) \
	  --out $$($(1)_CORRELATION)/layer_rc.txt $$(LAYER_RC_WRITE) $$(if $$(RUN),--source "run $$(RUN)")

# Trial of another layer RC file, RC_TABLE, on the level's own global route:
# the estimate is written again with it and judged as the check judges the
# flow's own. It shows what a table would give on a layout that the table
# did not shape, since the repair used the flow's own.
.PHONY: rc-table-trial-$(2)
$(1)_TABLE_TRIAL = $(CORRELATION_OUT)/$(1)_table_trial
rc-table-trial-$(2): $$($(1)_CORRELATION)/extracted_paths.tsv $(CORRELATION_SCRIPTS)/estimate_table.tcl
	test -n "$$(RC_TABLE)" || { echo "rc_table_trial: FAIL no RC_TABLE given"; exit 1; }
	mkdir -p $$($(1)_TABLE_TRIAL)
	TABLE_SLOW_LIBS="$$($(1)_CORRELATION_LIBS_slow)" TABLE_FAST_LIBS="$$($(1)_CORRELATION_LIBS_fast)" \
	  TABLE_ODB=$(call results,$(1))/5_1_grt.odb TABLE=$$(RC_TABLE) TABLE_SPEF=$$($(1)_TABLE_TRIAL)/estimated.spef \
	  USAGE_TABLE=$$(USAGE_TABLE) FLOW_DIR=$(ROOT)/flow \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/estimate_table.tcl 2>&1 | tee $$($(1)_TABLE_TRIAL)/estimate_table.log
	$$(call $(1)_estimate,$$($(1)_TABLE_TRIAL),$$($(1)_TABLE_TRIAL)/estimated_slow.spef)
	$(PYTHON) $(CORRELATION_SCRIPTS)/rc_correlation.py --database $(call results,$(1))/6_final.odb \
	  --extracted-spef $$($(1)_CORRELATION)/extracted_slow.spef --extracted-paths $$($(1)_CORRELATION)/extracted_paths.tsv \
	  --estimated-spef $$($(1)_TABLE_TRIAL)/estimated_slow.spef --estimated-paths $$($(1)_TABLE_TRIAL)/estimated_paths.tsv \
	  --layer-rc $$(RC_TABLE) $$(if $$(USAGE_TABLE),--usage-table $$(USAGE_TABLE)) --rules $(CORRELATION_RULES) --out $$($(1)_TABLE_TRIAL) \
	  --routed-lengths $$($(1)_CORRELATION)/routed_lengths.csv --estimate-lengths $(call results,$(1))/5_1_grt_lengths.tsv

# Endpoint slacks of each check and mode, after global routing with the
# flow's estimate and at the end with the scaled extraction
$$($(1)_CORRELATION)/margins/global_route_%.tsv: $(BUILD)/$(1)/final.odb $(CORRELATION_SCRIPTS)/margin_table.tcl \
  $$(wildcard $(ROOT)/flow/$(1)/*.sdc)
	mkdir -p $$(@D)
	stem=$$*; check=$$$${stem%%_*}; mode=$$$${stem#*_}; corner=$$$$([ $$$$check = setup ] && echo slow || echo fast); \
	MARGIN_THREADS=$(NUM_CORES) MARGIN_CHECK=$$$$check MARGIN_ODB=$(call results,$(1))/5_1_grt.odb \
	  MARGIN_LIBS="$$$$([ $$$$corner = slow ] && echo '$$($(1)_CORRELATION_LIBS_slow)' || echo '$$($(1)_CORRELATION_LIBS_fast)')" \
	  MARGIN_SPEF=$(call results,$(1))/5_1_grt_$$$$corner.spef MARGIN_SDC=$(ROOT)/flow/$(1)/$$$$mode.sdc MARGIN_SLACKS=$$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/margin_table.tcl 2>&1 | tee $$(@D)/global_route_$$*.log

$$($(1)_CORRELATION)/margins/final_%.tsv: $$($(1)_CORRELATION)/extracted_paths.tsv $(CORRELATION_SCRIPTS)/margin_table.tcl \
  $$(wildcard $(ROOT)/flow/$(1)/*.sdc)
	mkdir -p $$(@D)
	stem=$$*; check=$$$${stem%%_*}; mode=$$$${stem#*_}; corner=$$$$([ $$$$check = setup ] && echo slow || echo fast); \
	MARGIN_THREADS=$(NUM_CORES) MARGIN_CHECK=$$$$check MARGIN_ODB=$(call results,$(1))/6_final.odb \
	  MARGIN_LIBS="$$$$([ $$$$corner = slow ] && echo '$$($(1)_CORRELATION_LIBS_slow)' || echo '$$($(1)_CORRELATION_LIBS_fast)')" \
	  MARGIN_SPEF=$$($(1)_CORRELATION)/extracted_$$$$corner.spef MARGIN_SDC=$(ROOT)/flow/$(1)/$$$$mode.sdc MARGIN_SLACKS=$$@ \
	  openroad -no_init -exit $(CORRELATION_SCRIPTS)/margin_table.tcl 2>&1 | tee $$(@D)/final_$$*.log

$(1)_MARGIN_TABLES = $$(foreach stage,global_route final,$$(foreach check,setup hold,$$(foreach mode,func shift,\
  $$($(1)_CORRELATION)/margins/$$(stage)_$$(check)_$$(mode).tsv)))

check-margins-$(2): $$($(1)_MARGIN_TABLES) $(CORRELATION_SCRIPTS)/margin_table.py $(BUILD)/kit/setup.mk
	status=0; for mode in func shift; do \
	  $(PYTHON) $(CORRELATION_SCRIPTS)/margin_table.py --kit-setup $(BUILD)/kit/setup.mk \
	    --setup $$($(1)_CORRELATION)/margins/global_route_setup_$$$$mode.tsv $$($(1)_CORRELATION)/margins/final_setup_$$$$mode.tsv \
	    --hold $$($(1)_CORRELATION)/margins/global_route_hold_$$$$mode.tsv $$($(1)_CORRELATION)/margins/final_hold_$$$$mode.tsv \
	    --label "$(1), mode $$$$mode. Global route: 5_1_grt.odb with the flow's own estimate. Final: 6_final.odb, OpenRCX scaled as sign-off scales it." \
	    --out $$($(1)_CORRELATION)/margins/$$$$mode || status=1; \
	done; exit $$$$status
endef

$(eval $(call correlation,hist_tile,tile))
$(eval $(call correlation,moorhen_hist,top))

# Where the top's estimate and its routed layout part, net by net: stubs,
# layer figures of each population of nets (the spine's, the clock's and
# those that reach a tile, a port or a channel), usage and strap detours
# (flow/checks/rc_classes.py). A report, written on every own-checks run.
.PHONY: rc-classes-top
rc-classes-top: $(moorhen_hist_CORRELATION)/extracted_paths.tsv $(CORRELATION_SCRIPTS)/rc_classes.py
	openroad -python -no_splash -exit $(CORRELATION_SCRIPTS)/rc_classes.py \
	  --grt-odb $(call results,moorhen_hist)/5_1_grt.odb --final-odb $(call results,moorhen_hist)/6_final.odb \
	  --estimate-lengths $(call results,moorhen_hist)/5_1_grt_lengths.tsv \
	  --routed-lengths $(moorhen_hist_CORRELATION)/routed_lengths.csv \
	  --extracted-spef $(moorhen_hist_CORRELATION)/extracted_nominal.spef \
	  --layer-rc $(moorhen_hist_CORRELATION_LAYER_RC) --out-dir $(moorhen_hist_CORRELATION)/classes $(if $(RUN),--source "run $(RUN)") \
	  $(if $(moorhen_hist_USAGE_TABLE),--usage $(call results,moorhen_hist)/5_1_grt_usage.tsv)

# The tile's checks under their former names
.PHONY: check-rc-correlation check-rc-correlation-broken check-margins check-margins-broken
check-rc-correlation: check-rc-correlation-tile check-rc-correlation-top
check-rc-correlation-broken: check-rc-correlation-tile-broken
check-margins: check-margins-tile check-margins-top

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

# Usage table of the top's estimate (flow/scripts/usage_rc.tcl), fitted to
# OpenRCX on the routed top: the features of each net on the global route
# database, with the estimate before any scaling, then the least squares
# fit (flow/kit/measure_usage_rc.py). The limits on usage and stub share
# are the table's own.
USAGE_RC_LIMITS = --usage-low 0.3 --usage-high 1.0 --stub-high 0.5
moorhen_hist_USAGE_FIT = $(CORRELATION_OUT)/moorhen_hist_usage
.PHONY: measure-usage-rc-top update-usage-rc-top
measure-usage-rc-top: $(moorhen_hist_CORRELATION)/extracted_paths.tsv $(ROOT)/flow/kit/measure_usage_rc.py \
  $(ROOT)/flow/kit/usage_features.tcl $(ROOT)/flow/scripts/usage_rc.tcl
	rm -rf $(moorhen_hist_USAGE_FIT)
	mkdir -p $(moorhen_hist_USAGE_FIT)
	FEATURE_SLOW_LIBS="$(moorhen_hist_CORRELATION_LIBS_slow)" FEATURE_FAST_LIBS="$(moorhen_hist_CORRELATION_LIBS_fast)" \
	  FEATURE_ODB=$(call results,moorhen_hist)/5_1_grt.odb FEATURE_LAYER_RC=$(moorhen_hist_CORRELATION_LAYER_RC) \
	  FLOW_DIR=$(ROOT)/flow ESTIMATE_SPEF=$(moorhen_hist_USAGE_FIT)/estimate.spef FEATURES=$(moorhen_hist_USAGE_FIT)/features.tsv \
	  USAGE_LOW=0.3 USAGE_HIGH=1.0 STUB_HIGH=0.5 \
	  openroad -no_init -exit $(ROOT)/flow/kit/usage_features.tcl > $(moorhen_hist_USAGE_FIT)/features.log 2>&1
	$(PYTHON) $(ROOT)/flow/kit/measure_usage_rc.py --features $(moorhen_hist_USAGE_FIT)/features.tsv \
	  --estimated-spef $(moorhen_hist_USAGE_FIT)/estimate_slow.spef --extracted-spef $(moorhen_hist_CORRELATION)/extracted_slow.spef \
	  $(USAGE_RC_LIMITS) --out $(moorhen_hist_USAGE_FIT)/usage_rc.txt $(USAGE_RC_WRITE) $(if $(RUN),--source "run $(RUN)")

# Rewrite the committed usage table from the routed top
update-usage-rc-top: USAGE_RC_WRITE = --table $(moorhen_hist_USAGE_TABLE)
update-usage-rc-top: measure-usage-rc-top

# Rewrite the committed layer RC table from the routed tile
.PHONY: update-layer-rc
update-layer-rc: LAYER_RC_WRITE = --table $(LAYER_RC_TABLE)
update-layer-rc: measure-layer-rc-tile
