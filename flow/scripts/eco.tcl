# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/5_2_route.odb
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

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

# Worst slack of one corner, in ps
proc worst_slack {corner side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Report setup and hold at each corner.
proc report_slacks {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps" \
      $label $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
}

# Endpoints under a margin at any corner, with their worst slack
proc endpoints_under {side margin} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

# Pin or port of an endpoint, and its worst slack at any corner
proc end_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  get_ports $name
}

proc end_slack {name side} {
  get_property [lindex [find_timing_paths -path_delay $side -to [end_object $name]] 0] slack
}

# Time the committed constraints on the routed tree, as sign-off reads them.
# The scan controls are left free (SCAN_FREE), so the functional paths and
# the shift paths are timed together. Shift mode differs only in its longer
# periods and its held controls, so its hold checks are all among these.
read_parasitics 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[env_var_equals RESTATE_OUTPUT_BUDGETS 1]} {
  source $::env(PROJECT_DIR)/flow/scripts/output_budgets.tcl
}
report_slacks before

set setup_ends [endpoints_under max $setup_margin]
set hold_ends [endpoints_under min $hold_margin]
puts "eco: [dict size $setup_ends] endpoints under $setup_margin ps of setup,\
  [dict size $hold_ends] under $hold_margin ps of hold"
dict for {name slack} $setup_ends { puts [format "eco:   setup %7.1f ps  %s" $slack $name] }
dict for {name slack} $hold_ends { puts [format "eco:   hold  %7.1f ps  %s" $slack $name] }

# Pass the routed database through as it is when nothing needs repair.
if {![dict size $setup_ends] && ![dict size $hold_ends]} {
  puts "eco: nothing to repair, $::env(ECO_INPUT) passed through"
  file copy -force $input $output
  exit
}

# Start the edits on incremental global routes
remove_fillers
global_route -start_incremental
set changed {}

# Other masters of a cell's family (thresholds, drives) that the flow may
# use, those of its own footprint first
proc family_masters {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> family]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set same {}
  set other {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {$candidate eq $master || ![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_(L|R|SL)\$" $name]} continue
      if {1 in [lmap pattern $::env(DONT_USE_CELLS) { string match $pattern $name }]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
      if {[$candidate getWidth] == [$master getWidth]} {
        lappend same $candidate
      } else {
        lappend other $candidate
      }
    }
  }
  concat $same $other
}

# Size the cells along the worst late path of an endpoint, one at a time,
# until it meets the margin. A master is kept only where hold through the
# cell stays above the margin, or above where it stood.
proc size_path {name} {
  global block setup_margin hold_margin changed
  set end [lindex [find_timing_paths -path_delay max -to [end_object $name]] 0]
  foreach point [lrange [get_property $end points] 1 end] {
    set slack [end_slack $name max]
    if {$slack >= $setup_margin} break
    set pin [get_full_name [get_property $point pin]]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set original [$inst getMaster]
    if {[$inst isDoNotTouch] || [$original isBlock] ||
        [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$original getName]]} continue
    set hold_floor [expr {min([get_property [get_pins $pin] slack_min], $hold_margin)}]
    set best $original
    set best_slack $slack
    foreach candidate [family_masters $original] {
      $inst swapMaster $candidate
      set trial [end_slack $name max]
      if {$trial > $best_slack + 0.5 && [get_property [get_pins $pin] slack_min] >= $hold_floor} {
        set best $candidate
        set best_slack $trial
        if {$trial >= $setup_margin} break
      }
    }
    if {[$inst getMaster] ne $best} {
      $inst swapMaster $best
    }
    if {$best ne $original} {
      if {![dict exists $changed [$inst getName]]} {
        dict set changed [$inst getName] [$original getName]
      }
      puts [format "eco: %s %s to %s, %s at %.1f ps" [$inst getName] \
        [$original getName] [$best getName] $name $best_slack]
    }
  }
}

# Repair setup by sizing
dict for {name slack} $setup_ends {
  size_path $name
}

