# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the plan. The plan is plain JSON, read here by pattern since the
# place and route shell has no JSON package.
set file [open $::env(PROJECT_DIR)/flow/spares.json]
set plan [read $file]
close $file
set mix [regexp -all -inline {\{"kind": "(\w+)", "master": "(\w+)"\}} $plan]
set mix [lmap {match kind master} $mix { list $kind $master }]
if {![regexp "\"$::env(DESIGN_NAME)\": \\{\"area\": \"(\\w+)\", \"columns\": (\\d+), \"rows\": (\\d+)\\}" \
      $plan -> area columns grid_rows]} {
  error "spares: no grid for $::env(DESIGN_NAME) in the plan"
}
if {![regexp {"cluster_rows": (\d+)} $plan -> cluster_rows] || [llength $mix] == 0} {
  error "spares: the plan has no cluster"
}

# Find the area that the grid covers: the whole core, or the spine between
# the two tile columns.
set west [$core xMin]
set east [$core xMax]
if {$area eq "spine"} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tf_tile"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} { set west [expr {max($west, [$box xMax])}] }
    if {[$box xMin] >= $middle} { set east [expr {min($east, [$box xMin])}] }
  }
}
set south [$core yMin]
set north [$core yMax]

# Collect each row's blocked spans: fixed cells, macros and hard blockages.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED UNPLACED SUGGESTED NONE}} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Gather the rows by height, each with its spans and their blocked parts.
# The flow sources this inside a procedure, and the procedures below share
# these two.
global levels site_width
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend blocked [list $x0 $x1]
    }
  }
  set height [$box yMin]
  set spans {}
  if {[dict exists $levels $height spans]} { set spans [dict get $levels $height spans] }
  lappend spans [list [$box xMin] [$box xMax] $blocked]
  dict set levels $height spans $spans
  dict set levels $height orient [$row getOrient]
  dict set levels $height centre [expr {([$box yMin] + [$box yMax]) / 2}]
}
set heights [lsort -integer [dict keys $levels]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Return the left edge, on the site grid, of the free place at a height
# nearest to x that fits a width, or -1.
proc free_x {level x width} {
  set step $::site_width
  set best -1
  set best_cost 0
  foreach span [dict get $level spans] {
    lassign $span origin end blocked
    set pieces [list [list $origin $end]]
    foreach cut $blocked {
      lassign $cut cut0 cut1
      set kept {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$cut1 <= $p0 || $cut0 >= $p1} { lappend kept $piece; continue }
        if {$cut0 > $p0} { lappend kept [list $p0 $cut0] }
        if {$cut1 < $p1} { lappend kept [list $cut1 $p1] }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      set low [expr {$origin + (($p0 - $origin + $step - 1) / $step) * $step}]
      set high [expr {$origin + (($p1 - $width - $origin) / $step) * $step}]
      if {$high < $low} continue
      set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $step) * $step}]
      set left [expr {min(max($left, $low), $high)}]
      set cost [expr {abs($left + $width / 2.0 - $x)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $left
        set best_cost $cost
      }
    }
  }
  return $best
}

# Mark a placed run as blocked in every span of its height.
proc block_run {height x0 x1} {
  set spans [lmap span [dict get $::levels $height spans] {
    lassign $span origin end blocked
    if {$x0 < $end && $x1 > $origin} { lappend blocked [list $x0 $x1] }
    list $origin $end $blocked
  }]
  dict set ::levels $height spans $spans
}

# Split the mix into the cluster's rows, of about equal width.
set total 0
foreach item $mix { incr total [[$db findMaster [lindex $item 1]] getWidth] }
set parts {}
set part {}
set width 0
foreach item $mix {
  set master [$db findMaster [lindex $item 1]]
  if {$master eq "NULL"} { error "spares: no cell [lindex $item 1]" }
  if {$width > 0 && $width + [$master getWidth] / 2 > $total / $cluster_rows && [llength $parts] < $cluster_rows - 1} {
    lappend parts [list $width $part]
    set part {}
    set width 0
  }
  lappend part $item
  incr width [$master getWidth]
}
lappend parts [list $width $part]

# Place each cluster at the rows and spans nearest its grid point.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set cluster 0
set placed 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$west + ($column + 0.5) * ($east - $west) / $columns}]
    set y [expr {$south + ($row_index + 0.5) * ($north - $south) / $grid_rows}]

    # Choose cluster_rows adjacent heights with the least distance.
    set best {}
    set best_cost 0
    for {set first 0} {$first + $cluster_rows <= [llength $heights]} {incr first} {
      set centre [dict get $levels [lindex $heights $first] centre]
      if {abs($centre - $y) > 20 * $dbu} continue
      set cost 0
      set lefts {}
      for {set part_index 0} {$part_index < $cluster_rows} {incr part_index} {
        set level [dict get $levels [lindex $heights [expr {$first + $part_index}]]]
        set left [free_x $level $x [lindex $parts $part_index 0]]
        if {$left < 0} { set cost -1; break }
        lappend lefts $left
        set cost [expr {$cost + abs($left + [lindex $parts $part_index 0] / 2.0 - $x) + abs([dict get $level centre] - $y)}]
      }
      if {$cost < 0} continue
      if {$best eq "" || $cost < $best_cost} {
        set best [list $first $lefts]
        set best_cost $cost
      }
    }
    if {$best eq ""} { error "spares: no room for cluster $cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])" }

    # Make the cells, fixed (FIRM, written as FIXED in DEF) and in the row's orientation, and tie every gate
    # input to the cluster's low tie. The flop's scan input is stitched later.
    set name [format spare_%02d $cluster]
    set low [odb::dbNet_create $block ${name}_low]
    lassign $best first lefts
    for {set part_index 0} {$part_index < $cluster_rows} {incr part_index} {
      set height [lindex $heights [expr {$first + $part_index}]]
      set left [lindex $lefts $part_index]
      set start $left
      foreach item [lindex $parts $part_index 1] {
        lassign $item kind master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [dict get $levels $height orient]
        $inst setLocation $left $height
        $inst setPlacementStatus FIRM
        set left [expr {$left + [$master getWidth]}]
        incr placed
        switch $kind {
          tie_low { [$inst findITerm L] connect $low }
          tie_high {}
          flop {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $low }
            }
          }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      }
      block_run $height $start $left
    }
    $low setDoNotTouch 1
    incr cluster
  }
}
global_connect
puts [format "spares: %d cells in %d clusters over %.1f x %.1f um" $placed $cluster \
  [expr {($east - $west) / double($dbu)}] [expr {($north - $south) / double($dbu)}]]
