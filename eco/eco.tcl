# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/dump_netlist.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
file mkdir $work

# Pins of every signal net, by master, place and orientation, to find the
# nets that the patch changes. A flop put in the place of one of the same
# master leaves the wires of its clock and scan nets as they were.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cells whose outputs drive nothing
proc dead_cells {} {
  global block
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs && !$loads} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

# Take the fill out, and start the incremental routes
remove_fillers
global_route -start_incremental
set before [net_pins]
set dead_before [dead_cells]
set start_insts {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [$inst getMaster]
}
puts "eco: [dict size $start_insts] cells at the start, [llength $dead_before] without loads"

# Write the patch from the routed and the new netlist
set routed_netlist $work/routed_netlist.txt
dump_block $block $routed_netlist
exec $::env(PYTHON3) $::env(PROJECT_DIR)/eco/patch.py --routed $routed_netlist \
  --new $::env(ECO_NEW_NETLIST) --liberty {*}$::env(LIB_FILES) \
  --out $work/patch.tcl --report $work/patch.txt >@ stdout 2>@ stderr

# Apply it
proc eco_cell {name master} {
  global db block
  set found [$db findMaster $master]
  if {$found eq "NULL"} { error "eco: no master $master" }
  odb::dbInst_create $block $found $name
}
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}
# A port buffer is kept from the flow's repairs, and the patch may rewire
# its input all the same.
proc eco_edit {inst script} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $held
}
proc eco_connect {inst pin net} {
  global block
  set found [$block findNet $net]
  if {$found eq "NULL"} { error "eco: no net $net" }
  set cell [$block findInst $inst]
  eco_edit $cell { [$cell findITerm $pin] connect $found }
}
proc eco_disconnect {inst pin} {
  global block
  set cell [$block findInst $inst]
  eco_edit $cell { [$cell findITerm $pin] disconnect }
}
proc eco_place {inst x y orient} {
  global block
  set found [$block findInst $inst]
  $found setOrient $orient
  $found setLocation $x $y
  $found setPlacementStatus PLACED
}
set held_flops {}
proc eco_hold {inst} {
  global block held_flops
  set cell [$block findInst $inst]
  $cell setPlacementStatus FIRM
  lappend held_flops $cell
}
proc eco_remove {inst} {
  global block
  odb::dbInst_destroy [$block findInst $inst]
}
source $work/patch.tcl

