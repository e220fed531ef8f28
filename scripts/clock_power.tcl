# Clock network power and delay stages of the top

foreach name {CORNER LIBS TILE_LIB SDC NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_power: FAILED, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LIBS) $::env(TILE_LIB) $::env(SDC) $::env(NETLIST) $::env(SPEF)] {
  if {![file readable $path]} {
    puts "clock_power: FAILED, cannot read $path"
    exit 1
  }
}

# read the routed top at one corner
foreach lib [concat $::env(LIBS) $::env(TILE_LIB)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design ness_tf
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Count the delay buffers ahead of the hub's tap and the early branch's.
foreach tap {clock_tap_hub clock_tap_early} {
  set stages [llength [get_cells -quiet ${tap}_delay_*]]
  puts "clock_power: $::env(CORNER) $tap delay stages $stages"
}

# Report the clock group of the power report, at a data activity of 0.1.
# The tiles are macros here, so their own trees count in the macro group.
set_power_activity -global -activity 0.1
with_output_to_variable report [list report_power -digits 4]
set found 0
foreach line [split $report "\n"] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    puts [format "clock_power: %s clock network %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
      $::env(CORNER) [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    set found 1
  }
}
if {!$found} {
  puts "clock_power: FAILED, no clock group in the power report"
  exit 1
}
