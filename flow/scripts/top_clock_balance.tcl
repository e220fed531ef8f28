# Top clock balance

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the register clock pins below a tap, through the tree's buffers and
# the clock gates.
proc tap_sinks {tap} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Return the mean late clock arrival at the registers below the given taps.
proc tap_latency {taps} {
  set total 0.0
  set count 0
  foreach tap $taps {
    foreach pin [tap_sinks $tap] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Put one more buffer ahead of a tap.
proc delay_tap {tap index} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set delay [odb::dbInst_create $block $master "${tap}_delay_$index"]
  [$delay findITerm A] connect $feed
  set net [odb::dbNet_create $block "${tap}_delay_${index}_out"]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}

# Delay a tap until its registers are clocked no earlier than a target,
# within half a buffer, and report where it ends.
proc balance_tap {tap target} {
  set latency [tap_latency $tap]
  set step 0.0
  set count 0
  while {$latency + $step / 2 < $target && $count < 40} {
    delay_tap $tap $count
    incr count
    global_connect
    estimate_parasitics -placement
    set later [tap_latency $tap]
    set step [expr {$later - $latency}]
    set latency $later
  }
  puts [format "clock: %s at %.1f ps after %d delay buffers, target %.1f ps" $tap $latency $count $target]
}

# Report the trunk.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    puts [format "clock: %s output at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}

# Bring the hub's registers in line with the rows' registers, which the tree
# builder balanced against the tiles' own insertion, and the early branch to
# its target, or in line with the rows as well.
set rows [tap_latency {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3}]
puts [format "clock: row registers at %.1f ps" $rows]
balance_tap clock_tap_hub $rows
if {$::env(CLOCK_EARLY_LATENCY) eq "rows"} {
  balance_tap clock_tap_early $rows
} else {
  balance_tap clock_tap_early $::env(CLOCK_EARLY_LATENCY)
}
detailed_placement

source $::env(PROJECT_DIR)/flow/scripts/cts_repair.tcl
