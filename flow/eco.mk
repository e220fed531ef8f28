# Timing ECO step of the top's flow, read beside the flow's own Makefile

# Repair timing on the routed database, and route what the repair changed.
.PHONY: do-eco
do-eco:
	($(TIME_CMD) $(OPENROAD_CMD) $(PROJECT_DIR)/flow/scripts/eco.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/5_4_eco.log)
