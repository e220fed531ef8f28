# Project checks beside sign-off

# The top's flow variant and its description. Each variant but base writes
# into folders of its own, so that two tops' results stay apart.
FLOW_VARIANT ?= base
TOP_DESIGN   ?= designs/ness_tf.json
variant_folder = $(if $(filter base,$(FLOW_VARIANT)),$(1),$(1)_$(FLOW_VARIANT))

OWN_DIR   = $(call variant_folder,$(BUILD)/own)
FLAT_DIR  = $(OWN_DIR)/flat_timing
LATENCY_LOG = $(call variant_folder,$(BUILD)/tb)/latency/latency.log
TILE_VIEW_LEF = $(BUILD)/tf_tile/views/tf_tile.lef

# libraries of each corner, three threshold flavours and the SRAMs
NLDM_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(NLDM_DIR)/fakeram7_64x256.lib $(NLDM_DIR)/fakeram_256x64.lib
corner_libs = $(foreach vt,L R SL,$(addprefix $(NLDM_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(SRAM_LIBS)
slow_LIBS = $(call corner_libs,SS)
fast_LIBS = $(call corner_libs,FF)
WIRE_RC   = $(FLOW_HOME)/platforms/asap7/setRC.tcl

FLAT_MODES   = func shift
FLAT_CORNERS = slow fast

# One flat timing run: $(1) mode, $(2) corner, $(3) folder, $(4) name of a
# function that gives the netlists and parasitics of both levels at a corner,
# $(5) flags. A failed run is remembered and the others still run.
flat_run = MODE=$(1) CORNER=$(2) LIBS="$($(2)_LIBS)" SDC=constraints/ness_tf/$(1).sdc \
  REPORT=$(3)/$(1)_$(2).rpt $(call $(4),$(2)) $(5) $(PNR_CMD) scripts/flat_timing.tcl || status=1;
flat_all = status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(call flat_run,$(mode),$(corner),$(1),$(2),$(3)))) exit $$status

# flat timing on the routed levels, with the sign-off's netlists and
# parasitics of each level
# No target here depends on a flow stage, to avoid starting the flow from a
# check. Each script fails instead when an input is missing.
routed_levels = TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$($(1)_SPEF) \
  TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$($(1)_SPEF)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)/routed
	@rm -f $(FLAT_DIR)/routed/*.rpt
	@$(call flat_all,$(FLAT_DIR)/routed,routed_levels,)

# flat timing on the placed levels, with parasitics estimated from placement
# and ideal clocks
PLACED_DIR = $(FLAT_DIR)/placed
TOP_RESULTS = $(BUILD)/ness_tf/results/asap7/ness_tf/$(FLOW_VARIANT)
placed_levels = TOP_NETLIST=$(PLACED_DIR)/ness_tf.v TOP_SPEF=$(PLACED_DIR)/ness_tf.spef \
  TILE_NETLIST=$(PLACED_DIR)/tf_tile.v TILE_SPEF=$(PLACED_DIR)/tf_tile.spef

.PHONY: flat-timing-placed
flat-timing-placed:
	@mkdir -p $(PLACED_DIR)
	@rm -f $(PLACED_DIR)/*.rpt
	LEFS="$(PLATFORM_LEFS)" LIBS="$(slow_LIBS)" RC=$(WIRE_RC) DEF=$(call results,tf_tile)/3_place.def \
	  NETLIST=$(PLACED_DIR)/tf_tile.v SPEF=$(PLACED_DIR)/tf_tile.spef $(PNR_CMD) scripts/placed_parasitics.tcl
	LEFS="$(PLATFORM_LEFS) $(TILE_VIEW_LEF)" LIBS="$(slow_LIBS)" RC=$(WIRE_RC) DEF=$(TOP_RESULTS)/3_place.def \
	  NETLIST=$(PLACED_DIR)/ness_tf.v SPEF=$(PLACED_DIR)/ness_tf.spef $(PNR_CMD) scripts/placed_parasitics.tcl
	@$(call flat_all,$(PLACED_DIR),placed_levels,ESTIMATED_PARASITICS=1 IDEAL_CLOCKS=1)

# layout, scan and clock targets, on the final layouts
# Each folder can be pointed elsewhere from the environment, for example at a
# frozen copy of an earlier layout, and the scripts read the same variables.
TILE_WORK    ?= $(BUILD)/tf_tile
TOP_WORK     ?= $(BUILD)/ness_tf
TILE_SIGNOFF ?= $(BUILD)/signoff/tf_tile
TOP_SIGNOFF  ?= $(BUILD)/signoff/ness_tf
TARGETS_DIR  ?= $(OWN_DIR)/targets
export TILE_WORK TOP_WORK TILE_SIGNOFF TOP_SIGNOFF

# the sign-off's netlists and parasitics of each level and corner
slow_SPEF = SS.spef
fast_SPEF = FF.spef
clock_tf_tile = SDC=constraints/tf_tile/func.sdc NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  SPEF=$(TILE_SIGNOFF)/parasitics/$($(1)_SPEF)
clock_ness_tf = SDC=constraints/ness_tf/func.sdc NETLIST=$(TOP_SIGNOFF)/layout/final.v \
  SPEF=$(TOP_SIGNOFF)/parasitics/$($(1)_SPEF) TILE_LIB=$(TILE_WORK)/views/tf_tile_$(1).lib
clock_flat = SDC=constraints/ness_tf/func.sdc NETLIST=$(TOP_SIGNOFF)/layout/final.v \
  SPEF=$(TOP_SIGNOFF)/parasitics/$($(1)_SPEF) TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$($(1)_SPEF)

# One clock tree run: $(1) level, $(2) corner. A failed run is remembered and
# the others still run, so that the script reports every figure.
clock_run = echo "clock_tree: $(1) $(2)"; \
  LEVEL=$(1) CORNER=$(2) LIBS="$($(2)_LIBS)" REPORT=$(TARGETS_DIR)/$(1)_$(2).rpt $(call clock_$(1),$(2)) \
  $(PNR_CMD) scripts/clock_tree.tcl > $(TARGETS_DIR)/$(1)_$(2).log 2>&1 || \
  { status=1; tail -n 3 $(TARGETS_DIR)/$(1)_$(2).log; };

.PHONY: check-targets
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/*.rpt
	@status=0; $(foreach level,tf_tile ness_tf flat,$(foreach corner,slow fast,$(call clock_run,$(level),$(corner)))) \
	python3 scripts/check_targets.py --stage final --variant $(FLOW_VARIANT) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  --clock-reports $(TARGETS_DIR) --table $(TARGETS_DIR)/targets.txt || status=1; exit $$status

# bus plan table, from the layouts, the latency bench and flat timing
BUS_PLAN_FLAGS ?=

.PHONY: bus-plan
bus-plan:
	python3 scripts/bus_plan.py --variant $(FLOW_VARIANT) --design $(TOP_DESIGN) --tile-lef $(TILE_VIEW_LEF) \
	  $(addprefix --lef ,$(PLATFORM_LEFS)) --latency-log $(LATENCY_LOG) --flat-timing $(FLAT_DIR) $(BUS_PLAN_FLAGS)
