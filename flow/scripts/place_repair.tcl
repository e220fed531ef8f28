# Timing repair after placement

source $::env(PNR_PROCS)
if {[env_var_exists_and_non_empty REPAIR_AREA_PER_PERIOD]} {
  repair_area_per_period $::env(REPAIR_AREA_PER_PERIOD)
}
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
