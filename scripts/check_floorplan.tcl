# Floorplan and scan check

# Run from the project root, with the level, its placed DEF and the LEFs:
#   LEVEL=tf_tile DEF=placed.def LEFS="tech.lef cells.lef .." openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set failures 0

proc pass {text} { puts "  pass  $text" }
proc fail {text} {
  global failures
  incr failures
  puts "  FAIL  $text"
}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Read a setting of the level's flow configuration.
proc setting {name} {
  set file [open flow/$::level/config.mk]
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $file
  return $value
}

puts "check_floorplan: $level, $::env(DEF)"
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances.
set macros {}
set cells {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
    if {[string match SDFH* [$master getName]]} { lappend scan_flops $inst }
  }
}

# Return the side of the die that a pin lies on.
proc side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $best]} { set best $name }
  }
  return $best
}

proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

# Follow a scan chain from a net through buffers and inverters, and return the
# scan inputs and output ports that it reaches.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[$inst isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found block [list $inst [[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
        # any buffer or inverter, the clock-class ones that repair may use too
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

# Trace one chain from a scan input port; return its flops, or an error text.
proc trace_chain {start_net end_port {blocks {}}} {
  set length 0
  set net $start_net
  set hops 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 2} { return [list error "[llength $loads] scan loads on net [$net getName]"] }
    lassign $loads kind what
    if {$kind eq "port"} {
      if {$what ne $end_port} { return [list error "ends at $what"] }
      return [list ok $length]
    }
    if {$kind eq "block"} {
      lassign $what inst pin
      if {![regexp {scan_in\[(\d+)\]} $pin -> index]} { return [list error "enters [$inst getName]/$pin"] }
      set tile_length [dict get $blocks $index]
      incr length $tile_length
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} { return [list error "[$inst getName]/scan_out\[$index\] is open"] }
      continue
    }
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} { return [list error "[$what getName]/QN is open"] }
    if {[incr hops] > 100000} { return [list error "a loop"] }
  }
}

# routing layers
puts "routing layers"
set max_layer [expr {$level eq "tf_tile" ? "M6" : "M7"}]
check {[setting MAX_ROUTING_LAYER] eq $max_layer} "signals route up to $max_layer ([setting MAX_ROUTING_LAYER])"
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
check {$high == 0} "no signal pin above $max_layer ($high)"
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] ; break }
  }
}
check {[llength $above] == 0} "no signal wire above $max_layer ([llength $above])"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
puts "  note  supply layers [lsort [dict keys $supply_layers]]"
if {$level eq "tf_tile"} {
  check {![dict exists $supply_layers M7]} "M7 stays free of supply"
} else {
  check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply reaches M8 and M9"
}

# macros
puts "macros"
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
        [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check {$intruders == 0} "$name keeps its [um $halo] um keep-out clear ($intruders cells)"
}

