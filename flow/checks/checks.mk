# Project checks of the targets that sign-off does not measure

CHECKS = $(ROOT)/flow/checks
CHECKS_OUT ?= $(BUILD)/checks
CHECKS_JOBS ?= 4
CHECK_TOP_ODB ?= $(BUILD)/moorhen_hist/final.odb

.PHONY: checks check-utilization check-tm2 check-idle-power check-ir-share
checks: check-utilization check-tm2 check-idle-power check-ir-share

# Starting utilization of each level, every cell of its floorplan
# database over the free core area
check-utilization: $(BUILD)/hist_tile/floorplan.odb $(BUILD)/moorhen_hist/floorplan.odb
	$(PYTHON) $(CHECKS)/utilization.py --start --odb $(BUILD)/hist_tile/floorplan.odb
	$(PYTHON) $(CHECKS)/utilization.py --start --odb $(BUILD)/moorhen_hist/floorplan.odb

# TopMetal2 wide-line spacing on the top's grid
check-tm2: $(CHECK_TOP_ODB)
	$(PYTHON) $(CHECKS)/tm2_spacing.py --odb $(CHECK_TOP_ODB)

# Idle against full-load standard-cell power, from gate-level activity of
# the newest database of each level
check-idle-power: $(BUILD)/hist_tile/final.odb $(BUILD)/moorhen_hist/final.odb
	$(PYTHON) $(CHECKS)/idle_power.py --out $(CHECKS_OUT)/idle_power --jobs $(CHECKS_JOBS)

# IR drop of tile and top together, from both sign-off reports
check-ir-share:
	$(PYTHON) $(CHECKS)/ir_share.py --tile $(BUILD)/signoff/hist_tile/report.json \
	  --top $(BUILD)/signoff/moorhen_hist/report.json

# Antenna rules on the top's GDS with the tiles in it, by the kit's deck
# changed to count only the diodes that a net reaches below each layer
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: check-antenna-strict check-antenna-strict-broken
check-antenna-strict: $(BUILD)/moorhen_hist/final.gds
	$(PYTHON) $(CHECKS)/antenna_strict.py --gds $(BUILD)/moorhen_hist/final.gds --top-cell moorhen_hist \
	  --kit-deck $(ANTENNA_KIT_DECK) --out $(CHECKS_OUT)/antenna_strict

# A gate on a 1,000 um Metal2 wire with no diode, which must fail
check-antenna-strict-broken:
	mkdir -p $(CHECKS_OUT)/antenna_strict_broken
	$(ANTENNA_PYTHON) $(ROOT)/tests/cases/antenna/long_wire.py $(CHECKS_OUT)/antenna_strict_broken/long_wire.gds
	if $(PYTHON) $(CHECKS)/antenna_strict.py --gds $(CHECKS_OUT)/antenna_strict_broken/long_wire.gds \
	  --top-cell long_wire --kit-deck $(ANTENNA_KIT_DECK) --out $(CHECKS_OUT)/antenna_strict_broken \
	  | tee $(CHECKS_OUT)/antenna_strict_broken/run.txt; then \
	  echo "antenna_strict: FAIL the undiode gate passed"; exit 1; fi
	grep -q "^antenna_strict: Ant.b_Metal2: " $(CHECKS_OUT)/antenna_strict_broken/run.txt
	@echo "antenna_strict: the gate on a long wire fails as it must"
