# Hand-off constraints of one mode

proc fail {text} {
  puts "handoff_sdc: FAILED, $text"
  exit 1
}

# Check the inputs
foreach name {DESIGN MODE CORNER LIBS ODB SPEF SDC WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work
puts "handoff_sdc: $design, $mode mode, $corner corner"

# Read the corner's libraries, the routed layout and its parasitics
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the constraints as sign-off does, on the built tree
unset -nocomplain ::env(SCAN_FREE) ::env(TIMING_VIEWS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write them back, one command a line
set written $work/${design}_${mode}_$corner.sdc
write_sdc -digits 4 $written
set channel [open $written]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set lines [split [string trimright $text "\n"] "\n"]

# Resolve each port delay that counts from a reference pin
# A delay then counts from the clock edge at the clock port. Inputs add the
# pin's clock arrival of the same kind (late for -max), outputs subtract the
# other kind, since their -max is met against the earliest capture.
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set resolved {}
set references {}
set plain {}
foreach line $lines {
  if {![regexp $pattern $line -> command value middle name tail]} {
    lappend plain $line
    continue
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} { fail "reference pin $name not found" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $name"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock]} { fail "no clock in: $line" }
  dict set references $name [list $clock $early $late]
  if {[string match "* -max *" " $middle "]} {
    set kind max
  } elseif {[string match "* -min *" " $middle "]} {
    set kind min
  } else {
    fail "neither -max nor -min in: $line"
  }
  if {$command eq "set_input_delay"} {
    set offset [expr {$kind eq "max" ? $late : $early}]
  } else {
    set offset [expr {$kind eq "max" ? -$early : -$late}]
  }
  set key "$command ${middle}$tail"
  dict set resolved $key [list $kind [expr {$value + $offset}]]
  lappend plain "@$key"
}
puts "handoff_sdc: resolved [dict size $resolved] port delays against [dict size $references] reference pin(s)"

# Keep the fast corner's delays for the slow corner's session
set table $work/${design}_${mode}_$corner.delays
set channel [open $table w]
dict for {key entry} $resolved {
  puts $channel [list $key {*}$entry]
}
close $channel
set arrivals $work/${design}_${mode}_$corner.arrivals
set channel [open $arrivals w]
dict for {name times} $references {
  puts $channel [list $name {*}$times]
}
close $channel
if {$corner ne "slow"} {
  puts "handoff_sdc: wrote $table"
  exit 0
}

# Take -max delays from this corner and -min delays from the fast one
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { fail "OUT is not set" }
set fast_table $work/${design}_${mode}_fast.delays
set fast_arrivals $work/${design}_${mode}_fast.arrivals
foreach path [list $fast_table $fast_arrivals] {
  if {![file readable $path]} { fail "cannot read $path, from the fast corner's session" }
}
set fast {}
set channel [open $fast_table]
while {[gets $channel line] >= 0} {
  dict set fast [lindex $line 0] [lrange $line 1 end]
}
close $channel
set body {}
foreach line $plain {
  if {[string index $line 0] ne "@"} {
    lappend body $line
    continue
  }
  set key [string range $line 1 end]
  lassign [dict get $resolved $key] kind value
  if {$kind eq "min"} {
    if {![dict exists $fast $key]} { fail "the fast corner has no delay for: $key" }
    lassign [dict get $fast $key] kind value
  }
  regexp {^(\S+) (.*)$} $key -> command rest
  lappend body [format "%s %.2f %s" $command $value $rest]
}

# Join commands that differ only in their port
set grouped {}
set order {}
foreach line $body {
  if {[regexp {^((?:set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition) .*) \[get_ports \{([^\}]*)\}\]$} $line -> head port]} {
    if {![dict exists $grouped $head]} { lappend order [list group $head] }
    dict lappend grouped $head $port
  } elseif {![string match "# generated-by*" $line] && ![string match "# libraries:*" $line]} {
    lappend order [list line $line]
  }
}

# Write the hand-off file
set out $::env(OUT)
file mkdir $out
set sdc $out/${design}_$mode.sdc
set channel [open $sdc w]
puts $channel "# $design hand-off constraints, $mode mode"
puts $channel "#"
puts $channel "# Written by flow/scripts/handoff_sdc.tcl from $::env(SDC) and the routed layout."
puts $channel "# Port delays count from the clock edge at the clock port. They hold the"
puts $channel "# clock arrival at the reference register below: an input's -max delay the"
puts $channel "# slow corner's late arrival and its -min delay the fast corner's early one,"
puts $channel "# an output's -max delay less the slow corner's early arrival and its -min"
puts $channel "# delay less the fast corner's late one."
puts $channel "#"
puts $channel [format "# %-7s %-6s %-56s %8s %8s" corner clock "reference register clock pin" early late]
foreach {label path} [list slow $arrivals fast $fast_arrivals] {
  set channel_in [open $path]
  while {[gets $channel_in line] >= 0} {
    lassign $line name clock early late
    puts $channel [format "# %-7s %-6s %-56s %8.2f %8.2f" $label $clock $name $early $late]
  }
  close $channel_in
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
foreach item $order {
  lassign $item kind text
  if {$kind eq "line"} {
    puts $channel $text
    continue
  }
  set names [dict get $grouped $text]
  if {[llength $names] == 1} {
    puts $channel "$text \[get_ports {[lindex $names 0]}\]"
    continue
  }
  puts $channel "$text \[get_ports {"
  for {set first 0} {$first < [llength $names]} {incr first 6} {
    puts $channel "  [join [lrange $names $first [expr {$first + 5}]]]"
  }
  puts $channel "}\]"
}
close $channel
puts "handoff_sdc: wrote $sdc"
