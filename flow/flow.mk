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

# Drop the patches that the router wrote twice from the final DEF, which the
# GDS is streamed from and the sign-off reads.
.PHONY: do-def-repeats
do-def-repeats:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/def_repeats.py $(RESULTS_DIR)/6_final.def \
	  2>&1 | tee $(abspath $(LOG_DIR)/6_1_repeats.log)

# Merge the routed DEF with the cells' GDS, each cell written once, and stop
# on coincident duplicates. The stock merge adds every file into the cells of
# the same name, so a block's own standard cells doubled those of the library.
# PYTHON_EXE must have the klayout module.
.PHONY: do-gds-once
do-gds-once:
	@mkdir -p $(LOG_DIR)
	$(UNSET_AND_MAKE) do-klayout_tech do-klayout
	($(TIME_CMD) $(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_merge.py --design $(DESIGN_NAME) \
	   --def $(RESULTS_DIR)/6_final.def --tech $(OBJECTS_DIR)/klayout.lyt \
	   $(if $(GDS_LAYER_MAP),--layer-map $(GDS_LAYER_MAP)) --out $(GDS_MERGED_FILE) $(GDS_FILES)) \
	  2>&1 | tee $(abspath $(LOG_DIR)/6_1_merge.log)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_duplicates.py $(GDS_MERGED_FILE) --reference $(GDS_FILES) \
	  2>&1 | tee $(abspath $(LOG_DIR)/6_2_duplicates.log)
	cp $(GDS_MERGED_FILE) $(GDS_FINAL_FILE)
