# Moorhen-HIST top level

export DESIGN_NAME = moorhen_hist
export DESIGN_NICKNAME = moorhen_hist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TOP_DIR = $(FLOW_DIR)/moorhen_hist

# Sources and constraints, the tile's own module left out since the tile
# comes in as a macro
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/hist_tile.sv,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")))
export MODE_SDC = $(TOP_DIR)/func.sdc
export SDC_FILE ?= $(TOP_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Tile views, written from the tile's own run one corner at a time. The
# Liberty in ADDITIONAL_LIBS makes synthesis keep the tile as a black box.
TILE_VIEWS ?= $(BUILD_DIR)/hist_tile/views
export TILE_NAME = hist_tile
export ADDITIONAL_LEFS += $(TILE_VIEWS)/hist_tile.lef
export ADDITIONAL_SLOW_LIBS += $(TILE_VIEWS)/hist_tile_slow.lib
export ADDITIONAL_FAST_LIBS += $(TILE_VIEWS)/hist_tile_fast.lib
export ADDITIONAL_TYP_LIBS += $(TILE_VIEWS)/hist_tile_typ.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/hist_tile_slow.lib
export ADDITIONAL_GDS += $(BUILD_DIR)/hist_tile/final.gds

# Floorplan: the 2:1 outline frozen at RTL freeze, derived in the
# specification (Floorplan) from four tiles around a spine that holds the
# top's cells at 58%, with plain channels between the tiles
export DIE_SIZE_UM = 3067.20 1530.90
export UTILIZATION_TARGET = 58
export CHANNEL_UM = 30
export CORE_MARGIN_UM = 20
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(TOP_DIR)/root_gates.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.66
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/channels.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/channel_fence.tcl

# Repeat the channel wires every 400 um rather than 200. The reset bypass
# from pix_rst_n into the tiles has about 1.7 ns after the tree for the
# 1.4 mm west hop, and each extra repeater on it costs more than it saves.
export MAX_WIRE_UM = 400
export IO_PLACER_H = Metal3 Metal5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export SCAN_CHAINS = pix_clk:8 pix_clk:9 mcu_clk:10
export SCAN_TAIL_EXCLUDE = */stage1$$*

# Clock tree
export PRE_CTS_TCL = $(TOP_DIR)/lift_fence.tcl

# Global route
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/tile_antennas.tcl

# Antenna rule of the set-up for the top, a tightening of the kit's rule
# (flow/scripts/antenna_rule.tcl, in the timing ECO): a gate gets a diode
# when its ratio, summed over the layers where its own wires don't yet join
# diffusion, passes 90% of the limit. On the routed top, the kit's antenna
# deck in its strict form found a gate at 200.4 in R34 and at 200.7 in R35,
# which OpenROAD's check had read at 199.47 and 199.73 and passed. The
# tile's layout passed the strict deck in each of those runs, and takes no
# such rule.
export ANTENNA_RULE_MARGIN = 0.10
export ANTENNA_RULE_DIODE = sg13g2_antennanp

# Detailed route: every third track of Metal3 and Metal5 kept free in the
# channels between the tiles of a side, so that no net of the west channel
# has more than one neighbour over its length (channel_tracks.tcl)
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/channel_tracks.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/channel_tracks_release.tcl

# Layer RC of the top's own estimate. OpenRCX gives the top 9 to 24% more
# capacitance per um on Metal2 to Metal5 than the tile (run R22), where the
# tile buses run side by side through the spine, and with the tile's values
# the top's estimate was 24% under OpenRCX and lost up to 1.2 ns to sign-off
# (run R17).
# Each value is at least the set-up's, which the set-up checks.
export LAYER_PARASITICS_FILE = $(BUILD_DIR)/kit/layer_rc_moorhen_hist.tcl

# Usage-aware estimate at the end of global routing (flow/scripts/usage_rc.tcl).
# One capacitance per layer left the packet decoder's commit paths 7 to 11%
# short of OpenRCX, since their wires cross the spine where the global
# router's usage is highest, and OpenRCX reads 0.75 of the estimate where
# usage is under 0.6 and 1.11 to 1.14 where it is over 0.88 (runs R29, R34
# and R36).
# Each net's estimate is scaled by its GCells' usage, its share in the
# channels and its pin stubs, with coefficients fitted on R36
# (make update-usage-rc-top). The repair at the stage's end and the checks
# take the scaled estimate.
export USAGE_RC_TABLE = $(TOP_DIR)/usage_rc.tsv

# Setup margin at global routing, a tightening of the set-up's 0.20 ns for
# the top alone. The packet decoder's commit paths lose up to 0.727 ns from
# the global route estimate to the extraction, where their one-fanout nets
# detour around a strap row of the spine, and with 0.20 ns cfg_data[10] met
# the margin and failed after extraction (+0.291 to -0.282 ns, run R18).
# With 0.75 ns no endpoint did, and the ECO had nothing to repair (run R20).
export SETUP_MARGIN_GRT = 0.75

# Repair buffers. Fanout buffers of the packet decoder's commit logic on
# the spine were sg13g2_buf_1 driving 47 to 81 fF at 0.36 to 0.43 ns each,
# and those paths lost most between the estimate and sign-off (run R10).
export DONT_USE_CELLS += sg13g2_buf_1
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
