# Project checks beside sign-off

OWN_DIR   = $(BUILD)/own
FLAT_DIR  = $(OWN_DIR)/flat_timing
LATENCY_LOG = $(BUILD)/tb/latency/latency.log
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

# One flat timing run: $(1) mode, $(2) corner, $(3) folder, $(4) netlist and
# parasitics of both levels, $(5) flags. A failed run is remembered and the
# others still run.
flat_run = MODE=$(1) CORNER=$(2) LIBS="$($(2)_LIBS)" SDC=constraints/ness_tf/$(1).sdc \
  REPORT=$(3)/$(1)_$(2).rpt $(4) $(5) $(PNR_CMD) scripts/flat_timing.tcl || status=1;
flat_all = status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(call flat_run,$(mode),$(corner),$(1),$(2),$(3)))) exit $$status

# flat timing on the routed levels, with extracted parasitics
# No target here depends on a flow stage, to avoid starting the flow from a
# check. Each script fails instead when an input is missing.
ROUTED_LEVELS = TOP_NETLIST=$(call results,ness_tf)/6_final.v TOP_SPEF=$(call results,ness_tf)/6_final.spef \
  TILE_NETLIST=$(call results,tf_tile)/6_final.v TILE_SPEF=$(call results,tf_tile)/6_final.spef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)/routed
	@rm -f $(FLAT_DIR)/routed/*.rpt
	@$(call flat_all,$(FLAT_DIR)/routed,$(ROUTED_LEVELS),)

# flat timing on the placed levels, with parasitics estimated from placement
# and ideal clocks
PLACED_DIR = $(FLAT_DIR)/placed
PLACED_LEVELS = TOP_NETLIST=$(PLACED_DIR)/ness_tf.v TOP_SPEF=$(PLACED_DIR)/ness_tf.spef \
  TILE_NETLIST=$(PLACED_DIR)/tf_tile.v TILE_SPEF=$(PLACED_DIR)/tf_tile.spef

.PHONY: flat-timing-placed
flat-timing-placed:
	@mkdir -p $(PLACED_DIR)
	@rm -f $(PLACED_DIR)/*.rpt
	LEFS="$(PLATFORM_LEFS)" LIBS="$(slow_LIBS)" RC=$(WIRE_RC) DEF=$(call results,tf_tile)/3_place.def \
	  NETLIST=$(PLACED_DIR)/tf_tile.v SPEF=$(PLACED_DIR)/tf_tile.spef $(PNR_CMD) scripts/placed_parasitics.tcl
	LEFS="$(PLATFORM_LEFS) $(TILE_VIEW_LEF)" LIBS="$(slow_LIBS)" RC=$(WIRE_RC) DEF=$(call results,ness_tf)/3_place.def \
	  NETLIST=$(PLACED_DIR)/ness_tf.v SPEF=$(PLACED_DIR)/ness_tf.spef $(PNR_CMD) scripts/placed_parasitics.tcl
	@$(call flat_all,$(PLACED_DIR),$(PLACED_LEVELS),ESTIMATED_PARASITICS=1 IDEAL_CLOCKS=1)

# layout targets, on the latest DEF of each level
.PHONY: check-targets
check-targets:
	python3 scripts/check_targets.py --tile-lef $(TILE_VIEW_LEF) $(addprefix --lef ,$(PLATFORM_LEFS))

# bus plan table, from the layouts, the latency bench and flat timing
.PHONY: bus-plan
bus-plan:
	python3 scripts/bus_plan.py --tile-lef $(TILE_VIEW_LEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	  --latency-log $(LATENCY_LOG) --flat-timing $(FLAT_DIR)
