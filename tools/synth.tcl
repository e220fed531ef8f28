# Synthesis of one level

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# libraries, standard cells first and macros last
foreach lib [env_list LIB_FILES] {
  read_liberty $lib
}
foreach lib [env_list MACRO_LIB_FILES] {
  read_liberty $lib
}
foreach lef [env_list LEF_FILES] {
  read_lef $lef
}
set_dont_use [env_list DONT_USE_CELLS]
set_tie_cells -high [env_list TIEHI_CELL_AND_PORT] -low [env_list TIELO_CELL_AND_PORT] -per_port
set_thread_count $::env(NUM_CORES)

# Keep every register of the text under its own name and polarity, so that
# sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# sources
set blackboxes [env_list SYNTH_BLACKBOXES]
set rtl_options [list -top $::env(DESIGN_NAME)]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[env_list RTL_FILES]

# Keep the synchronizers as modules, so that layout can find their registers
# and leave them out of the scan chains.
foreach module [env_list SYNTH_KEEP_MODULES] {
  set_keep_hierarchy $module*
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build, with the inner stages that guide the equivalence check
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# results
file mkdir $::env(REPORTS_DIR)
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4 > $::env(REPORTS_DIR)/synth_estimate.txt
report_checks -path_count 5 > $::env(REPORTS_DIR)/synth_paths.txt
write_netlist $::env(NETLIST)
