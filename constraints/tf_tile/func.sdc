# Tile constraints, functional mode

set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves the scan controls free, so that repair also sees the shift
# paths. Sign-off holds them.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]
if {!$scan_free} {
  # Hold both scan controls low in functional mode.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# loads and drivers
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 10 $outputs

# Timing views are written without the driver, which they would count into
# every arc.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every port is a register inside the tile, which keeps 30% of the period and
# leaves 70% to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 659 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 659 $outputs
set_output_delay {*}$outside -min 0 $outputs

# static scan controls in the flow
if {$scan_free} {
  # Give the scan controls a shift period, since they are static in both modes.
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  # Keep their hold check at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
}
