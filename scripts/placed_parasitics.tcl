# Netlist and estimated parasitics of a placed level

proc fail {text} {
  puts "placed_parasitics: FAILED, $text"
  exit 1
}

foreach name {LEFS LIBS DEF RC NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(RC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
puts "placed_parasitics: $::env(DEF)"

# read the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
# The Liberty files set the units that the layer values are given in.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC)

# estimate the wires from the placement
puts "placed_parasitics: estimating parasitics into $::env(SPEF)"
file mkdir [file dirname $::env(SPEF)]
file delete -force $::env(SPEF)
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} { fail "no parasitics written" }

# write the netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "placed_parasitics: writing $::env(NETLIST) without [llength $physical] physical-only masters"
write_verilog -remove_cells $physical $::env(NETLIST)
