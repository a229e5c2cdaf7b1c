# Moorhen-HIST build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.SUFFIXES:
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_HOME PDK_ROOT

# Create the build folder behind a dangling link
$(shell if [ -L "$(BUILD)" ] && [ ! -e "$(BUILD)" ]; then mkdir -p "$$(readlink "$(BUILD)")"; fi)

STAMP = $(PYTHON) $(ROOT)/flow/scripts/stamp.py
FORCE:

# ORFS for one level: $(call orfs,LEVEL,TARGETS,SETTINGS)
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) BUILD_DIR=$(BUILD) \
  NUM_CORES=$(NUM_CORES) $(3) $(2)
endef

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
design_files = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/$(1)'))['files']))"))

# Technology set-up
LAYER_RC_TABLE = $(ROOT)/flow/kit/layer_rc.tsv
TOP_LAYER_RC_TABLE = $(ROOT)/flow/moorhen_hist/layer_rc.tsv
KIT_INPUTS = $(ROOT)/flow/kit/make_setup.py $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(LAYER_RC_TABLE) $(TOP_LAYER_RC_TABLE)

$(BUILD)/kit/inputs.sha: FORCE
	@$(STAMP) $@ $(KIT_INPUTS)

$(BUILD)/kit/setup.mk: $(BUILD)/kit/inputs.sha
	$(PYTHON) $(ROOT)/flow/kit/make_setup.py --platform-dir $(PLATFORM_DIR) --out-dir $(BUILD)/kit \
	  --layer-rc $(LAYER_RC_TABLE) --level-layer-rc moorhen_hist=$(TOP_LAYER_RC_TABLE)

.PHONY: kit check-setup-broken
kit: $(BUILD)/kit/setup.mk

# A level table that lowers a capacitance of the set-up must be refused
check-setup-broken:
	if $(PYTHON) $(ROOT)/flow/kit/make_setup.py --platform-dir $(PLATFORM_DIR) --out-dir $(BUILD)/kit_broken \
	  --layer-rc $(LAYER_RC_TABLE) --level-layer-rc moorhen_hist=$(ROOT)/tests/cases/kit/lowered_layer_rc.tsv \
	  2>&1 | tee $(BUILD)/kit_broken.log; then echo "make_setup: FAIL the lowered table was taken"; exit 1; fi
	grep -q "lowers Metal3 below the set-up" $(BUILD)/kit_broken.log
	@echo "make_setup: the lowered table is refused as it must be"

# Scaling of the kit's single nominal extraction model to each corner, as
# sign-off scales it
VIEW_RC_SCALES = slow 1.12 typ 1.00 fast 0.88
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Timing ECO on a routed level: $(call eco,LEVEL)
# Each round times the level with sign-off's scaling of the extracted wires
# and, where it misses, resizes cells on the failing paths and routes the
# nets of the changed cells again, in a session of its own. Where the level
# sets the antenna rule (flow/scripts/antenna_rule.tcl), a round also puts
# a diode at each gate that the rule finds at risk on the routed wires. A
# level that misses nothing passes through unchanged, and one that still
# misses timing after three rounds stops the flow.
ECO_SETTINGS = FLOW_VARIANT=eco ECO_RCX_RULES=$(RCX_RULES) ECO_RC_SCALES="slow 1.12 fast 0.88" \
  ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.02
