# Hand-off timing model against the routed block

proc fail {text} {
  puts "handoff_check: FAILED, $text"
  if {[info exists ::report]} {
    puts $::report "handoff_check: FAILED, $text"
    close $::report
  }
  exit 1
}

# Check the inputs
foreach name {SIDE DESIGN CORNER LIBS SDC FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(SIDE)
switch -- $side {
  block { set needed {ODB SPEF} }
  model { set needed {MODEL BOUND REPORT} }
  default { fail "SIDE is $side, not block or model" }
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set files [concat $::env(LIBS) $::env(SDC)]
if {$side eq "block"} {
  lappend files $::env(ODB) $::env(SPEF)
} else {
  lappend files $::env(MODEL) $::env(FIGURES)
}
foreach path $files {
  if {![file readable $path]} { fail "cannot read $path" }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
if {$side eq "model"} {
  file mkdir [file dirname $::env(REPORT)]
  set report [open $::env(REPORT) w]
}
puts "handoff_check: $design, $corner corner, $side side"

# Read the corner's libraries
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

# Read the routed block, or its model in a wrapper
if {$side eq "block"} {
  read_db $::env(ODB)
  read_spef $::env(SPEF)
} else {
  read_liberty -corner $corner $::env(MODEL)
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} { fail "$::env(MODEL) has no cell $design" }
  set ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend ports $base [list $direction $index]
    } elseif {$direction ne "internal"} {
      dict lappend ports $name [list $direction ""]
    }
  }
  set wrapper [file rootname $::env(FIGURES)]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module handoff_model ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {name bits} $ports {
    set direction [lindex $bits 0 0]
    set indices [lsearch -all -inline -not [lmap bit $bits { lindex $bit 1 }] ""]
    if {[llength $indices]} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
      set range ""
    }
    puts $channel "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $design u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design handoff_model
}

# Read the constraints that the model was written from
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Measure each port
# An output gives its earliest and latest arrival, an input the earliest and
# latest arrival that its paths allow, both from the clock edge at the clock
# port, so that the port delays drop out.
proc port_time {port direction delay} {
  if {$direction eq "output"} {
    set ends [find_timing_paths -to $port -path_delay $delay]
  } else {
    set ends [find_timing_paths -from $port -path_delay $delay]
  }
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  if {$direction eq "output"} { return $last }
  return [expr {[get_property $end required] - ($last - $first)}]
}
set figures {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  foreach delay {max min} {
    set kind [expr {$direction eq "output" ? "output_$delay" : "input_$delay"}]
    set value [port_time $port $direction $delay]
    if {$value ne ""} { dict set figures "[get_full_name $port] $kind" $value }
  }
}
puts "handoff_check: [dict size $figures] figures on [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs"

# Keep the block's figures for the model's session
if {$side eq "block"} {
  set channel [open $::env(FIGURES) w]
  dict for {key value} $figures {
    puts $channel [list {*}$key $value]
  }
  close $channel
  puts "handoff_check: wrote $::env(FIGURES)"
  exit 0
}

# Compare the model with the block
proc say {text} {
  puts $text
  puts $::report $text
}
set block {}
set channel [open $::env(FIGURES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} { fail "cannot read the line '$line' of $::env(FIGURES)" }
  dict set block "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $channel
if {![dict size $block]} { fail "$::env(FIGURES) holds no figure" }
set bound $::env(BOUND)
set unjudged [expr {[info exists ::env(UNJUDGED)] ? $::env(UNJUDGED) : ""}]
say "handoff_check: $design, $corner corner, bound $bound ps"
set status 0
foreach kind {input_max input_min output_max output_min} {
  set worst 0.0
  set where ""
  set count 0
  dict for {key value} $block {
    lassign $key port what
    if {$what ne $kind} continue
    if {$port in $unjudged} {
      if {[dict exists $figures $key]} {
        say [format "  %-11s %s not judged, difference %+8.2f ps" $kind $port [expr {[dict get $figures $key] - $value}]]
      }
      continue
    }
    incr count
    if {![dict exists $figures $key]} {
      say "handoff_check: $port $kind: the block has a path, the model none"
      set status 1
      continue
    }
    set difference [expr {[dict get $figures $key] - $value}]
    if {abs($difference) > abs($worst) || $where eq ""} {
      set worst $difference
      set where $port
    }
  }
  dict for {key value} $figures {
    lassign $key port what
    if {$what eq $kind && ![dict exists $block $key]} {
      say "handoff_check: $port $kind: the model has a path, the block none"
      set status 1
    }
  }
  if {!$count} {
    say [format "  %-11s no port" $kind]
    continue
  }
  set verdict [expr {abs($worst) > $bound ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { set status 1 }
  say [format "  %-11s %5d ports, largest difference %+8.2f ps at %s: %s" $kind $count $worst $where $verdict]
}
if {$status} {
  say "handoff_check: FAILED, $design at the $corner corner"
  close $report
  exit 1
}
say "handoff_check: PASSED, $design at the $corner corner"
close $report
