# Tile outline from the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Sum the cells, the macros and the flops that become scan flops.
set cells 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
  } else {
    set cells [expr {$cells + [area $master]}]
  }
  if {[string match DFFHQNx* [$master getName]]} { incr flops }
}
set scan [expr {$flops * ([area [$db findMaster SDFHx1_ASAP7_75t_R]] - [area [$db findMaster DFFHQNx1_ASAP7_75t_R]])}]

# Placement adds buffers, taps and sizing, about 7% of the cells.
set placed [expr {($cells + $scan) * $::env(PLACE_GROWTH) + $macros}]
set core_area [expr {$placed * 100.0 / $::env(TILE_UTILIZATION)}]

# Make the core square, its width a multiple of 0.432 um (sites and M5
# tracks, so that mirrored copies keep their pins on the top's tracks) and its
# height whole rows.
set width [expr {ceil(sqrt($core_area) / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 0.27) * 0.27}]
set margin 1.08
set outline [open $::env(WORK_HOME)/outline.mk w]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
close $outline
puts [format "outline: cells %.0f, scan %.0f (%d flops), macros %.0f, placed %.0f um2" $cells $scan $flops $macros $placed]
puts [format "outline: core %.3f x %.3f um for %.0f um2 at %s%%" $width $height $core_area $::env(TILE_UTILIZATION)]
