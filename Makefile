# Ness-TF implementation

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
PROJECT_DIR := $(CURDIR)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-tile

# RTL file lists, one make variable for each level
design_files = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL_FILES ?= $(call design_files,designs/tf_tile.json)
TOP_RTL_FILES  ?= $(call design_files,designs/ness_tf.json)
export TILE_RTL_FILES TOP_RTL_FILES

# The flow's make, for one level
flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
         WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs    = $(BUILD)/$(1)/logs/asap7/$(1)/base

# A stage runs again only when the hash of its inputs changes: its files, the
# settings given on the command line (but the thread count, the build folder
# and the sign-off's own settings) and the key of the stage before. The key
# file is rewritten only then, so make sees a new date only then.
# $(1) level, $(2) stage, $(3) stage before, $(4) input files
KEY_SETTINGS = $(filter-out NUM_CORES=% BUILD=% SIGNOFF_%,$(MAKEOVERRIDES))

define stage_key
$(BUILD)/$(1)/$(2).key: $(if $(3),$(BUILD)/$(1)/$(3).done) FORCE
	@mkdir -p $$(@D)
	@(cat $(4) $(if $(3),$(BUILD)/$(1)/$(3).key) 2>/dev/null; echo '$$(KEY_SETTINGS)') | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

CONFIG_FILES = tools/tools.mk flow/$(1)/config.mk
TILE_SDC     = constraints/tf_tile/func.sdc
TOP_SDC      = constraints/ness_tf/func.sdc

# One stage of the flow's make, for a level: $(1) level, $(2) stage, $(3) targets
define flow_stage
$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).key
	$$(call flow,$(1)) $(3)
	@touch $$@
endef

# Stop after detailed routing when the router left violations.
route_clean = @test ! -s $(call reports,$(1))/5_route_drc.rpt || \
  { echo "$(1): detailed routing left violations, see $(call reports,$(1))/5_route_drc.rpt"; exit 1; }

ROUTE_TARGETS = do-5_2_route
FINAL_TARGETS = do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-def-repeats

# tile stages
$(eval $(call stage_key,tf_tile,synth,,$(TILE_RTL_FILES) tools/synth.tcl $(TILE_SDC) $(call CONFIG_FILES,tf_tile) flow/scripts/tile_outline.tcl))
TILE_FLOORPLAN = $(addprefix flow/scripts/,tile_macros.tcl tapcell.tcl tile_pdn.tcl scan_swap.tcl)
TILE_PLACE     = $(addprefix flow/scripts/,tile_pins.tcl spares.tcl scan_stitch.tcl scan.tcl place_repair.tcl place_report.tcl) \
                 flow/spares.json tools/pnr.tcl flow/flow.mk
TILE_CTS       = $(addprefix flow/scripts/,tile_cts.tcl cts_repair.tcl)
$(eval $(call stage_key,tf_tile,floorplan,synth,$(TILE_FLOORPLAN)))
$(eval $(call stage_key,tf_tile,place,floorplan,$(TILE_PLACE)))
$(eval $(call stage_key,tf_tile,cts,place,$(TILE_CTS)))
$(eval $(call stage_key,tf_tile,grt,cts,flow/scripts/route_gate.tcl))
$(eval $(call stage_key,tf_tile,route,grt,))
$(eval $(call stage_key,tf_tile,final,route,scripts/def_repeats.py))
$(eval $(call stage_key,tf_tile,gds,final,))
$(eval $(call stage_key,tf_tile,views,final,$(TILE_SDC) flow/scripts/views.tcl))

$(eval $(call flow_stage,tf_tile,synth,do-netlist do-1_synth do-outline))
$(eval $(call flow_stage,tf_tile,floorplan,do-floorplan))
$(eval $(call flow_stage,tf_tile,place,do-place do-place-report))
$(eval $(call flow_stage,tf_tile,cts,do-cts))
$(eval $(call flow_stage,tf_tile,grt,do-5_1_grt))
$(eval $(call flow_stage,tf_tile,final,$(FINAL_TARGETS)))
$(eval $(call flow_stage,tf_tile,gds,do-gds))

$(BUILD)/tf_tile/route.done: $(BUILD)/tf_tile/route.key
	$(call flow,tf_tile) $(ROUTE_TARGETS)
	$(call route_clean,tf_tile)
	@touch $@

