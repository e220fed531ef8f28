# Hand-off views of both levels

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_RULES   = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES   = func shift

# Largest difference, in ps, between a Liberty view's port times and those of
# the routed block at the same corner
HANDOFF_BOUND   = 5

# Largest difference, in ps, between a port's slack under the hand-off
# constraints and under the project's own, both without the credit for shared
# clock paths. The hand-off files round to 0.01 ps.
HANDOFF_SDC_BOUND = 0.1

# Ports whose Liberty arcs are reported and not judged. The scan controls are
# held by case analysis in both sign-off modes, and in the views they stay
# free, with the flow's ten-cycle budget. At the top, the bounds on rst_n and
# on the scan controls into hclk ignore the clock trees, which no Liberty arc
# can carry, so the view lets those inputs arrive later by the clock arrival
# at the registers that take them.
handoff_unjudged_tf_tile = scan_en scan_mode
handoff_unjudged_ness_tf = scan_en scan_mode rst_n

# libraries of a level at a corner, the top with the tile's views as sign-off
# reads them: $(1) level, $(2) corner
handoff_kit_slow    = SS
handoff_kit_fast    = FF
handoff_kit_typical = TT
handoff_libs = $(call corner_libs,$(handoff_kit_$(2))) \
  $(if $(filter ness_tf,$(1)),$(BUILD)/tf_tile/views/tf_tile_$(2).lib)

# Parasitics come from the open extractor that sign-off runs, on the DEF of
# each level. The place and route tool's own extraction, with the same rules,
# gave the tile of d14a4fb 8.6% more capacitance than sign-off's, and put the
# top's clock insertion 26 ps lower at the slow corner.
HANDOFF_EXTRACT_CMD = $(shell command -v openroad) -exit -no_splash -no_init -threads $(NUM_CORES)

# One session with its log, shown when it fails: $(1) log name, $(2) what
# it writes, $(3) settings, $(4) command
handoff_session = echo "handoff: $(strip $(2))"; \
  $(3) $(4) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
  { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; };

# layouts of each level; a later include may point the top at another
# variant of its flow
HANDOFF_TOP_RESULTS ?= $(call results,ness_tf)
handoff_results = $(if $(filter ness_tf,$(1)),$(HANDOFF_TOP_RESULTS),$(call results,$(1)))

# settings of each kind of session: $(1) level, $(2) corner, $(3) mode
handoff_common = DESIGN=$(1) CORNER=$(2) LIBS="$(call handoff_libs,$(1),$(2))" \
  ODB=$(call handoff_results,$(1))/6_final.odb WORK=$(HANDOFF_WORK)/$(1)
handoff_extract_settings = DESIGN=$(1) DEF=$(call handoff_results,$(1))/6_final.def \
  LEFS="$(PLATFORM_LEFS) $(if $(filter ness_tf,$(1)),$(BUILD)/tf_tile/views/tf_tile.lef)" \
  RULES=$(HANDOFF_RULES) RC=$(WIRE_RC) CORNERS="$(HANDOFF_CORNERS)" OUT=$(HANDOFF_DIR)/$(1)
handoff_view_settings = $(handoff_common) SDC=constraints/$(1)/func.sdc \
  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef OUT=$(HANDOFF_DIR)/$(1)
handoff_sdc_settings = $(handoff_common) MODE=$(3) SDC=constraints/$(1)/$(3).sdc \
  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef OUT=$(HANDOFF_DIR)/$(1)
handoff_check_settings = $(handoff_common) SDC=$(HANDOFF_WORK)/$(1)/$(1)_views.sdc \
  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib \
  FIGURES=$(HANDOFF_WORK)/$(1)/check_$(2).tsv REPORT=$(HANDOFF_WORK)/$(1)/check_$(2).rpt \
  BOUND=$(HANDOFF_BOUND) UNJUDGED="$(handoff_unjudged_$(1))"
handoff_sdc_check_settings = $(handoff_common) MODE=$(3) SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  FIGURES=$(HANDOFF_WORK)/$(1)/sdc_check_$(3)_$(2).tsv REPORT=$(HANDOFF_WORK)/$(1)/sdc_check_$(3)_$(2).rpt \
  BOUND=$(HANDOFF_SDC_BOUND)

