# Scan flush of the tile netlist

SCAN_OUT ?= $(BUILD)/scan
SCAN_JOBS ?= 4

.PHONY: check-scan-tile check-scan-tile-broken

# Shift a pattern through both chains of the final tile netlist
check-scan-tile: $(BUILD)/hist_tile/final.v
	$(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $< --out $(SCAN_OUT) --jobs $(SCAN_JOBS)

# Swap two scan inputs in a copy, which must fail the flush itself
check-scan-tile-broken: $(BUILD)/hist_tile/final.v
	mkdir -p $(SCAN_OUT)
	if $(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $< --out $(SCAN_OUT) --jobs $(SCAN_JOBS) \
	  --break-chain | tee $(SCAN_OUT)/broken_run.txt; then \
	  echo "scan_flush: FAIL the broken copy passed"; exit 1; fi
	grep -q "^scan_flush_tb: FAIL" $(SCAN_OUT)/broken_run.txt
	@echo "scan_flush: the broken copy fails as it must"
