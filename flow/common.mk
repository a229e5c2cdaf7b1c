# Flow settings shared by both levels

export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build
export BUILD_DIR

# Technology set-up generated from the kit
KIT_SETUP ?= $(BUILD_DIR)/kit/setup.mk
include $(KIT_SETUP)

# Two-port SRAM views, which the platform folder does not carry
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAME
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl

# Setup repair without the buffer move, which follows the removal of
# rebuffer chains and serves at global route
export SETUP_SEQUENCE_NO_BUFFER = unbuffer,sizeup,swap,clone,split

# Placement. Sign-off extracts the slow corner with the maximum RC, about
# a tenth over the flow's estimate, so slew and load are repaired with a
# fifth in hand.
export GPL_TIMING_DRIVEN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_UM = 200
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Global route
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_GRT)
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN_GRT)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