# Remove the gates that the patch left dead, until none is left
set removed 0
while 1 {
  set dead {}
  foreach name [dead_cells] {
    if {$name ni $dead_before} { lappend dead $name }
  }
  if {![llength $dead]} break
  foreach name $dead {
    set cell [$block findInst $name]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: $removed dead gates removed"

# Legalise the new cells in the gaps next to them, with every other cell
# put back where and as it was and locked in place
proc place_new {} {
  global block start_insts start_masters
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    if {[$inst getMaster] ne [dict get $start_masters $name]} {
      puts "eco: $name put back from [[$inst getMaster] getName] to [[dict get $start_masters $name] getName]"
      $inst swapMaster [dict get $start_masters $name]
    }
    if {[$inst getLocation] ne [dict get $start_insts $name]} {
      puts "eco: $name put back to [dict get $start_insts $name]"
      $inst setLocation {*}[dict get $start_insts $name]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Give the flops that the ECO held in place the status of placed cells.
# Only those: the tiles are firm too, and stay so.
proc release_held_flops {} {
  global held_flops
  foreach inst $held_flops {
    $inst setPlacementStatus PLACED
  }
}
place_new

# Repair slew, load and fanout of the new nets alone, with every other cell
# kept as it is
proc hold_old_cells {held} {
  global block start_insts before
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![dict exists $::flow_dont_touch [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  set pins [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $pins $name]} {
      $net setDoNotTouch $held
    }
  }
}
set ::flow_dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set ::flow_dont_touch [$inst getName] 1 }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
hold_old_cells 1
estimate_parasitics -placement
repair_design
place_new
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
hold_old_cells 0
place_new

# Route the nets whose pins changed on M2 to M6. The router also moves the
# wires of regular nets that it does not route, the M7 wraps and clock
# trunks among them, so every other net with wires on V6 or above is made
# special for the route: the router then takes its wires as they are.
proc route_changed {label} {
  global block before work
  set after [net_pins]
  set rerouted {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      lappend rerouted $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    } elseif {[$net getWire] ne "NULL" && [upper_net [$net getWire]]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "eco: $label, wires of [llength $rerouted] nets taken out, [llength $held] nets held"
  set channel [open $work/rerouted_nets_$label.txt w]
  puts $channel [join [lsort $rerouted] \n]
  close $channel

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_LAYER)
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  foreach net $held {
    $net clearSpecial
  }
  if {![file exists $drc_report]} {
    error "eco: the router wrote no $drc_report"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "eco: $label, $violations router violations"
  if {$violations} {
    write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
    error "eco: detailed routing left $violations violations, see $drc_report"
  }
  set before $after
}
# Move each added flop that the placer put under the M1 or M2 wires of a
# net that the route holds to the nearest free place that no such wire
# crosses. Flops have M2 shapes of their own, and the held wires can't move.
proc clear_flops {} {
  global block start_insts
  set window 40000
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set box [$inst getBBox]
    set cx [$box xMin]
    set cy [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]

    # Gather what stands near it
    set blocked {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {abs([$obox xMin] - $cx) > $window || abs([$obox yMin] - $cy) > $window} continue
      lappend blocked [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![upper_net $wire]} continue
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getRoutingLevel] > 2} continue
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
          continue
        }
        if {abs([$shape xMin] - $cx) > $window || abs([$shape yMin] - $cy) > $window} continue
        lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }

    # Try the sites of the rows around it, nearest first
    set candidates {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {abs([$rbox yMin] - $cy) > 6 * $height} continue
      set step [$row getSpacing]
      for {set x [$rbox xMin]} {$x + $width <= [$rbox xMax]} {incr x $step} {
        if {abs($x - $cx) > 60 * $step} continue
        lappend candidates [list [expr {abs($x - $cx) + abs([$rbox yMin] - $cy)}] $x [$rbox yMin] [$row getOrient]]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      set free 1
      foreach item $blocked {
        lassign $item x1 y1 x2 y2
        if {$x1 < $x + $width && $x2 > $x && $y1 < $y + $height && $y2 > $y} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::held_flops $inst
        puts [format "eco: %s placed clear of held wires, %.2f um from the placer's place" [$inst getName] \
          [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "eco: no free place clear of held wires near [$inst getName]"
    }
  }
}
clear_flops
check_placement
# Count what changed, and list the removed cells and added flops
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
  } elseif {[$inst getLocation] ne [dict get $start_insts $name]} {
    incr moved
    puts "eco: moved $name"
  }
}
set gone [expr {[dict size $start_insts] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $gone removed, $moved moved"
if {$moved} {
  error "eco: $moved unchanged cells moved"
}
set channel [open $work/removed_cells.txt w]
dict for {name location} $start_insts {
  if {[$block findInst $name] eq "NULL"} { puts $channel $name }
}
close $channel
set channel [open $work/added_flops.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
    puts $channel [$inst getName]
  }
}
close $channel

release_held_flops
route_changed first

# Extract the layout as it stands, and give each corner the result.
proc read_parasitics {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/${name}_eco.spef
  file delete $spef
  write_def $def
  puts "eco: extracting $def"
  exec env DESIGN=$name LEFS=$::env(ECO_LEFS) DEF=$def RULES=$::env(RCX_RULES) \
    RC=$::env(PLATFORM_DIR)/setRC.tcl CORNERS=eco OUT=$::env(RESULTS_DIR) {*}$::env(ECO_EXTRACT_CMD) \
    $::env(PROJECT_DIR)/flow/scripts/extract_routed.tcl >@ stdout 2>@ stderr
  file delete $def
  if {![file exists $spef]} {
    error "eco: the extraction wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report setup and hold at each corner, and the worst endpoints.
proc report_slacks {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1]
      foreach path $paths {
        puts [format "eco: %s, %s %s %.1f ps  %s" $label $corner [expr {$side eq "max" ? "setup" : "hold"}] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
read_parasitics 5_4_eco_routed
report_slacks routed

global_connect
write_db $::env(RESULTS_DIR)/5_2_route.odb
