# Timing gate before detailed routing

# Stop ahead of detailed routing while setup on the global routes misses by
# more than the level allows, since the router does not recover it.
estimate_parasitics -global_routing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "route gate: worst setup slack %.1f ps on global routes, limit %s ps" $worst $::env(ROUTE_START_SLACK)]
if {$worst < $::env(ROUTE_START_SLACK)} {
  report_checks -path_delay max -group_path_count 10 -format end
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "route gate: setup misses by more than $::env(ROUTE_START_SLACK) ps, so detailed routing does not start"
}
