# Continuous integration
# Each step stops the run on a failure. The tile is the main partition, so it
# alone is taken through placement; the top is judged on its netlist.

CI_OUT = $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-tests ci-flow
ci: ci-function ci-tests ci-flow
	@echo "ci: every step passed"

# Lock, design, bench, coverage and mutants
ci-function:
	signoff lock
	signoff run signoff/moorhen_hist.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/moorhen_hist
	signoff run signoff/hist_tile.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/hist_tile

# Model, unit tests (the flow's usage-aware estimate among them), proofs, the
# four-state reset check and the fingerprint comparison on a changed release table
ci-tests:
	$(PYTHON) model/test_model.py
	$(PYTHON) tests/unit/tile/run_tests.py --out $(CI_OUT)/unit_tile
	OUT=$(CI_OUT)/unit_top bash tests/unit/top/run.sh
	OUT=$(CI_OUT)/unit_flow openroad -no_init -exit tests/unit/flow/usage_rc_test.tcl
	$(PYTHON) tests/formal/run_proofs.py --only read_sum --out $(CI_OUT)/formal
	$(PYTHON) tests/formal/run_proofs.py --only bank_update --task cover --task induction --out $(CI_OUT)/formal
	$(PYTHON) tests/formal/run_proofs.py --broken --out $(CI_OUT)/formal-broken
	bash tests/xcheck/run.sh
	$(MAKE) --no-print-directory check-fingerprints-broken

# Tile through placement, its floorplan, scan and supply checks, and the early
# sign-off of the placed tile and of the top's netlist
ci-flow: place-tile check-floorplan-tile
	CHECK_ODB=$(BUILD)/hist_tile/placed.odb openroad -no_init -exit $(ROOT)/flow/ci/check_supply.tcl
	signoff run signoff/hist_tile.toml --early $(BUILD)/hist_tile/placed.odb -j $(CI_JOBS) --out $(CI_OUT)/hist_tile.early
	$(MAKE) --no-print-directory synth-top TILE_VIEW_SOURCE=3_place
	signoff run signoff/moorhen_hist.toml --early $(BUILD)/moorhen_hist/synth.v -j $(CI_JOBS) --out $(CI_OUT)/moorhen_hist.early
	$(MAKE) --no-print-directory check-clock-gating TILE_VIEW_SOURCE=3_place

# Flops behind clock gates, over the tiles and the top, on the netlists
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
.PHONY: check-clock-gating
check-clock-gating: synth-tile synth-top
	$(PYTHON) flow/checks/clock_gating.py --netlist $(BUILD)/moorhen_hist/synth.v --top moorhen_hist \
	  --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	  --block hist_tile=$(BUILD)/hist_tile/synth.v:pix_clk