# Each corner's view is written in a session of its own.
$(BUILD)/tf_tile/views.done: $(BUILD)/tf_tile/views.key
	$(call flow,tf_tile) do-views CORNERS=slow
	$(call flow,tf_tile) do-views CORNERS=fast
	$(call flow,tf_tile) do-views CORNERS=typical
	@touch $@

# top stages, on the routed tile's views
TOP_FLOORPLAN = $(addprefix flow/scripts/,top_macros.tcl tiles.tcl top_hub.tcl tapcell.tcl top_pdn.tcl scan_swap.tcl)
TOP_PLACE     = $(addprefix flow/scripts/,top_pins.tcl spares.tcl top_scan_stitch.tcl scan.tcl tiles.tcl top_repeaters.tcl \
                  top_long_nets.tcl place_repair.tcl place_report.tcl) flow/spares.json tools/pnr.tcl flow/flow.mk
TOP_CTS       = $(addprefix flow/scripts/,top_clock.tcl tiles.tcl top_clock_balance.tcl cts_repair.tcl output_budgets.tcl) tools/pnr.tcl
$(eval $(call stage_key,ness_tf,synth,,$(TOP_RTL_FILES) tools/synth.tcl $(TOP_SDC) $(call CONFIG_FILES,ness_tf) $(BUILD)/tf_tile/views.key))
$(eval $(call stage_key,ness_tf,floorplan,synth,$(TOP_FLOORPLAN)))
$(eval $(call stage_key,ness_tf,place,floorplan,$(TOP_PLACE)))
$(eval $(call stage_key,ness_tf,cts,place,$(TOP_CTS)))
$(eval $(call stage_key,ness_tf,grt,cts,$(addprefix flow/scripts/,top_route_layers.tcl route_gate.tcl) tools/pnr.tcl))
$(eval $(call stage_key,ness_tf,route,grt,))
# The timing ECO runs in every build, and passes the routed database through
# when no endpoint is under its margins.
$(eval $(call stage_key,ness_tf,eco,route,flow/eco.mk $(addprefix flow/scripts/,eco.tcl extract_routed.tcl output_budgets.tcl)))
$(eval $(call stage_key,ness_tf,final,eco,flow/scripts/top_final_report.tcl scripts/def_repeats.py))
$(eval $(call stage_key,ness_tf,gds,final,$(BUILD)/tf_tile/gds.key scripts/gds_merge.py scripts/gds_duplicates.py flow/flow.mk))

$(BUILD)/ness_tf/synth.key: $(BUILD)/tf_tile/views.done
$(BUILD)/ness_tf/gds.key: $(BUILD)/tf_tile/gds.done

$(eval $(call flow_stage,ness_tf,synth,do-netlist do-1_synth))
$(eval $(call flow_stage,ness_tf,floorplan,do-floorplan))
$(eval $(call flow_stage,ness_tf,place,do-place do-place-report))
$(eval $(call flow_stage,ness_tf,cts,do-cts))
$(eval $(call flow_stage,ness_tf,grt,do-5_1_grt))
$(eval $(call flow_stage,ness_tf,final,$(FINAL_TARGETS)))
$(eval $(call flow_stage,ness_tf,gds,do-gds-once))

$(BUILD)/ness_tf/route.done: $(BUILD)/ness_tf/route.key
	$(call flow,ness_tf) $(ROUTE_TARGETS)
	$(call route_clean,ness_tf)
	cp $(call results,ness_tf)/5_2_route.odb $(call results,ness_tf)/5_2_route_routed.odb
	@touch $@

# Timing ECO on the routed top, from its routed database
$(BUILD)/ness_tf/eco.done: $(BUILD)/ness_tf/eco.key
	$(call flow,ness_tf) -f $(PROJECT_DIR)/flow/eco.mk do-eco
	$(call route_clean,ness_tf)
	@touch $@

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile gds-tile views-tile
synth-tile: $(BUILD)/tf_tile/synth.done
floorplan-tile: $(BUILD)/tf_tile/floorplan.done
place-tile: $(BUILD)/tf_tile/place.done
cts-tile: $(BUILD)/tf_tile/cts.done
grt-tile: $(BUILD)/tf_tile/grt.done
route-tile: $(BUILD)/tf_tile/final.done
gds-tile: $(BUILD)/tf_tile/gds.done
views-tile: $(BUILD)/tf_tile/views.done

