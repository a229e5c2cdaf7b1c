# Histogram tile

export DESIGN_NAME = hist_tile
export DESIGN_NICKNAME = hist_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TILE_DIR = $(FLOW_DIR)/hist_tile

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/hist_tile.json'))['files']))"))
export MODE_SDC = $(TILE_DIR)/func.sdc
export SDC_FILE ?= $(FLOW_DIR)/scripts/flow_constraints.tcl
export FLOW_SDC = $(SDC_FILE)

# Floorplan: the outline frozen at RTL freeze, derived in the
# specification (Floorplan) from the synthesized area at 52% of the logic
# band, with its width set by the SRAM pair
export DIE_SIZE_UM = 1425.60 669.06
export UTILIZATION_TARGET = 52
export SRAM_GAP_UM = 10
export SRAM_HALO_UM = 8
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(TILE_DIR)/pins.tcl
export SCAN_CHAINS = pix_clk:0 pix_clk:1

# Clock tree: the SRAM clock pins are hung on an earlier tap of their
# branch, about 0.5 ns ahead of the bank registers
export SRAM_CLOCK_LEAD_NS = 0.5

# Setup margin at global routing, a tightening of the set-up's 0.20 ns for
# the tile alone. The banks' read-sum paths (about 30 cells, 6 ns of data)
# lose up to 0.37 ns from the global route estimate to the extraction, and
# with 0.20 ns six sum_value endpoints of one bank met the margin and failed
# after extraction (+0.306 to -0.065 ns, run R51), where the worst move of
# any tile endpoint was 0.394 ns. With 0.45 ns none did (trial run R54).
export SETUP_MARGIN_GRT = 0.45
