# Top routing layers

source $::env(PNR_PROCS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the wrap, the clock trunk and the long nets their layers again, since
# the layer ranges of placement do not stay with the database.
set wrap {}
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match wrap_* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set wrap [$iterm getNet] 1 }
    }
  } elseif {[regexp {^clock_(root|run|centre|branch_\w+)$} $name]} {
    dict set trunk [[$inst findITerm Y] getNet] 1
  }
}
route_on_layers $::env(WRAP_ROUTE_LAYERS) [lmap net [dict keys $wrap] { sta::db_net_to_sta $net }]
route_on_layers $::env(CLOCK_TRUNK_LAYER) [lmap net [dict keys $trunk] { sta::db_net_to_sta $net }]

set limit [expr {$::env(LONG_NET_LENGTH) * $dbu}]
set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $wrap $net]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $limit} { lappend long $net }
}
if {[llength $long]} {
  route_on_layers $::env(LONG_NET_LAYERS) [lmap net $long { sta::db_net_to_sta $net }]
}
puts "route layers: [dict size $wrap] wrap nets on $::env(WRAP_ROUTE_LAYERS), [dict size $trunk] trunk nets on $::env(CLOCK_TRUNK_LAYER), [llength $long] long nets on $::env(LONG_NET_LAYERS)"
