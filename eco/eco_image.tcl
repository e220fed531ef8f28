# Picture of a window of one top layout, with the listed cells marked
#
# LEFS, DEF: the layout; MARKED: a file with one cell name a line, as the
# DEF writes it; GROUP: the highlight group (0 is green, 1 yellow); AREA:
# x0 y0 x1 y1 in um; RESOLUTION: um per pixel; IMAGE: the PNG to write.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set file [open $::env(MARKED)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "eco_image: no cell $name in $::env(DEF)"
  }
}

# Cells only: supplies, wires, fill and the cells' names stay hidden.
proc draw {} {
  global names
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach name $names {
    gui::highlight_inst $name $::env(GROUP)
  }
  puts "eco_image: [llength $names] cells marked in $::env(DEF)"
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show draw false
