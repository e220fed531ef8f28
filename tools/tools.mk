# Tools and their options

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Place and route runs every layout step of the flow. Its own commands, which
# the flow's hooks call by neutral names, are in pnr.tcl.
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)
export PNR_PROCS := $(TOOLS_DIR)/pnr.tcl

# The tree builder spends skew on data paths unless a limit bounds it.
export CTS_TOOL_ARGS = -max_skew $(CLOCK_SKEW_LIMIT)

# Synthesis is a step of the flow's make, where the platform's library lists
# are known. It writes the netlist that the flow's first step reads.
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium

.PHONY: do-netlist
do-netlist:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(RESULTS_DIR)/1_2_yosys.v
	env LIB_FILES="$(WC_NLDM_LIB_FILES)" \
	    MACRO_LIB_FILES="$(MACRO_SLOW_LIBS)" \
	    LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    RTL_FILES="$(RTL_FILES)" \
	    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	    SYNTH_KEEP_MODULES="$(SCAN_EXCLUDE_MODULES)" \
	    SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	    NETLIST=$(RESULTS_DIR)/1_2_yosys.v \
	    SYNTH_STAGES=$(RESULTS_DIR)/1_2_stages \
	    $(SYNTH_CMD) 2>&1 | tee $(LOG_DIR)/1_2_yosys.log
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Equivalence of the placed netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. The scan outputs are taken off both
# sides, since the RTL ties them low, and scan_en is held low.
EQUIV_DIR = $(realpath $(WORK_HOME))/equivalence
EQUIV_LIBS = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)

.PHONY: do-equivalence
do-equivalence:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/equivalence_reference.log
	EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(OPENROAD_CMD) $(FLOW_SCRIPTS)/equivalence_netlist.tcl \
	  2>&1 | tee $(LOG_DIR)/equivalence_netlist.log
	cp -r $(RESULTS_DIR)/1_2_stages $(EQUIV_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800" ) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee $(LOG_DIR)/equivalence.log

# the name that CI uses for the tile's check
.PHONY: eqcheck-tile
eqcheck-tile: equivalence-tile
