# Output budgets from the sign-off's clock arrivals

# The timer of the flow counts an output's budget from its reference
# register's early clock arrival, with the reconvergence credit, for setup,
# and from the late arrival for hold. The sign-off's timer counts it from the
# late and the early arrival, so the flow read the top's track outputs about
# 49 ps short on both checks. Restate each such budget as a number from the
# arrival that the sign-off takes: the late one at the slow corner for -max,
# the early one at the fast corner for -min.
set budgets [file join $::env(OBJECTS_DIR) output_budgets.sdc]
write_sdc $budgets
set file [open $budgets]
set restated 0
set referenced 0
while {[gets $file line] >= 0} {
  if {[string match "set_output_delay * -reference_pin *" $line]} { incr referenced }
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
        $line -> value clock check reference port]} continue
  set arrival [get_property [get_pins $reference] [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  lappend restate($port) [list $check [expr {$value - $arrival}] $clock]
}
close $file

# Each new delay replaces the one of its check.
foreach port [array names restate] {
  foreach item $restate($port) {
    lassign $item check value clock
    set_output_delay $value -clock [get_clocks $clock] -$check [get_ports $port]
    incr restated
  }
}
if {$restated != $referenced} { error "output budgets: $restated of $referenced delays with a reference pin restated" }
puts "output budgets: $restated delays of [array size restate] ports restated from the reference registers' clock arrivals"
