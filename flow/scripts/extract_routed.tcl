# Parasitics of a routed level

proc fail {text} {
  puts "extract_routed: FAILED, $text"
  exit 1
}

# Check the inputs
foreach name {DESIGN LEFS DEF RULES RC CORNERS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(LEFS) $::env(DEF) $::env(RULES) $::env(RC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out
puts "extract_routed: $design"

# Read the routed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give the cut layers the platform's via resistances
# The technology LEF has none. The platform states them in kilohms.
set tech [ord::get_db_tech]
set channel [open $::env(RC)]
set count 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} { fail "no layer $name in the technology" }
  $layer setResistance [expr {$kilohms * 1000.0}]
  incr count
}
close $channel
if {!$count} { fail "no via resistance in $::env(RC)" }
puts "extract_routed: $count cut layers given their resistance"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)

# Write the same extraction for each corner
# The platform has one rules file, so every corner gets the nominal values,
# as in sign-off.
foreach corner $::env(CORNERS) {
  set spef $out/${design}_$corner.spef
  write_spef $spef
  puts "extract_routed: wrote $spef"
}
