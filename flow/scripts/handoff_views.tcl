# Hand-off views of one corner

proc fail {text} {
  puts "handoff_views: FAILED, $text"
  exit 1
}

# Check the inputs
foreach name {DESIGN CORNER LIBS ODB SPEF SDC OUT WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set out $::env(OUT)
set work $::env(WORK)
file mkdir $out $work
puts "handoff_views: $design, $corner corner"

# Read the corner's libraries, the routed layout and its parasitics
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Find loaded nets without parasitics
# Tie cells are left out, since a tie cell beside its load may have no wire,
# and so are drivers with no load, such as unused SRAM outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read the parasitic annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads]} continue
  puts "handoff_views: no parasitics on the net of $name"
  incr bare
}
if {$bare} { fail "$bare loaded nets without parasitics" }
puts "handoff_views: every loaded net has parasitics, $count drivers without are tie cells or unloaded"

# Drop every set_driving_cell from the constraints
# The model would count the clock port's driver into every arc. The scan
# controls stay free, as in the tile's views of the flow.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
set views_sdc $work/${design}_views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $text
close $channel
puts "handoff_views: $dropped set_driving_cell line(s) left out of $views_sdc"
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_FREE) 1

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract at the slow corner
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
puts "handoff_views: wrote $lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff_views: wrote $out/$design.lef"
}
