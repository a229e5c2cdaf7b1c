# Clock report and the measured tables of the user guides

INTEGRATION_OUT ?= $(BUILD)/integration
INTEGRATION_THREADS ?= $(NUM_CORES)
INTEGRATION_CORNERS = slow typ fast
CLOCK_OUT = $(INTEGRATION_OUT)/clocks

# Runs that the tables name, and the databases and reports they come from.
# The targets read these as they are and never rebuild them, so build the
# levels, the hand-off views and the own checks first.
TILE_RUN ?= R14
TOP_RUN ?= R15
INTEGRATION_TILE_ODB ?= $(BUILD)/hist_tile/final.odb
INTEGRATION_TOP_ODB ?= $(BUILD)/moorhen_hist/final.odb
INTEGRATION_TOP_LEF ?= $(HANDOFF)/moorhen_hist/moorhen_hist.lef
INTEGRATION_IDLE_POWER ?= $(BUILD)/checks/idle_power
INTEGRATION_SCAN_LOG ?= $(BUILD)/scan/top/flush.log
INTEGRATION_TILE_LOGS ?= $(BUILD)/hist_tile/logs/ihp-sg13g2/hist_tile/base
INTEGRATION_TOP_LOGS ?= $(BUILD)/moorhen_hist/logs/ihp-sg13g2/moorhen_hist/base

# Libraries of each corner
INTEGRATION_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
INTEGRATION_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(INTEGRATION_SRAM)_slow_1p08V_125C.lib
INTEGRATION_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(INTEGRATION_SRAM)_typ_1p20V_25C.lib
INTEGRATION_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(INTEGRATION_SRAM)_fast_1p32V_m55C.lib

# One OpenROAD session: $(call clock_session,LEVEL,ODB,CORNER,MODE,SDC,EXTRA_LIBS)
define clock_session
test -f $(2) || { echo "clock_report: FAIL no database $(2)"; exit 1; }
CLOCK_THREADS=$(INTEGRATION_THREADS) CLOCK_LEVEL=$(1) CLOCK_ODB=$(2) CLOCK_CORNER=$(3) CLOCK_MODE=$(4) \
  CLOCK_SDC=$(5) CLOCK_LIBS="$(INTEGRATION_LIBS_$(3)) $(6)" CLOCK_OUT=$(CLOCK_OUT) \
  CLOCK_RCX_RULES=$(RCX_RULES) CLOCK_RC_SCALES="$(VIEW_RC_SCALES)" CLOCK_GATE_CELLS=sg13g2_slgcp_1/CLK \
  openroad -no_init -exit $(ROOT)/flow/checks/clock_report.tcl > $(CLOCK_OUT)/$(1)_$(3)_$(4).log 2>&1 \
  || { tail -20 $(CLOCK_OUT)/$(1)_$(3)_$(4).log; echo "clock_report: FAIL $(1) $(3) $(4)"; exit 1; }
grep "^clock_report:" $(CLOCK_OUT)/$(1)_$(3)_$(4).log

endef

.PHONY: clock-report doc-tables

# Insertion delay and port slack of the routed top in both modes, and the
# tile's own insertion, one corner a session
clock-report:
	mkdir -p $(CLOCK_OUT)
	rm -f $(CLOCK_OUT)/*.tsv
	$(foreach corner,$(INTEGRATION_CORNERS),\
	  $(foreach mode,func shift,\
	    $(call clock_session,moorhen_hist,$(INTEGRATION_TOP_ODB),$(corner),$(mode),$(ROOT)/flow/moorhen_hist/$(mode).sdc,$(TILE_VIEWS)/hist_tile_$(corner).lib))\
	  $(call clock_session,hist_tile,$(INTEGRATION_TILE_ODB),$(corner),func,$(ROOT)/flow/hist_tile/func.sdc,))

# Rewrite the generated tables of the integration notes and the flow guide
doc-tables:
	$(PYTHON) $(ROOT)/flow/checks/doc_tables.py --tile-run $(TILE_RUN) --top-run $(TOP_RUN) \
	  --clocks $(CLOCK_OUT) --lef $(INTEGRATION_TOP_LEF) \
	  --tile-report $(BUILD)/signoff/hist_tile/report.json --top-report $(BUILD)/signoff/moorhen_hist/report.json \
	  --idle-power $(INTEGRATION_IDLE_POWER) --scan-log $(INTEGRATION_SCAN_LOG) \
	  --tile-logs $(INTEGRATION_TILE_LOGS) --top-logs $(INTEGRATION_TOP_LOGS) --kit-setup $(BUILD)/kit/setup.mk \
	  --integration $(ROOT)/doc/integration.rst --flow $(ROOT)/doc/flow.rst
