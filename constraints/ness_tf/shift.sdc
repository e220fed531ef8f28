# Top constraints, scan shift

set_units -time ps -capacitance fF

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold both scan controls high in shift mode.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fabric ports and chain 32
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[32]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[32]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# every other port on the core clock
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $fabric_inputs $port] < 0 && [get_name $port] ne "rst_n"} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_outputs $port] < 0} { lappend core_outputs $port }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core reset
# The core reset is asynchronous at the port. Bound its path to the reset
# synchronizer and, through its clear, to the registers that it resets.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous reset, which has no meaning.
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and hclk
# The clocks meet only at tf_sync synchronizers and at data that the
# handshake holds stable. Bound each crossing to one core period, without the
# clock trees.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound the crossings from hclk to clk alike.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop the hold checks from clk to the asynchronous hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Drop the hold checks from hclk to clk alike.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
