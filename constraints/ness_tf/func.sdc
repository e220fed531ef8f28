# Top constraints, functional mode

set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# hit links
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_input_delay {*}$core -max 375 $hit_inputs
set_input_delay {*}$core -min 0 $hit_inputs
set_output_delay {*}$core -max 375 $hit_outputs
set_output_delay {*}$core -min 0 $hit_outputs

# track links
set track_inputs [get_ports {trk0_ready trk1_ready}]
set track_outputs [get_ports {trk0_valid trk0_data[*] trk1_valid trk1_data[*]}]
set_input_delay {*}$core -max 425 $track_inputs
set_input_delay {*}$core -min 0 $track_inputs
set_output_delay {*}$core -max 425 $track_outputs
set_output_delay {*}$core -min 0 $track_outputs

# AHB-Lite slave
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1800 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1800 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan ports, with chain 32 on the fabric clock
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 375 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 375 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 375 [get_ports {scan_in[32]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$fabric -max 375 [get_ports {scan_out[32]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[32]}]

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

# static scan controls in the flow
if {$scan_free} {
  # Give the scan controls a shift period, since they are static in both modes.
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
  # Keep their hold check at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
  # Bound their paths into the fabric clock's registers to the same shift
  # period. The crossing bound above would hold them to one core period,
  # counted from the core registers' mean clock arrival.
  set_max_delay 9410 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks hclk]
}