# Copy the layout and netlist of a level, extract it, then write its views
# of each corner and its constraints of each mode. The fast corner's session
# of a mode goes first, since the slow one takes the -min delays from it.
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1); \
  echo "handoff: $(1) layout and netlist"; \
  cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds || exit 1; \
  cp $(call handoff_results,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v || exit 1; \
  $(call handoff_session,$(1)/extract,$(1) parasitics,$(call handoff_extract_settings,$(1)), \
    $(HANDOFF_EXTRACT_CMD) flow/scripts/extract_routed.tcl) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1)/views_$(corner), \
    $(1) views of the $(corner) corner,$(call handoff_view_settings,$(1),$(corner)), \
    $(PNR_CMD) flow/scripts/handoff_views.tcl)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,fast slow,$(call handoff_session,$(1)/$(mode)_sdc_$(corner), \
    $(1) $(mode) constraints at the $(corner) corner,$(call handoff_sdc_settings,$(1),$(corner),$(mode)), \
    $(PNR_CMD) flow/scripts/handoff_sdc.tcl)))

# Two sessions of a check, the second against the first. A failure is
# remembered and the other checks still run: $(1) log name, $(2) what it
# checks, $(3) first session's settings, $(4) second session's settings,
# $(5) script, $(6) report
handoff_compare = echo "handoff: $(strip $(2))"; rm -f $(6); \
  if $(3) $(PNR_CMD) $(5) > $(HANDOFF_WORK)/$(1)_1.log 2>&1; then \
    $(4) $(PNR_CMD) $(5) > $(HANDOFF_WORK)/$(1)_2.log 2>&1 || status=1; \
    if test -s $(6); then cat $(6); else tail -n 20 $(HANDOFF_WORK)/$(1)_2.log; status=1; fi; \
  else tail -n 20 $(HANDOFF_WORK)/$(1)_1.log; status=1; fi;

# Compare a level's abstract, pin by pin and shape by shape, with its routed
# layout: $(1) level
handoff_abstract_check = echo "handoff: $(1) abstract against the routed layout"; \
  python3 scripts/lef_abstract_check.py --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
    --def $(call handoff_results,$(1))/6_final.def --macro $(1) || status=1;

# Time each Liberty view in a wrapper against the routed block at its corner,
# and each hand-off constraint file against the project's own at the slow
# corner for setup and the fast one for hold: $(1) level
handoff_check_level = $(call handoff_abstract_check,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_compare,$(1)/check_$(corner), \
    $(1) Liberty view against the routed block at the $(corner) corner, \
    SIDE=block $(call handoff_check_settings,$(1),$(corner)), \
    SIDE=model $(call handoff_check_settings,$(1),$(corner)), \
    scripts/handoff_check.tcl,$(HANDOFF_WORK)/$(1)/check_$(corner).rpt)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call handoff_compare,$(1)/sdc_check_$(mode)_$(corner), \
    $(1) $(mode) constraints against the project's own at the $(corner) corner, \
    SIDE=reference SDC=constraints/$(1)/$(mode).sdc $(call handoff_sdc_check_settings,$(1),$(corner),$(mode)), \
    SIDE=handoff SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc $(call handoff_sdc_check_settings,$(1),$(corner),$(mode)), \
    scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/$(1)/sdc_check_$(mode)_$(corner).rpt)))

# Build the final layouts, then write their views
.PHONY: handoff
handoff: gds-tile views-tile gds-top
	$(MAKE) --no-print-directory handoff-views

# Write the views of the layouts that $(BUILD) holds, with no flow stage, and
# the table of both levels' spares
.PHONY: handoff-views
handoff-views:
	rm -rf $(HANDOFF_DIR)/tf_tile $(HANDOFF_DIR)/ness_tf $(HANDOFF_WORK)
	@$(call handoff_level,tf_tile)
	@$(call handoff_level,ness_tf)
	@$(MAKE) --no-print-directory spare-table SPARE_TABLE=$(HANDOFF_DIR)/spares.csv
	@$(MAKE) --no-print-directory handoff-check

# Check the views already written
.PHONY: handoff-check
handoff-check:
	@status=0; $(call handoff_check_level,tf_tile) $(call handoff_check_level,ness_tf) exit $$status
