# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizer instances in the netlist. Their registers have no
# scan twin and stay out of the chains.
set excluded {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set pattern "^\\s*([join $::env(SCAN_EXCLUDE_MODULES) |])\\S*\\s+(\\S+)\\s*\\("
while {[gets $netlist line] >= 0} {
  if {[regexp $pattern $line -> module instance]} {
    lappend excluded [string trimleft $instance \\]
  }
}
close $netlist
puts "scan: [llength $excluded] synchronizer instances left out"

proc excluded {name excluded} {
  foreach prefix $excluded {
    if {[string first "$prefix/" $name] == 0} { return 1 }
  }
  return 0
}

# Replace each plain flop by the scan flop of the same drive and threshold,
# under the same name, with its enable on scan_en. The scan input is stitched
# after placement. The scan flop has two pins more, so the instance is made
# anew rather than swapped.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
  set name [$inst getName]
  if {[excluded $name $excluded]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
