# Netlist of the patched RTL's synthesis, as plain lines

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc
source $::env(PROJECT_DIR)/eco/dump_netlist.tcl
dump_block [ord::get_db_block] $::env(ECO_NEW_NETLIST)
puts "eco: wrote $::env(ECO_NEW_NETLIST)"
