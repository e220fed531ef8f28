# Top flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk

export PLATFORM         = asap7
export DESIGN_NAME      = ness_tf
export DESIGN_NICKNAME  = ness_tf
export RTL_FILES       ?= $(TOP_RTL_FILES)
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT_DIR)/constraints/ness_tf/func.sdc
export SCAN_FREE        = 1

# the tile's placed views
TILE_VIEWS              = $(WORK_HOME)/../tf_tile/views
export TILE_LEF         = $(TILE_VIEWS)/tf_tile.lef
export SYNTH_BLACKBOXES = tf_tile

# libraries
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export MACRO_SLOW_LIBS  = $(TILE_VIEWS)/tf_tile_slow.lib
export MACRO_FAST_LIBS  = $(TILE_VIEWS)/tf_tile_fast.lib
export ADDITIONAL_LEFS  = $(TILE_LEF)
export ADDITIONAL_LIBS  = $(MACRO_SLOW_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)

# DFFHQx4 has no scan twin, and the platform would overwrite a plain setting.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan from the tile's size: four rows of mirrored pairs about a spine,
# channels between the rows and at both ends for the vertical exchange. The
# south end is taller, since the hub, the ports and the buses of both columns
# meet there.
TILE_SIZE              := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
export TILE_WIDTH       = $(word 1,$(TILE_SIZE))
export TILE_HEIGHT      = $(word 2,$(TILE_SIZE))
export SPINE_WIDTH      = 48.384
export ROW_CHANNEL      = 8.1
export SOUTH_CHANNEL    = 16.2
export END_CHANNEL      = 5.4
export CORE_MARGIN_X    = 1.296
export CORE_MARGIN_Y    = 1.08
export CORE_AREA        = $(shell awk 'BEGIN { \
  w = 2 * $(TILE_WIDTH) + $(SPINE_WIDTH); h = 4 * $(TILE_HEIGHT) + 3 * $(ROW_CHANNEL) + $(SOUTH_CHANNEL) + $(END_CHANNEL); \
  printf "%.3f %.3f %.3f %.3f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_MARGIN_X) + w, $(CORE_MARGIN_Y) + h }')
export DIE_AREA         = $(shell awk 'BEGIN { split("$(CORE_AREA)", c, " "); \
  printf "0 0 %.3f %.3f", c[3] + $(CORE_MARGIN_X), c[4] + $(CORE_MARGIN_Y) }')
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_hub.tcl
# The stock macro placer keeps cells this far off fixed macros.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL      = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL          = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE_MODULES = tf_sync
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5 M7
export PLACE_DENSITY    = 0.55
export TILE_CHAINS      = 8

# The wrap gets repeaters in the strips between the tile rows before global
# placement, and every other net longer than a tile row is estimated and
# routed on the upper layers.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_repeaters.tcl
# BUFx4f in RVT took 90 to 160 ps a stage at sign-off's slow corner, and
# the diagonal wrap from row 3 to row 0 missed setup by 34 ps.
export WRAP_REPEATER    = BUFx6f_ASAP7_75t_L
# The last repeater drives a whole tile's length of M7 into a tile pin whose
# view gives up to 26 fF. With a BUFx6f one such pin read 289 ps of slew
# against its limit of 276 ps at the slow corner; a BUFx12f gave 256 ps.
export WRAP_LAST_REPEATER = BUFx12f_ASAP7_75t_L
export WRAP_LAYER       = M7
export PRE_RESIZE_TCL   = $(PROJECT_DIR)/flow/scripts/top_long_nets.tcl
export LONG_NET_LENGTH  = 140
export LONG_NET_LAYERS  = M6-M7
export POST_RESIZE_TCL  = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export REPAIR_AREA_PER_PERIOD = 20

# clock tree: a trunk up the spine with one tap at each row and one at the
# hub, and an early branch for the link port registers, with repair after
# the constraints are read again on the built tree
export PRE_CTS_TCL      = $(PROJECT_DIR)/flow/scripts/top_clock.tcl
export POST_CTS_TCL     = $(PROJECT_DIR)/flow/scripts/top_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC        = $(SDC_FILE)
export RESTATE_OUTPUT_BUDGETS = 1
export CLOCK_LAYER      = M5
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_EARLY_LATENCY = rows
export CLOCK_TRUNK_LAYER = M7
export CLOCK_EARLY_PORTS = hit0_* hit1_* trk0_* trk1_*
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export CLOCK_SKEW_LIMIT = 30
export HOLD_BUFFER_PERCENT = 40
export HOLD_SLACK_MARGIN = 10

# routing, which starts only from global routes without overflow and with
# setup nearly met
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_route_layers.tcl
export WRAP_ROUTE_LAYERS = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_gate.tcl
export ROUTE_START_SLACK = -20
export DETAILED_ROUTE_END_ITERATION = 30

# fill of each threshold, without decaps: the platform would add them after
# routing, where they can break the spacing to wires
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# final report, with resistance on the supply layers
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_final_report.tcl
export FINAL_TIMING_MODES = func shift

# layout, with the routed tile's own
export ADDITIONAL_GDS   = $(WORK_HOME)/../tf_tile/results/asap7/tf_tile/base/6_final.gds

FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
include $(PROJECT_DIR)/flow/flow.mk
