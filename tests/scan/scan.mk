# Scan flush of the tile and top netlists

SCAN_OUT ?= $(BUILD)/scan
SCAN_JOBS ?= 4
SCAN_TILE_NETLIST ?= $(BUILD)/hist_tile/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/moorhen_hist/final.v

.PHONY: check-scan-tile check-scan-tile-broken check-scan-top check-scan-top-broken

# Shift a pattern through both chains of the final tile netlist
check-scan-tile: $(SCAN_TILE_NETLIST)
	$(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $< --out $(SCAN_OUT) --jobs $(SCAN_JOBS)

# Swap two scan inputs in a copy, which must fail the flush itself
check-scan-tile-broken: $(SCAN_TILE_NETLIST)
	mkdir -p $(SCAN_OUT)
	if $(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $< --out $(SCAN_OUT) --jobs $(SCAN_JOBS) \
	  --break-chain | tee $(SCAN_OUT)/broken_run.txt; then \
	  echo "scan_flush: FAIL the broken copy passed"; exit 1; fi
	grep -q "^scan_flush_tb: FAIL" $(SCAN_OUT)/broken_run.txt
	@echo "scan_flush: the broken copy fails as it must"

# Shift a pattern through all eleven chains of the final top netlist, with
# the final tile netlist in each of the four tiles
check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --out $(SCAN_OUT)/top --jobs $(SCAN_JOBS)

# Swap two scan inputs on a chain of the top's own flops in a copy, which
# must fail that chain and no other
check-scan-top-broken: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	mkdir -p $(SCAN_OUT)/top
	if $(PYTHON) $(ROOT)/tests/scan/scan_flush.py --netlist $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --out $(SCAN_OUT)/top --jobs $(SCAN_JOBS) --break-chain | tee $(SCAN_OUT)/top/broken_run.txt; then \
	  echo "scan_flush: FAIL the broken copy passed"; exit 1; fi
	grep -q "^scan_flush_tb: FAIL" $(SCAN_OUT)/top/broken_run.txt
	grep -q "^scan_flush: only the broken chain [0-9]* came out wrong" $(SCAN_OUT)/top/broken_run.txt
	@echo "scan_flush: the broken copy fails as it must"