eco_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
define eco
rm -rf $(call eco_results,$(1))
mkdir -p $(call eco_results,$(1))
cp $(call results,$(1))/6_final.odb $(call eco_results,$(1))/6_eco_start.odb
cp $(call results,$(1))/6_final.sdc $(call eco_results,$(1))/6_eco_start.sdc
cp $(call results,$(1))/5_route.sdc $(call eco_results,$(1))/5_route.sdc
for round in 1 2 3 4; do \
  $(call orfs,$(1),run,$($(1)_SETTINGS) $(ECO_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/eco_timing.tcl ECO_STEP=check ECO_ROUND=$$round RUN_LOG_NAME_STEM=6_eco_check_$$round); \
  if [ ! -e $(call eco_results,$(1))/6_eco_needed ]; then break; fi; \
  if [ $$round = 4 ]; then echo "eco: $(1) still misses after three rounds"; exit 1; fi; \
  $(call orfs,$(1),run,$($(1)_SETTINGS) $(ECO_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/eco_timing.tcl ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_$$round); \
  mv $(call eco_results,$(1))/6_1_fill.odb $(call eco_results,$(1))/6_eco_start.odb; \
done
if [ -e $(call eco_results,$(1))/6_1_fill.sdc ]; then \
  cp $(call eco_results,$(1))/6_eco_start.odb $(call eco_results,$(1))/6_1_fill.odb; \
  $(call orfs,$(1),do-6_final.sdc do-6_report do-gds,$($(1)_SETTINGS) $(ECO_SETTINGS)); \
else \
  cp $(addprefix $(call results,$(1))/6_final.,odb gds v sdc) $(call eco_results,$(1))/; \
fi
endef

# Stage rules of one level: $(call level,LEVEL,SUFFIX,FILES,SDC)
# Each stage reruns when the content of its inputs or of the stage before
# it changes, and only then. No stamp holds the build folder's path (the set-up
# names its layer RC file from its own folder, and the settings are stamped
# relative to the build folder), so a moved build folder runs nothing again.
COMMON_INPUTS = $(ROOT)/flow/common.mk $(BUILD)/kit/setup.mk $(BUILD)/kit/layer_rc.tcl \
  $(ROOT)/flow/scripts/flow_constraints.tcl
SCRIPTS = $(ROOT)/flow/scripts

define level
$(1)_CONFIG = $(ROOT)/flow/$(1)/config.mk
$(1)_RESULTS = $(call results,$(1))
$(1)_STAMPS = $(BUILD)/$(1)/stamps

$(1)_SYNTH_INPUTS = $$($(1)_CONFIG) $(COMMON_INPUTS) $(ROOT)/$(3) $$(call design_files,$(3)) $(4) $$($(1)_EXTRA_SYNTH)
$(1)_FLOORPLAN_INPUTS = $$($(1)_STAMPS)/synth.sha $$(addprefix $(ROOT)/flow/$(1)/,floorplan.tcl macros.tcl pdn.tcl pins.tcl) \
  $$(wildcard $(ROOT)/flow/$(1)/root_gates.tcl $(ROOT)/flow/$(1)/fastroute.tcl) \
  $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/fastroute.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/tapcell.tcl \
  $(SCRIPTS)/cell_area.tcl
$(1)_PLACE_INPUTS = $$($(1)_STAMPS)/floorplan.sha $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/clock_source.tcl \
  $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/rebuffer_chains.tcl $$(wildcard $(ROOT)/flow/$(1)/channels.tcl $(ROOT)/flow/$(1)/root_enables.tcl $(ROOT)/flow/$(1)/channel_fence.tcl)
$(1)_CTS_INPUTS = $$($(1)_STAMPS)/place.sha $(SCRIPTS)/post_cts.tcl $(SCRIPTS)/early_clock.tcl $$(wildcard $(ROOT)/flow/$(1)/lift_fence.tcl)
$(1)_ROUTE_INPUTS = $$($(1)_STAMPS)/cts.sha $(SCRIPTS)/pre_global_route.tcl $(SCRIPTS)/post_global_route.tcl \
  $(SCRIPTS)/estimate_lengths.tcl $(SCRIPTS)/usage_rc.tcl \
  $$(wildcard $(ROOT)/flow/$(1)/tile_antennas.tcl $(ROOT)/flow/$(1)/channel_tracks*.tcl $(ROOT)/flow/$(1)/usage_rc.tsv)
$(1)_FINAL_INPUTS = $$($(1)_STAMPS)/route.sha $$(if $$($(1)_ECO),$(SCRIPTS)/eco_timing.tcl $(SCRIPTS)/antenna_rule.tcl)
$(1)_FINAL_RESULTS = $$(if $$($(1)_ECO),$$(call eco_results,$(1)),$$($(1)_RESULTS))

$$($(1)_STAMPS)/synth.sha: FORCE | $(BUILD)/kit/setup.mk
	@$(STAMP) $$@ $$($(1)_SYNTH_INPUTS) --text "$$(subst $(BUILD)/,,$$($(1)_SETTINGS))"
$$($(1)_STAMPS)/floorplan.sha: $$($(1)_STAMPS)/synth.sha FORCE
	@$(STAMP) $$@ $$($(1)_FLOORPLAN_INPUTS)
$$($(1)_STAMPS)/place.sha: $$($(1)_STAMPS)/floorplan.sha FORCE
	@$(STAMP) $$@ $$($(1)_PLACE_INPUTS)
$$($(1)_STAMPS)/cts.sha: $$($(1)_STAMPS)/place.sha FORCE
	@$(STAMP) $$@ $$($(1)_CTS_INPUTS)
$$($(1)_STAMPS)/route.sha: $$($(1)_STAMPS)/cts.sha FORCE
	@$(STAMP) $$@ $$($(1)_ROUTE_INPUTS)
$$($(1)_STAMPS)/final.sha: $$($(1)_STAMPS)/route.sha FORCE
	@$(STAMP) $$@ $$($(1)_FINAL_INPUTS)

# Synthesis
$(BUILD)/$(1)/synth.v: $$($(1)_STAMPS)/synth.sha
	rm -f $$($(1)_RESULTS)/1_* $$($(1)_RESULTS)/clock_period.txt
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/1_2_yosys.v $$@
	$$(call orfs,$(1),run,$$($(1)_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report)

# Floorplan, macros, scan flops and power grid
$(BUILD)/$(1)/floorplan.odb: $$($(1)_STAMPS)/floorplan.sha | $(BUILD)/$(1)/synth.v
	$$(call orfs,$(1),do-floorplan,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@

# Placement with the scan chains
$(BUILD)/$(1)/placed.odb: $$($(1)_STAMPS)/place.sha | $(BUILD)/$(1)/floorplan.odb
	$$(call orfs,$(1),do-place,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/3_place.odb $$@

# Clock tree and timing repair
$(BUILD)/$(1)/cts.odb: $$($(1)_STAMPS)/cts.sha | $(BUILD)/$(1)/placed.odb
	$$(call orfs,$(1),do-cts,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/4_cts.odb $$@

# Global route alone, to judge a change before detailed routing
$(BUILD)/$(1)/global_route.odb: $$($(1)_STAMPS)/route.sha | $(BUILD)/$(1)/cts.odb
	$$(call orfs,$(1),do-5_1_grt,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/5_1_grt.odb $$@

# Routing
$(BUILD)/$(1)/routed.odb: $$($(1)_STAMPS)/route.sha | $(BUILD)/$(1)/cts.odb
	$$(call orfs,$(1),do-route,$$($(1)_SETTINGS))
	cp $$($(1)_RESULTS)/5_route.odb $$@

# Fill, final report and GDS, then a timing ECO where the level has one
$(BUILD)/$(1)/final.odb: $$($(1)_STAMPS)/final.sha | $(BUILD)/$(1)/routed.odb
	$$(call orfs,$(1),do-finish do-gds,$$($(1)_SETTINGS))
	$$(if $$($(1)_ECO),$$(call eco,$(1)))
	cp $$($(1)_FINAL_RESULTS)/6_final.odb $$@
	cp $$($(1)_FINAL_RESULTS)/6_final.gds $(BUILD)/$(1)/final.gds
	cp $$($(1)_FINAL_RESULTS)/6_final.v $(BUILD)/$(1)/final.v
	cp $$($(1)_FINAL_RESULTS)/6_final.sdc $(BUILD)/$(1)/final.sdc

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) final-$(2) check-floorplan-$(2)
synth-$(2): $(BUILD)/$(1)/synth.v
floorplan-$(2): $(BUILD)/$(1)/floorplan.odb
place-$(2): $(BUILD)/$(1)/placed.odb
cts-$(2): $(BUILD)/$(1)/cts.odb
grt-$(2): $(BUILD)/$(1)/global_route.odb
route-$(2): $(BUILD)/$(1)/routed.odb
final-$(2): $(BUILD)/$(1)/final.odb

# Timing of the placed design at the slow corner
$(BUILD)/$(1)/placed_timing.txt: $(BUILD)/$(1)/placed.odb $(SCRIPTS)/timing_report.tcl
	$$(call orfs,$(1),run,$$($(1)_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  REPORT_STAGE=3_place REPORT_CORNER=slow REPORT_PATHS=10 REPORT_FILE=$$@)

# Timing after the clock tree at the slow corner
$(BUILD)/$(1)/cts_timing.txt: $(BUILD)/$(1)/cts.odb $(SCRIPTS)/timing_report.tcl
	$$(call orfs,$(1),run,$$($(1)_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/timing_report.tcl RUN_LOG_NAME_STEM=4_timing \
	  REPORT_STAGE=4_cts REPORT_CORNER=slow REPORT_PATHS=10 REPORT_FILE=$$@)

# Pictures of the placed and the final design, 1,200 pixels wide
$(BUILD)/$(1)/placed.png $(BUILD)/$(1)/final.png: $(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb $(SCRIPTS)/layout_picture.py
	PICTURE_ODB=$$< PICTURE_DEF=$(BUILD)/$(1)/$$*.def \
	  $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit $(SCRIPTS)/write_def.tcl
	klayout -zz -r $(SCRIPTS)/layout_picture.py -rd design=$(BUILD)/$(1)/$$*.def \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$($(1)_PICTURE_LEFS)" \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1200 -rd out=$$@

# Timing at global route at the slow corner
$(BUILD)/$(1)/grt_timing.txt: $(BUILD)/$(1)/global_route.odb $(SCRIPTS)/timing_report.tcl
	$$(call orfs,$(1),run,$$($(1)_SETTINGS) RUN_SCRIPT=$(SCRIPTS)/timing_report.tcl RUN_LOG_NAME_STEM=5_timing \
	  REPORT_STAGE=5_1_grt REPORT_CORNER=slow REPORT_PATHS=10 REPORT_FILE=$$@)

.PHONY: timing-$(2) cts-timing-$(2) grt-timing-$(2) picture-$(2) final-picture-$(2)
timing-$(2): $(BUILD)/$(1)/placed_timing.txt
cts-timing-$(2): $(BUILD)/$(1)/cts_timing.txt
grt-timing-$(2): $(BUILD)/$(1)/grt_timing.txt
picture-$(2): $(BUILD)/$(1)/placed.png
final-picture-$(2): $(BUILD)/$(1)/final.png

# Floorplan and scan targets on the placed database
check-floorplan-$(2): $(BUILD)/$(1)/placed.odb
	$$(call orfs,$(1),run,$$($(1)_SETTINGS) \
	  RUN_SCRIPT=$(ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_FLOORPLAN=$(BUILD)/$(1)/floorplan.odb CHECK_PLACED=$(BUILD)/$(1)/placed.odb)
endef

# Tile
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
hist_tile_SETTINGS =
hist_tile_PICTURE_LEFS = $(SRAM_LEF)
hist_tile_ECO = 1
$(eval $(call level,hist_tile,tile,designs/hist_tile.json,$(ROOT)/flow/hist_tile/func.sdc))

# Views of the tile, one corner a session so that each corner's
# clock-to-output stays its own
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEWS = $(BUILD)/hist_tile/views
TILE_VIEW_STAGE = $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),place,$(if $(filter 4_cts,$(TILE_VIEW_SOURCE)),cts,final))
TILE_VIEW_ODB = $(BUILD)/hist_tile/$(patsubst place,placed,$(TILE_VIEW_STAGE)).odb

# Views of the final tile come from the ECO's database where the tile has one
TILE_VIEW_ECO = $(and $(hist_tile_ECO),$(filter final,$(TILE_VIEW_STAGE)))
TILE_VIEW_VARIANT = $(if $(TILE_VIEW_ECO),FLOW_VARIANT=eco)
TILE_VIEW_RESULTS = $(if $(TILE_VIEW_ECO),$(call eco_results,hist_tile),$(hist_tile_RESULTS))

$(TILE_VIEWS)/inputs.sha: $(BUILD)/hist_tile/stamps/$(TILE_VIEW_STAGE).sha FORCE
	@$(STAMP) $@ $< $(SCRIPTS)/block_views.tcl $(SCRIPTS)/pin_antenna.py --text "$(TILE_VIEW_SOURCE) $(VIEW_RC_SCALES)"

$(TILE_VIEWS)/hist_tile.lef: $(TILE_VIEWS)/inputs.sha | $(TILE_VIEW_ODB)
	mkdir -p $(TILE_VIEWS)
	for corner in slow typ fast; do \
	  $(call orfs,hist_tile,run,RUN_SCRIPT=$(SCRIPTS)/block_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=$$corner VIEW_RCX_RULES=$(RCX_RULES) \
	    VIEW_RC_SCALES="$(VIEW_RC_SCALES)" $(TILE_VIEW_VARIANT)); \
	  cp $(TILE_VIEW_RESULTS)/hist_tile_$$corner.lib $(TILE_VIEWS)/hist_tile_$$corner.lib; \
	done
	$(PIN_ANTENNA) --lef $(TILE_VIEW_RESULTS)/hist_tile.lef --odb $(TILE_VIEW_ODB) --out $@

# Antenna areas of the tile's pins, from its own layout
PIN_ANTENNA = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -python -no_splash -exit -threads 1 \
  $(SCRIPTS)/pin_antenna.py

# An abstract that already carries a stale gate area must be refused
.PHONY: check-pin-antenna-broken
check-pin-antenna-broken: | $(TILE_VIEW_ODB)
	mkdir -p $(BUILD)/pin_antenna_broken
	if $(PIN_ANTENNA) --lef $(ROOT)/tests/cases/antenna/stale_gate_area.lef --odb $(TILE_VIEW_ODB) \
	  --out $(BUILD)/pin_antenna_broken/hist_tile.lef > $(BUILD)/pin_antenna_broken/pin_antenna.log 2>&1; then \
	  echo "pin_antenna: FAIL the stale abstract was accepted"; exit 1; fi
	grep "already gives ANTENNAGATEAREA 1000" $(BUILD)/pin_antenna_broken/pin_antenna.log
	@echo "pin_antenna: the stale abstract is refused as it must be"

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/hist_tile.lef

# Top
moorhen_hist_SETTINGS = TILE_VIEWS=$(TILE_VIEWS)
moorhen_hist_ECO = 1
moorhen_hist_PICTURE_LEFS = $(TILE_VIEWS)/hist_tile.lef
moorhen_hist_EXTRA_SYNTH = $(BUILD)/kit/layer_rc_moorhen_hist.tcl $(TILE_VIEWS)/hist_tile.lef $(TILE_VIEWS)/hist_tile_slow.lib \
  $(TILE_VIEWS)/hist_tile_typ.lib $(TILE_VIEWS)/hist_tile_fast.lib
$(eval $(call level,moorhen_hist,top,design.json,$(ROOT)/flow/moorhen_hist/func.sdc $(ROOT)/flow/moorhen_hist/flow.sdc))
$(BUILD)/moorhen_hist/stamps/synth.sha: | $(TILE_VIEWS)/hist_tile.lef

# Everything from committed files
.PHONY: all signoff
all: final-tile views-tile final-top

signoff: signoff-tile signoff-top own-checks

.PHONY: signoff-tile signoff-top own-checks proofs proofs-broken xcheck
signoff-tile: all
	signoff run signoff/hist_tile.toml -j $(NUM_CORES) --out $(BUILD)/signoff/hist_tile

signoff-top: all
	signoff run signoff/moorhen_hist.toml -j $(NUM_CORES) --out $(BUILD)/signoff/moorhen_hist

own-checks: all handoff checks check-antenna-strict check-clock-gating check-scan-tile check-scan-top check-rc-correlation rc-classes-top check-margins \
  check-flat-timing check-handoff-liberty check-handoff-lef proofs xcheck own-checks-broken

# Each own check on its bad input, which it must fail
.PHONY: own-checks-broken
own-checks-broken: all check-setup-broken check-scan-tile-broken check-scan-top-broken check-rc-correlation-broken check-margins-broken \
  check-flat-timing-broken check-handoff-liberty-broken check-handoff-lef-broken check-pin-antenna-broken check-antenna-strict-broken proofs-broken \
  check-fingerprints-broken

proofs:
	$(PYTHON) tests/formal/run_proofs.py --out $(BUILD)/formal

proofs-broken:
	$(PYTHON) tests/formal/run_proofs.py --broken --out $(BUILD)/formal-broken

xcheck:
	bash tests/xcheck/run.sh

# Stage fingerprints of each level: the SHA-256 of the DEF that OpenROAD
# writes from each stage database, with a few counts, none of which depends
# on the build folder (flow/scripts/fingerprint.py). The release's own set is
# committed in runs/fingerprints, and check-fingerprints fails on any stage
# of a rebuild that differs from it and names the first one, so that an ECO
# on the release starts from the released databases only after it passes.
FINGERPRINTS = $(BUILD)/fingerprints
RELEASE_FINGERPRINTS ?= $(ROOT)/runs/fingerprints
FINGERPRINT = $(PYTHON) $(SCRIPTS)/fingerprint.py
FINGERPRINT_LEVELS = hist_tile moorhen_hist

$(FINGERPRINTS)/%.tsv: $(BUILD)/%/final.odb $(SCRIPTS)/fingerprint.py
	mkdir -p $(FINGERPRINTS)
	$(FINGERPRINT) write --level $* --results $(call results,$*) --eco $(call eco_results,$*) \
	  --work $(FINGERPRINTS) --jobs $(NUM_CORES) --out $@

.PHONY: fingerprints check-fingerprints check-fingerprints-broken
fingerprints: $(foreach level,$(FINGERPRINT_LEVELS),$(FINGERPRINTS)/$(level).tsv)

check-fingerprints: fingerprints
	status=0; for level in $(FINGERPRINT_LEVELS); do \
	  $(FINGERPRINT) compare --expected $(RELEASE_FINGERPRINTS)/$$level.tsv --actual $(FINGERPRINTS)/$$level.tsv || status=1; \
	done; exit $$status

# A release table with one stage's fingerprint changed must fail, and name
# that stage as the first that differs
check-fingerprints-broken:
	mkdir -p $(BUILD)/fingerprints_broken
	awk -F '\t' 'BEGIN { OFS = "\t" } $$2 == "3_3_place_gp" { $$3 = "x" $$3 } { print }' \
	  $(RELEASE_FINGERPRINTS)/moorhen_hist.tsv > $(BUILD)/fingerprints_broken/moorhen_hist.tsv
	if $(FINGERPRINT) compare --expected $(RELEASE_FINGERPRINTS)/moorhen_hist.tsv \
	  --actual $(BUILD)/fingerprints_broken/moorhen_hist.tsv | tee $(BUILD)/fingerprints_broken/compare.txt; then \
	  echo "fingerprint: FAIL the changed table passed"; exit 1; fi
	grep -q "^fingerprint: FAIL first stage that differs: moorhen_hist 3_3_place_gp$$" $(BUILD)/fingerprints_broken/compare.txt
	@echo "fingerprint: the changed table fails as it must"

# Own checks of the targets that sign-off does not measure
include $(ROOT)/flow/checks/checks.mk
include $(ROOT)/flow/checks/correlation.mk
include $(ROOT)/flow/views.mk
include $(ROOT)/flow/checks/handoff_checks.mk
include $(ROOT)/flow/checks/integration.mk
include $(ROOT)/tests/scan/scan.mk

# Continuous integration: see flow/ci/ci.mk
include $(ROOT)/flow/ci/ci.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/kit $(BUILD)/hist_tile $(BUILD)/moorhen_hist $(BUILD)/handoff $(BUILD)/flat $(BUILD)/fingerprints
