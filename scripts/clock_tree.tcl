# Clock insertion and skew

proc fail {text} {
  puts "clock_tree: FAILED, $text"
  if {[info exists ::report]} {
    puts $::report "clock_tree: FAILED, $text"
    close $::report
  }
  exit 1
}

# open the report, so that no earlier one outlives a failed run
if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} { fail "REPORT is not set" }
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# check the inputs
foreach name {LEVEL CORNER LIBS SDC NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set inputs [list $::env(SDC) $::env(NETLIST) $::env(SPEF)]
switch $level {
  tf_tile {}
  ness_tf {
    if {![info exists ::env(TILE_LIB)] || $::env(TILE_LIB) eq ""} { fail "TILE_LIB is not set" }
    lappend inputs $::env(TILE_LIB)
  }
  flat {
    foreach name {TILE_NETLIST TILE_SPEF} {
      if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
    lappend inputs $::env(TILE_NETLIST) $::env(TILE_SPEF)
  }
  default { fail "LEVEL is $level, not tf_tile, ness_tf or flat" }
}
if {$corner ni {slow fast}} { fail "CORNER is $corner, not slow or fast" }
foreach path [concat $::env(LIBS) $inputs] {
  if {![file readable $path]} { fail "cannot read $path" }
}

say "clock_tree: $level, $corner corner"
foreach path $inputs {
  say "input [file normalize $path]"
}

# read the libraries
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$level eq "ness_tf"} {
  read_liberty $::env(TILE_LIB)
}

# link the level
if {$level eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(NETLIST)
set top [expr {$level eq "tf_tile" ? "tf_tile" : "ness_tf"}]
if {![link_design $top -no_black_boxes]} { fail "the netlist uses cells that no library has" }
set tiles [get_cells -quiet -filter "ref_name == tf_tile" *]
if {$level ne "tf_tile" && [llength $tiles] != 8} { fail "[llength $tiles] tile instances linked, 8 expected" }

# read the parasitics, the tile's once for each instance
read_spef $::env(SPEF)
if {$level eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# read the constraints and propagate the clocks
# Hold the scan controls as sign-off does, and count the port budgets from the
# built tree.
set ::env(SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take the derates off, so that every figure is the tree's own delay. The
# constraints derate late paths by 5%, which would add 5% to insertion and skew.
unset_timing_derate
say "clocks propagated, parasitics extracted, derates off"

# find clock nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { fail "cannot find driver $name of the annotation report" }
  if {[llength [get_property $pin clocks]]} { lappend bare $name }
}
say "clock_tree: $count drivers without parasitics, [llength $bare] of them on a clock net"
if {[llength $bare]} { fail "clock nets without parasitics: [join [lrange $bare 0 4] {, }]" }

# Return the count, earliest, mean and latest rising arrival of a set of clock
# pins, and the earliest and latest pin.
proc arrivals {pins} {
  set count 0
  set sum 0.0
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    incr count
    set sum [expr {$sum + $arrival}]
    if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
    if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
  }
  if {!$count} { return {} }
  return [list $count [lindex $early 0] [expr {$sum / $count}] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
}

# Report the arrivals of one group of registers.
proc report_group {clock group pins} {
  set figures [arrivals $pins]
  if {![llength $figures]} { fail "no register clock pins in group $group of $clock" }
  lassign $figures count early mean late early_pin late_pin
  say [format "clock %s %s %s registers %d min %.1f mean %.1f max %.1f skew %.1f" \
    $clock $::corner $group $count $early $mean $late [expr {$late - $early}]]
  say "  earliest $early_pin"
  say "  latest   $late_pin"
}

# Return the register clock pins of a clock. At the top alone the tiles are
# timing views, whose registers are inside their arcs.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tf_tile"} continue
    lappend pins $pin
  }
  return $pins
}

# measure every register of each clock
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set pins [register_pins $clock]
  report_group $clock all $pins
  if {$level eq "flat" && $clock eq "clk"} {
    set tile_pins {}
    set own_pins {}
    foreach pin $pins {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner in $tile_names} { lappend tile_pins $pin } else { lappend own_pins $pin }
    }
    report_group $clock tiles $tile_pins
    report_group $clock top $own_pins
  }
}

# measure the link port registers
# They are the first registers behind the hit-link inputs and the track links'
# ready, and the last ahead of the hit links' ready and the track-link outputs.
if {$level ne "tf_tile"} {
  set link_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*] trk0_ready trk1_ready}]
  set link_outputs [get_ports {hit0_ready hit1_ready trk0_valid trk0_data[*] trk1_valid trk1_data[*]}]
  set registers [concat [get_fanout -from $link_inputs -endpoints_only -only_cells -flat] \
                        [get_fanin -to $link_outputs -startpoints_only -only_cells -flat]]
  set pins {}
  set seen {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  report_group clk ports $pins
}

say "clock_tree: $level $corner done"
close $report
