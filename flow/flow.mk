# Steps of the flow beyond the stock ones

# Report timing of the placed design and write it as DEF.
.PHONY: do-place-report
do-place-report:
	($(TIME_CMD) $(OPENROAD_CMD) $(FLOW_SCRIPTS)/place_report.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/3_7_place_report.log)

# Write the routed tile's timing view of one corner, from constraints without
# drivers, and the abstract with the slow one. Call with CORNERS set to that
# corner alone.
.PHONY: do-views
do-views:
	(TIMING_VIEWS=1 $(TIME_CMD) $(OPENROAD_CMD) $(FLOW_SCRIPTS)/views.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/views_$(CORNERS).log)

# Derive the outline from the synthesized netlist.
.PHONY: do-outline
do-outline:
	($(TIME_CMD) $(OPENROAD_CMD) $(FLOW_SCRIPTS)/tile_outline.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/1_3_outline.log)
