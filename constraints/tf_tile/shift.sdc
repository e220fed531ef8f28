# Tile constraints, scan shift

set_units -time ps -capacitance fF

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold both scan controls high in shift mode.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every port keeps 30% of the period inside the tile, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 7000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 7000 $outputs
set_output_delay {*}$outside -min 0 $outputs