# Repair hold with delay cells in front of each failing pin. A cell goes in
# only while setup at the pin keeps this much over its margin, about one
# delay cell at the slow corner.
set setup_reserve 40
set new_cells {}
dict for {name slack} $hold_ends {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    puts "eco: $name is a port, left as it is"
    continue
  }
  # Start the cell at the pin itself: a tile's origin lies a tile away from
  # its pins.
  lassign [$iterm getAvgXY] found x y
  for {set count 0} {$count < $::env(ECO_HOLD_CELLS_PER_PIN)} {incr count} {
    if {[end_slack $name min] >= $hold_margin} break
    if {[end_slack $name max] < $setup_margin + $setup_reserve} {
      puts [format "eco: %s keeps hold at %.1f ps, for its setup slack of %.1f ps" \
        $name [end_slack $name min] [end_slack $name max]]
      break
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold]
    lappend new_cells [get_full_name $buffer]
  }
  puts [format "eco: %s hold %.1f to %.1f ps, setup %.1f ps, %d delay cells" $name $slack \
    [end_slack $name min] [end_slack $name max] $count]
}

# Legalise the new and resized cells in the gaps around them, with every
# other cell locked in place.
set locations {}
foreach name [concat $new_cells [dict keys $changed]] {
  dict set locations $name [[$block findInst $name] getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $locations [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take out the wires of every net on a new or moved cell, or on a cell of
# another footprint. A cell of another threshold alone keeps its wires.
set touched {}
dict for {name location} $locations {
  set inst [$block findInst $name]
  set redo [expr {[lsearch -exact $new_cells $name] >= 0 || [$inst getLocation] ne $location}]
  if {!$redo} {
    set before [[ord::get_db] findMaster [dict get $changed $name]]
    set redo [expr {[$before getWidth] != [[$inst getMaster] getWidth]}]
  }
  if {!$redo} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $locations] cells touched ([llength $new_cells] new,\
  [dict size $changed] resized), wires of [dict size $touched] nets taken out"
global_route -end_incremental

# Route the touched nets. Where the router stops on a pin without access
# (DRT-1231), the wires of that pin's net are taken out too and the route
# runs again.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![regexp {DRT-1231|access point} $message]} {
    error $message
  }
  puts "eco: the router stopped: $message"
  set stuck 0
  foreach word [regexp -all -inline {[^\s:;,'\"]+/[^\s:;,'\"]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stuck
    }
  }
  if {!$stuck} {
    error "eco: no net found in the router's message"
  }
  puts "eco: wires of $stuck more nets taken out, routing again"
  detailed_route {*}$route_args
}

# Count the router's violations, and the nets in them.
proc route_violations {drc_report} {
  if {![file exists $drc_report]} {
    error "eco: the router wrote no $drc_report"
  }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  list [regexp -all -line {^violation type:} $text] [lmap item $nets { string range $item 4 end }]
}

# Where violations are left, take out the wires of their nets and route
# again, once. On one layout a new hold buffer's wire to a tile pin was left
# shorted to the tile's obstruction beside the pin.
lassign [route_violations $drc_report] violations nets
puts "eco: $violations router violations"
if {$violations} {
  set again 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr again
    }
  }
  if {$again} {
    puts "eco: wires of $again nets in violations taken out, routing again"
    detailed_route {*}$route_args
    lassign [route_violations $drc_report] violations nets
    puts "eco: $violations router violations"
  }
}
if {$violations} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: detailed routing left $violations violations, see $drc_report"
}
global_connect

# Report the result on the new wires
read_parasitics 5_4_eco_after
report_slacks after
set setup_left [endpoints_under max $setup_margin]
set hold_left [endpoints_under min $hold_margin]
puts "eco: after, [dict size $setup_left] endpoints under $setup_margin ps of setup,\
  [dict size $hold_left] under $hold_margin ps of hold"
dict for {name slack} $setup_left { puts [format "eco:   setup %7.1f ps  %s" $slack $name] }
dict for {name slack} $hold_left { puts [format "eco:   hold  %7.1f ps  %s" $slack $name] }
write_db $output
