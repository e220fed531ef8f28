# Timing repair behind the clock tree

set block [ord::get_db_block]

# Hang each SRAM clock pin on the register tree, from the nearest buffer
# that drives registers and is reached from the clock port through buffers
# alone, never behind a clock gate.
proc ungated {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

if {[info exists ::sram_clock_pins]} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![string match BUF* [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net clk]} continue
    foreach load [$net getITerms] {
      if {[string match DFF* [[[$load getInst] getMaster] getName]] ||
          [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst $net
        break
      }
    }
  }
  foreach {name pin} $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance inf
    foreach {buffer net} $leaves {
      lassign [$buffer getLocation] bx by
      set here [expr {abs($bx - $x) + abs($by - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $net
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its buffer" $name $pin [$best getName] [expr {$distance / 1000.0}]]
  }
}

# Time the ports from the built tree: the constraints count the port delays
# from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
if {[env_var_equals RESTATE_OUTPUT_BUDGETS 1]} {
  source $::env(PROJECT_DIR)/flow/scripts/output_budgets.tcl
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

set limits {}
if {[env_var_exists_and_non_empty HOLD_BUFFER_PERCENT]} {
  set limits [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$limits
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
