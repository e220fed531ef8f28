# Timing ECO step of the top's flow, read beside the flow's own Makefile

# Endpoints under these slacks, in ps, at either corner are repaired.
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN  ?= 15

# The routed database that the route stage keeps, and the delay cell that
# goes in front of each pin that misses hold
export ECO_INPUT        ?= 5_2_route_routed.odb
export ECO_HOLD_CELL    ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_CELLS_PER_PIN ?= 4

# Parasitics come from the open extractor that sign-off uses, on a DEF of
# the layout. The place and route tool's own extraction read the worst hold
# path of the top's layout of d14a4fb 25 ps worse than sign-off.
export ECO_EXTRACT_CMD  = $(shell command -v openroad) -exit -no_splash -no_init -threads $(NUM_CORES)
export ECO_LEFS         = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Repair timing on the routed database, and route what the repair changed.
.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) $(PROJECT_DIR)/flow/scripts/eco.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/5_4_eco.log)
