# Hand-off constraints against the project's own

proc fail {text} {
  puts "handoff_sdc_check: FAILED, $text"
  if {[info exists ::report]} {
    puts $::report "handoff_sdc_check: FAILED, $text"
    close $::report
  }
  exit 1
}

# Check the inputs
foreach name {SIDE DESIGN MODE CORNER LIBS ODB SPEF SDC FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(SIDE)
if {$side ni {reference handoff}} { fail "SIDE is $side, not reference or handoff" }
if {$side eq "handoff"} {
  foreach name {BOUND REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
}
set files [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)]
if {$side eq "handoff"} { lappend files $::env(FIGURES) }
foreach path $files {
  if {![file readable $path]} { fail "cannot read $path" }
}
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
switch -- $corner {
  slow { set delay max }
  fast { set delay min }
  default { fail "the hand-off constraints are exact at the slow and fast corners only, not at $corner" }
}
if {$side eq "handoff"} {
  file mkdir [file dirname $::env(REPORT)]
  set report [open $::env(REPORT) w]
}
puts "handoff_sdc_check: $design, $mode mode, $corner corner, $side constraints"

# Read the corner's libraries, the routed block and its parasitics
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

# Take the worst slack of the design and of each port
# Setup binds at the slow corner and hold at the fast one, where the
# hand-off file holds that corner's clock arrival.
proc worst_slack {args} {
  set ends [find_timing_paths -path_delay $::delay {*}$args]
  if {![llength $ends]} { return "" }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
proc measure {} {
  set figures {}
  dict set figures design [worst_slack]
  foreach port [all_inputs -no_clocks] {
    set slack [worst_slack -from $port]
    if {$slack ne ""} { dict set figures [get_full_name $port] $slack }
  }
  foreach port [all_outputs] {
    set slack [worst_slack -to $port]
    if {$slack ne ""} { dict set figures [get_full_name $port] $slack }
  }
  return $figures
}

# Measure without the credit for shared clock paths
# The hand-off file has no reference pin, so a port path earns no credit for
# the clock path that its register shares with that pin. Without the credit
# on both sides the two sets of constraints must agree. Both sides also
# measure with it, to show what the hand-off file gives up.
set credited [measure]
set ::sta_crpr_enabled 0
set figures [measure]
puts "handoff_sdc_check: [dict size $figures] $delay slacks"

# Keep the reference for the hand-off file's session
if {$side eq "reference"} {
  set channel [open $::env(FIGURES) w]
  dict for {name slack} $figures {
    if {![dict exists $credited $name]} { fail "$name is timed only without the credit" }
    puts $channel [list $name $slack [dict get $credited $name]]
  }
  close $channel
  puts "handoff_sdc_check: wrote $::env(FIGURES)"
  exit 0
}

# Compare
proc say {text} {
  puts $text
  puts $::report $text
}
set reference {}
set reference_credited {}
set channel [open $::env(FIGURES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} { fail "cannot read the line '$line' of $::env(FIGURES)" }
  lassign $line name slack credit_slack
  dict set reference $name $slack
  dict set reference_credited $name $credit_slack
}
close $channel
set bound $::env(BOUND)
say "handoff_sdc_check: $design, $mode mode, $delay slack at the $corner corner, bound $bound ps"
set status 0
set worst 0.0
set where ""
set loss 0.0
set loss_where ""
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  if {![dict exists $reference $name] || ![dict exists $figures $name]} {
    say "handoff_sdc_check: $name is timed under one set of constraints only"
    set status 1
    continue
  }
  set slack [dict get $figures $name]
  set difference [expr {$slack - [dict get $reference $name]}]
  if {abs($difference) > $bound} {
    say [format "handoff_sdc_check: %s slack %.2f ps, against %.2f ps" $name $slack [dict get $reference $name]]
    set status 1
  }
  if {$where eq "" || abs($difference) > abs($worst)} {
    set worst $difference
    set where $name
  }
  if {![dict exists $credited $name]} {
    say "handoff_sdc_check: $name is timed only without the credit"
    set status 1
    continue
  }
  set given_up [expr {[dict get $credited $name] - [dict get $reference_credited $name]}]
  if {$loss_where eq "" || $given_up < $loss} {
    set loss $given_up
    set loss_where $name
  }
}
say [format "  %d ports and the design, largest difference %+.2f ps at %s" [dict size $reference] $worst $where]
say [format "  design slack with the credit %.2f ps, %.2f ps under the project's constraints" \
  [dict get $credited design] [dict get $reference_credited design]]
say [format "  credit given up, largest %+.2f ps at %s" $loss $loss_where]
if {$status} {
  say "handoff_sdc_check: FAILED, $design $mode constraints at the $corner corner"
  close $report
  exit 1
}
say "handoff_sdc_check: PASSED, $design $mode constraints at the $corner corner"
close $report
