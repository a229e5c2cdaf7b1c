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
