# Top clock balance

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the register clock pins below a tap, through the tree's buffers and
# the clock gates.
proc tap_sinks {tap {through_gates 1}} {
  set block [ord::get_db_block]
  return [net_sinks [[[$block findInst $tap] findITerm Y] getNet] $through_gates]
}

# Return the register clock pins below a net.
proc net_sinks {net through_gates} {
  set nets [list $net]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && !$through_gates} continue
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

# Return the mean late clock arrival at the registers below the given taps,
# or at those ahead of any clock gate.
proc tap_latency {taps {through_gates 1}} {
  set pins {}
  foreach tap $taps { lappend pins {*}[tap_sinks $tap $through_gates] }
  return [mean_arrival $pins]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Put a chain of delay buffers ahead of an instance's clock pin, beside it.
proc delay_pin {inst pin_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ base
  append base _clock_delay
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    while {[$block findInst "${base}_$index"] ne "NULL"} { incr index; incr count }
    set feed [$pin getNet]
    set delay [odb::dbInst_create $block $master "${base}_$index"]
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $block "${base}_${index}_out"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $delay setLocation [expr {round($x)}] [expr {round($y)}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
  }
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

# The tile's insertion as its slow view gives it, in ps: midway between the
# first entries of its rising minimum and maximum clock tree paths.
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "clock balance: $lib is not in ps" }
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if {$at < 0} { error "clock balance: $lib has no $kind" }
    if {![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([0-9.]+)} [string range $text $at end] -> value]} {
      error "clock balance: no rising $kind in $lib"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# Delay a group of clock pins, each to its target, in rounds: each round
# puts in the buffers that the last estimate asks for, at the delay of one
# buffer measured in the first round. Items are {instance pin registers
# offset}, where the registers' arrival plus the offset is the latency.
proc balance_pins {items target label} {
  set step 25.0
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    set before {}
    foreach item $items {
      lassign $item inst pin_name pins offset
      set latency [expr {[mean_arrival $pins] + $offset}]
      set count [expr {int(floor(($target - $latency) / $step + 0.5))}]
      lappend before $latency
      if {$count > 0} {
        delay_pin $inst $pin_name $count
        incr added $count
      }
    }
    if {$added == 0} break
    global_connect
    estimate_parasitics -placement
    if {$round == 0} {
      set gained 0.0
      set counted 0
      foreach item $items latency $before {
        lassign $item inst pin_name pins offset
        set later [expr {[mean_arrival $pins] + $offset}]
        if {$later > $latency + 1} {
          set gained [expr {$gained + ($later - $latency)}]
          incr counted [expr {int(floor(($target - $latency) / $step + 0.5))}]
        }
      }
      if {$counted > 0} { set step [expr {$gained / $counted}] }
    }
    puts [format "clock: %s round %d, %d delay buffers, %.1f ps each" $label $round $added $step]
  }
  set worst 0.0
  foreach item $items {
    lassign $item inst pin_name pins offset
    set gap [expr {$target - [mean_arrival $pins] - $offset}]
    if {abs($gap) > abs($worst)} { set worst $gap }
  }
  puts [format "clock: %s within %.1f ps of %.1f ps" $label $worst $target]
}

# The target is the mean arrival at all the row registers, gated or not.
# Sign-off takes the port budgets from the mean over every register of the
# top, and flat timing from the mean over the tiles' registers as well, so
# the port registers, the hub and the tiles are brought to it. With the
# port registers in line with the free registers alone, they came 107 ps
# before the mean, over the limit of 47 ps.
set rows [tap_latency {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3}]
puts [format "clock: row registers at %.1f ps" $rows]

# Bring the hub's registers in line with the rows, and the early branch to
# its target, or in line with the rows as well.
balance_tap clock_tap_hub $rows
if {$::env(CLOCK_EARLY_LATENCY) eq "rows"} {
  balance_tap clock_tap_early $rows
} else {
  balance_tap clock_tap_early $::env(CLOCK_EARLY_LATENCY)
}

# With the taps listed, the tree builder balanced no gated branch against
# the free ones. It put every clock gate beside the free registers and built
# the gate's own tree below it, so gated registers come 70 to 190 ps after
# the free ones. Hanging the late gates higher in the tree loaded the upper
# nets and made the free registers 100 ps later too, so only gates that
# come early are delayed.
set gated_taps {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 clock_tap_hub}
if {$::env(CLOCK_EARLY_LATENCY) eq "rows"} { lappend gated_taps clock_tap_early }
set gates {}
foreach tap $gated_taps {
  set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } elseif {[string match ICG* $master]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out eq "NULL"} continue
        set pins [net_sinks $out 1]
        if {[llength $pins]} { lappend gates [list $inst CLK $pins 0.0] }
      }
    }
  }
}
balance_pins $gates $rows "[llength $gates] clock gates"

# The tree builder put each tile's clock pin about 220 ps ahead of the row
# registers, but the tiles' own registers come less than 190 ps after the
# pin: in flat timing of the first routed top they were clocked 100 to
# 200 ps before the top's. Delay each tile's clock pin until its registers,
# at the pin's arrival plus the view's insertion, meet the rows.
set insertion [view_insertion [lindex $::env(MACRO_SLOW_LIBS) 0]]
puts [format "clock: tile insertion %.1f ps from its slow view" $insertion]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tf_tile"} continue
  lappend tiles [list $inst clk [list [sta::db_to_sta_pin [$inst findITerm clk]]] $insertion]
}
balance_pins $tiles $rows "[llength $tiles] tiles"
detailed_placement

source $::env(PROJECT_DIR)/flow/scripts/cts_repair.tcl
