# Layout picture of one level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copy the SRAMs of the block's own DEF into each block instance, for the
# picture alone, since the block's LEF view shows none of its contents.
# Each placement line reads: name master x y orientation, in the block's DEF
# units, which are given first.
set def_orients {N R0 FN MY FS MX S R180}
set flips {
  R0   {R0 R0 MY MY R180 R180 MX MX}
  MY   {R0 MY MY R0 R180 MX MX R180}
  MX   {R0 MX MY R180 R180 MY MX R0}
  R180 {R0 R180 MY MX R180 R0 MX MY}
}
if {[info exists ::env(BLOCK_MACROS)] && $::env(BLOCK_MACROS) ne ""} {
  set file [open $::env(BLOCK_MACROS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set scale [expr {double($dbu) / [lindex $lines 0]}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $::env(BLOCK)} continue
    set orient [$inst getOrient]
    if {![dict exists $flips $orient]} {
      error "layout_image: block [$inst getName] has orientation $orient"
    }
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    foreach line [lrange $lines 1 end] {
      lassign $line name macro_name x y macro_orient
      set macro [[ord::get_db] findMaster $macro_name]
      set macro_width [$macro getWidth]
      set macro_height [$macro getHeight]
      set x [expr {round($x * $scale)}]
      set y [expr {round($y * $scale)}]
      if {$orient in {MY R180}} { set x [expr {$width - $x - $macro_width}] }
      if {$orient in {MX R180}} { set y [expr {$height - $y - $macro_height}] }
      set label [lindex [split $name .] end-1]
      set copy [odb::dbInst_create $block $macro "[$inst getName]/$label"]
      $copy setOrient [dict get [dict get $flips $orient] [dict get $def_orients $macro_orient]]
      $copy setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
      $copy setPlacementStatus FIRM
      incr count
    }
  }
  puts "layout_image: $count macros drawn inside the $::env(BLOCK) instances"
}

# Draw two views: the cells at a finer scale, which the shell script shrinks
# to the picture's size, and the outlines and names of macros and blocks.
# The supply nets and all routing are hidden. A region's fill would hide its
# cells, so a region is drawn as its name alone.
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  save_image -resolution [expr {$::env(RESOLUTION) / $::env(CELL_SCALE)}] $::env(CELL_IMAGE)

  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x $y] -anchor center -color white [$region getName]
    }
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show draw false
