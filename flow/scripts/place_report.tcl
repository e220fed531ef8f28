# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup binds at the slow corner and hold at the fast one.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -scene slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scene fast -group_path_count 5 -sort_by_slack -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_def $::env(RESULTS_DIR)/3_place.def

# Stop on an unconstrained endpoint, an illegal placement or a supply that is
# not joined up.
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
if {[file size $setup_report] > 0} {
  error "check_setup finds gaps in the constraints, listed in $setup_report"
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