.PHONY: synth-top floorplan-top place-top cts-top grt-top eco-top route-top gds-top
synth-top: $(BUILD)/ness_tf/synth.done
floorplan-top: $(BUILD)/ness_tf/floorplan.done
place-top: $(BUILD)/ness_tf/place.done
cts-top: $(BUILD)/ness_tf/cts.done
grt-top: $(BUILD)/ness_tf/grt.done
eco-top: $(BUILD)/ness_tf/eco.done
route-top: $(BUILD)/ness_tf/final.done
gds-top: $(BUILD)/ness_tf/gds.done

# Layout pictures of both levels, from their last DEF
.PHONY: images
images:
	scripts/layout_images.sh

# Early sign-off of each level, on its placed DEF, or on the top's netlist
# where the top is not placed yet.
.PHONY: early
early: $(BUILD)/tf_tile/place.done $(BUILD)/ness_tf/synth.done
	signoff run signoff/tf_tile.toml --early $(call results,tf_tile)/3_place.def
	if [ -f $(BUILD)/ness_tf/place.done ]; then \
	  signoff run signoff/ness_tf.toml --early $(call results,ness_tf)/3_place.def; else \
	  signoff run signoff/ness_tf.toml --early $(call results,ness_tf)/1_2_yosys.v; fi

# Equivalence of the tile's placed netlist with its RTL
.PHONY: equivalence-tile
equivalence-tile: $(BUILD)/tf_tile/place.done
	$(call flow,tf_tile) do-equivalence

# The tile's flow through global and detailed placement, as CI runs it
.PHONY: ci-place-tile
ci-place-tile: place-tile

# floorplan and scan check of each placed level
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram_256x64.lef)
TILE_CHAIN_REPORT = $(call reports,tf_tile)/scan_chains.txt

.PHONY: check-floorplan
check-floorplan: $(BUILD)/tf_tile/place.done
	LEVEL=tf_tile DEF=$(call results,tf_tile)/3_place.def LEFS="$(PLATFORM_LEFS)" \
	  $(PNR_CMD) scripts/check_floorplan.tcl
	if [ -f $(BUILD)/ness_tf/place.done ]; then \
	  LEVEL=ness_tf DEF=$(call results,ness_tf)/3_place.def \
	  LEFS="$(PLATFORM_LEFS) $(BUILD)/tf_tile/views/tf_tile.lef" TILE_CHAINS="$$(cat $(TILE_CHAIN_REPORT))" \
	  $(PNR_CMD) scripts/check_floorplan.tcl; fi

.PHONY: clean
clean:
	rm -rf $(BUILD)/tf_tile $(BUILD)/ness_tf

# Protocol models, outside CI
.PHONY: model
model:
	scripts/run_models.sh

# Own checks beside sign-off: flat timing, layout targets, bus plan, spares
include scripts/checks.mk
include scripts/spares.mk
include flow/handoff.mk
include formal/mutants/mutants.mk

# Whole sign-off: both levels to GDS, the sign-off command on each, and the
# project's own checks. The tile's sign-off runs beside the top's flow, and
# the top's after it. SIGNOFF_FLAGS=--release holds every run to the release
# bars. Each step runs even when an earlier one fails, and the target fails
# if any did.
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_TOP_JOBS  ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-levels signoff-tile signoff-top
signoff:
	@status=0; \
	rm -f $(BUILD)/signoff_tf_tile.status; \
	$(MAKE) --no-print-directory -k -j 2 signoff-levels || status=1; \
	test "$$(cat $(BUILD)/signoff_tf_tile.status 2>/dev/null)" = 0 || status=1; \
	scripts/run_latency_bench.sh || status=1; \
	scripts/check_reset_x.sh || status=1; \
	scripts/scan_shift_sim.sh || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory bus-plan || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	exit $$status

signoff-levels: signoff-tile signoff-top

# The top's sign-off reads the tile's report, for the tile's power among
# others, so it waits for the tile's sign-off, which keeps its verdict in a
# file and lets the top's go on.
signoff-tile: gds-tile views-tile
	signoff run signoff/tf_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_tf_tile.log; \
	  echo $$? > $(BUILD)/signoff_tf_tile.status

signoff-top: gds-top signoff-tile
	signoff run signoff/ness_tf.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_ness_tf.log
