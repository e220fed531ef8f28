# Tile flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk

export PLATFORM         = asap7
export DESIGN_NAME      = tf_tile
export DESIGN_NICKNAME  = tf_tile
export RTL_FILES       ?= $(TILE_RTL_FILES)
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT_DIR)/constraints/tf_tile/func.sdc
export SCAN_FREE        = 1

# libraries
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_SLOW_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MACRO_FAST_LIBS  = $(MACRO_SLOW_LIBS)
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_SLOW_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export VIEWS_DIR        = $(WORK_HOME)/views

# DFFHQx4 has no scan twin, and the platform would overwrite a plain setting.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan, with the outline derived from the netlist after synthesis
export TILE_UTILIZATION = 56
export PLACE_GROWTH     = 1.07
-include $(WORK_HOME)/outline.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/tile_macros.tcl
# The stock macro placer keeps cells this far off fixed macros.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL      = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL          = $(PROJECT_DIR)/flow/scripts/tile_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE_MODULES = tf_sync
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/tile_pins.tcl
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5
export PLACE_DENSITY    = 0.62
export SCAN_CHAINS      = 8
export POST_RESIZE_TCL  = $(PROJECT_DIR)/flow/scripts/place_repair.tcl

# clock tree, with the SRAMs on the register tree and repair after the
# constraints are read again on the built tree
export PRE_CTS_TCL      = $(PROJECT_DIR)/flow/scripts/tile_cts.tcl
export POST_CTS_TCL     = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC        = $(SDC_FILE)
export CLOCK_LAYER      = M5
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF     = BUFx16f_ASAP7_75t_L
export CLOCK_SKEW_LIMIT = 30
export HOLD_SLACK_MARGIN = 15

# fill of each threshold, without decaps: the platform would add them after
# routing, where they can break the spacing to wires
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# routing, which starts only from global routes without overflow and with
# setup nearly met
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_gate.tcl
export ROUTE_START_SLACK = -20
export DETAILED_ROUTE_END_ITERATION = 30

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
include $(PROJECT_DIR)/flow/flow.mk
