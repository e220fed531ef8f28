# Hub region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_west [expr {[$core xMin] + round($::env(TILE_WIDTH) * $dbu)}]
set spine_east [expr {$spine_west + round($::env(SPINE_WIDTH) * $dbu)}]

# The hub's registers: link receivers, window match and dispatchers, the AHB
# slave, the register crossing, the reset control and the output links.
set patterns {g_link* u_ahb_slave.* u_cfg_cdc.* u_reset_ctrl.* g_output* trk_* events_out*}
proc in_hub {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Size the region from the share of the registers that the hub holds, at the
# spine's cell area per register and a density of one half.
set cell_area 0.0
set registers 0
set hub {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr registers
    if {[in_hub [$inst getName] $patterns]} { lappend hub $inst }
  }
}
set hub_area [expr {$cell_area / $registers * [llength $hub] / 0.5}]
set height [expr {round($hub_area / $::env(SPINE_WIDTH) * $dbu)}]

# Keep the hub's registers at the south end of the spine, beside the ports.
# Other cells may share the region.
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $spine_west [$core yMin] $spine_east [expr {[$core yMin] + $height}]
set group [odb::dbGroup_create $region hub]
foreach inst $hub {
  $group addInst $inst
}
puts [format "hub: %d registers in %.1f um of the spine's south end" [llength $hub] [expr {$height / double($dbu)}]]

# Keep global placement out of the strips, 2.16 um to either side, below the
# corners where the row-0 tiles meet the spine. Global routing found its
# tightest area there (117 to 120% of what detailed routing can fill), where
# the output links' registers crowd the nets into the tiles' spine edges, and
# detailed routing left 34 violations in it on one layout. The blockages are
# soft, since the rows' end caps beside the tiles' halos lie in them.
set corner_half [expr {round(2.16 * $dbu)}]
set tile_row [expr {[$core yMin] + round($::env(SOUTH_CHANNEL) * $dbu)}]
foreach x [list $spine_west $spine_east] {
  set blockage [odb::dbBlockage_create $block [expr {$x - $corner_half}] [$core yMin] \
    [expr {$x + $corner_half}] $tile_row]
  $blockage setSoft
}
