# ECO steps of the top's flow, read beside the flow's own Makefile

export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN  ?= 15
export ECO_MAX_LAYER    ?= M6
export ECO_START        ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.odb
export ECO_WORK          = $(OBJECTS_DIR)/eco
export ECO_NEW_NETLIST   = $(ECO_WORK)/new_netlist.txt
export PYTHON3          ?= $(shell command -v python3)

# Dump the patched RTL's netlist.
.PHONY: do-eco-netlist
do-eco-netlist:
	mkdir -p $(ECO_WORK) $(LOG_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) $(PROJECT_DIR)/eco/new_netlist.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/eco_netlist.log)

# Patch, place and route the released database.
.PHONY: do-eco
do-eco:
	mkdir -p $(ECO_WORK) $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) $(PROJECT_DIR)/eco/eco.tcl) 2>&1 | tee $(abspath $(LOG_DIR)/5_4_eco.log)
	cp $(dir $(ECO_START))5_1_grt.sdc $(RESULTS_DIR)/5_1_grt.sdc

# Parasitics come from the open extractor that sign-off uses, as in the
# timing ECO.
export ECO_EXTRACT_CMD = $(shell command -v openroad) -exit -no_splash -no_init -threads $(NUM_CORES)
export ECO_LEFS        = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