if {$level eq "tf_tile"} {
  # tile: SRAM orientation and columns
  set core_width [expr {[$core xMax] - [$core xMin]}]
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    check {$orient in {R0 MX}} "$name is only mirrored, with its pins to the west ($orient)"
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      check {[$core xMax] - [$box xMax] <= 2 * $dbu} "$name stands at the far edge, facing the lanes"
    } else {
      set setback [expr {[$box xMin] - [$core xMin]}]
      check {$setback >= 4 * $dbu && $setback <= 0.25 * $core_width} \
        "$name is set back [um $setback] um from the spine edge, facing it"
    }
  }

  # utilization
  puts "utilization"
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
  set utilization [expr {100.0 * $area / $core_area}]
  check {abs($utilization - 56.0) <= 2.0} "utilization [format %.1f $utilization]% is 56% +/- 2 points"

  # pins
  puts "pins"
  set height [expr {[$die yMax] - [$die yMin]}]
  set row_height [expr {$height / 16.0}]
  set wrong {}
  set rows_wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set where [side $bterm]
    if {[string match xn_* $name]} { set wanted north } elseif {[string match xs_* $name]} { set wanted south } else { set wanted west }
    if {$where ne $wanted} { lappend wrong "$name ($where)" }
    if {[regexp {^xp_(tx|rx)_data\[(\d+)\]$} $name -> direction bit]} {
      set row [expr {$bit / 16}]
      set y [expr {[centre_y [$bterm getBBox]] - [$die yMin]}]
      if {$y < $row * $row_height || $y > ($row + 1) * $row_height} { lappend rows_wrong $name }
    }
  }
  check {[llength $wrong] == 0} "every pin on its edge [lrange $wrong 0 4]"
  check {[llength $rows_wrong] == 0} "partner exchange bits at the height of their rows [lrange $rows_wrong 0 4]"
  set clock_y [centre_y [[$block findBTerm clk] getBBox]]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  check {abs($clock_y - $middle) <= 2 * $dbu} "clock pin at the middle of the spine edge ([um [expr {$clock_y - $middle}]] um off)"
  set north_end 0
  foreach bterm [$block getBTerms] {
    set y [centre_y [$bterm getBBox]]
    if {[string match xdn_* [$bterm getName]] && $y < [$die yMax] - 10 * $dbu} { incr north_end }
    if {[string match xds_* [$bterm getName]] && $y > [$die yMin] + 10 * $dbu} { incr north_end }
  }
  check {$north_end == 0} "diagonal exchanges at the ends of the spine edge ($north_end astray)"
  set apart 0
  foreach {north south} {xn_tx xs_rx xn_rx xs_tx} {
    foreach bterm [$block getBTerms] {
      if {![regexp "^${north}_(.*)\$" [$bterm getName] -> rest]} continue
      set twin [$block findBTerm "${south}_$rest"]
      if {$twin eq "NULL" || [centre_x [$bterm getBBox]] != [centre_x [$twin getBBox]]} { incr apart }
    }
  }
  check {$apart == 0} "each north pin faces its south twin ($apart apart)"

  # scan
  puts "scan"
  set chains [setting SCAN_CHAINS]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [trace_chain [$port getNet] "scan_out\[$chain\]"] status result
    if {$status eq "ok"} {
      lappend lengths $result
      pass "chain $chain: $result flops"
    } else {
      fail "chain $chain: $result"
    }
  }
  if {[llength $lengths] == $chains} {
    set total [tcl::mathop::+ {*}$lengths]
    check {$total == [llength $scan_flops]} "chains hold every scan flop ($total of [llength $scan_flops])"
    set longest [tcl::mathfunc::max {*}$lengths]
    check {$longest - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced ($lengths)"
    check {$longest <= 3000} "no chain over 3,000 flops ($longest)"
  }
} else {
  # top: tile placement
  puts "tiles"
  set spine_west [$die xMin]
  set spine_east [$die xMax]
  set rows {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set right [expr {[centre_x $box] > ([$die xMin] + [$die xMax]) / 2}]
    if {$right} {
      check {$orient eq "R0"} "$name right of the spine is R0 ($orient)"
      set spine_east [expr {min($spine_east, [$box xMin])}]
    } else {
      check {$orient eq "MY"} "$name left of the spine is MY ($orient)"
      set spine_west [expr {max($spine_west, [$box xMax])}]
    }
    dict lappend rows [$box yMin] [$box yMax]
  }
  set bottoms [lsort -integer [dict keys $rows]]
  check {[llength $bottoms] == 4} "four rows of tile pairs"
  for {set i 1} {$i < [llength $bottoms]} {incr i} {
    set channel [expr {[lindex $bottoms $i] - [lindex [dict get $rows [lindex $bottoms [expr {$i - 1}]]] 0]}]
    check {$channel <= 10 * $dbu} "channel below row $i is [um $channel] um, at most 10 um"
  }
  puts "  note  spine from [um $spine_west] to [um $spine_east] um"

  # pins
  puts "pins"
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set x [centre_x [$bterm getBBox]]
    if {[side $bterm] ne "south" || $x < $spine_west || $x > $spine_east} { lappend astray [$bterm getName] }
  }
  check {[llength $astray] == 0} "every pin on the south edge at the spine [lrange $astray 0 4]"

  # scan, with each tile chain as long as the tile's own
  puts "scan"
  set tile_lengths {}
  foreach {index length} $::env(TILE_CHAINS) { dict set tile_lengths $index $length }
  set lengths {}
  for {set chain 0} {$chain < 33} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [trace_chain [$port getNet] "scan_out\[$chain\]" $tile_lengths] status result
    if {$status eq "ok"} {
      lappend lengths $result
      pass "chain $chain: $result flops"
    } else {
      fail "chain $chain: $result"
    }
  }
  if {[llength $lengths] == 33} {
    set longest [tcl::mathfunc::max {*}[lrange $lengths 0 31]]
    check {$longest <= 3000} "no chain over 3,000 flops ($longest)"
    check {$longest - [tcl::mathfunc::min {*}[lrange $lengths 0 31]] <= 0.02 * $longest} "core chains balanced within 2%"
  }
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
