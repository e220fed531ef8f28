# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Time the routes as extracted. Extraction annotates no corner of its own
# session, so its parasitics are written out and read back.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
extract

# Margins for the extraction's difference from sign-off, in ps. On the
# first routed top with this stage, sign-off read setup up to 48 ps and hold
# up to 13 ps worse than the flow's extraction.
set setup_margin 10
set hold_margin 15

proc slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

lassign [slacks] setup hold
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Record where every cell stands and what every net connects, so that only
# the wires of nets that the repair touched are taken out.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on incremental global routes, then legalise the new cells
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose
detailed_placement

# Take out the wires of nets with a new, moved or resized cell or a changed
# connection, and route them again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [concat [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set redo 1; break }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [dict size $moved] new or moved cells, wires of $touched nets taken out"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Report the result on the new routes
extract
lassign [slacks] setup hold
puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup $hold]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
