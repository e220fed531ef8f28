# Flat timing of the array across both levels

proc fail {text} {
  puts "flat_timing: FAILED, $text"
  if {[info exists ::report]} {
    puts $::report "flat_timing: FAILED, $text"
    close $::report
  }
  exit 1
}

# open the report, so that no earlier one outlives a failed run
if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} { fail "REPORT is not set" }
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
set paths [file rootname $::env(REPORT)]_paths.rpt
file delete -force $paths
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# check the inputs
foreach name {MODE CORNER LIBS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set estimated [expr {[info exists ::env(ESTIMATED_PARASITICS)] && $::env(ESTIMATED_PARASITICS)}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# Read both levels from the files given. Routed levels come as the sign-off
# read them, its netlist and its parasitics of this corner, since the flow's
# own extraction reads the top's clock trunk faster (run record 014).
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
foreach path [concat $::env(LIBS) $::env(SDC) $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
}

say "flat_timing: $mode mode, $corner corner"
say "parasitics [expr {$estimated ? "estimated" : "extracted"}]"
say "top netlist $top_netlist, parasitics $top_spef"
say "tile netlist $tile_netlist, parasitics $tile_spef"
say "clocks [expr {$ideal ? "ideal" : "propagated"}]"
if {$estimated} {
  say "flat_timing: note: the parasitics are estimated from placement, so no slack here is a routed one"
}
if {$ideal} {
  say "flat_timing: note: the clocks are ideal, since no clock tree is built yet"
}
say "flat_timing: note: the SRAMs are timed by their abstract models, so their paths are estimates"

# read the libraries
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# link both levels
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design ness_tf -no_black_boxes]} { fail "the netlists use cells that no library has" }
set tiles [get_cells -quiet -filter "ref_name == tf_tile" *]
if {[llength $tiles] != 8} { fail "[llength $tiles] tile instances linked, 8 expected" }
say "flat_timing: linked [llength [get_cells -hierarchical *]] instances, 8 of them tiles"

# read the parasitics, the tile's once for each instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# find loaded nets without parasitics
# Tie cells are left out, because a constant has no timing and a tie cell
# beside its load may have no wire at all.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  } else {
    set pin [get_ports -quiet $name]
    if {![llength $pin]} { fail "cannot find driver $name of the annotation report" }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
say "flat_timing: $count drivers without parasitics, [llength $bare] of them loaded and not tied"
if {[llength $bare]} { fail "loaded nets without parasitics: [join [lrange $bare 0 4] {, }]" }

# read the constraints of the mode
# Hold the scan controls as sign-off does, whatever the flow exported.
set ::env(SCAN_FREE) 0
if {!$ideal} {
  # Let the constraints take the port budgets from the built tree.
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Leave the port paths to the sign-off of the top. Its port budgets count
# from the mean clock arrival of the top's own registers, where here the
# tiles' registers count too, and this timer takes a reference pin's clock
# arrival from the other side of the derates (run record 014).
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
say "flat_timing: note: paths from and to the top's ports are not timed here"

# Read the parasitics again, as the sign-off does, since the port budgets
# leave the timer with the nets that it reduced before.
if {!$estimated} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# report the totals
set misses {}
foreach {side flag} {setup -max hold -min} {
  with_output_to_variable text { report_wns $flag -digits 1 }
  if {![regexp {wns \S+ (-?[0-9.]+)} $text -> wns]} { fail "cannot read the $side WNS" }
  with_output_to_variable text { report_tns $flag -digits 1 }
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} { fail "cannot read the $side TNS" }
  with_output_to_variable text { report_worst_slack $flag -digits 1 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} { fail "cannot read the $side worst slack" }
  say "total $mode $corner $side wns $wns tns $tns worst $worst"
  if {$wns < 0} { lappend misses "$side WNS $wns ps" }
}

# report the worst paths across a tile boundary
proc worst_paths {delay count args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count $count -endpoint_path_count 1]
  set ranked [lmap end $ends { list [get_property $end slack] $end }]
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

set boundary [get_pins -of_objects $tiles]
foreach {side delay} {setup max hold min} {
  set found [worst_paths $delay 10 -through $boundary]
  if {![llength $found]} { fail "no timed path crosses a tile boundary ($side)" }
  foreach pair $found {
    lassign $pair slack end
    say [format "crossing %s %s %s %.1f %s -> %s" $mode $corner $side $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} >> $paths
}
# report the worst paths anywhere, inside a tile or not
foreach {side delay} {setup max hold min} {
  foreach pair [worst_paths $delay 10] {
    lassign $pair slack end
    say [format "worst %s %s %s %.1f %s -> %s" $mode $corner $side $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} >> $paths
}
say "flat_timing: full paths in $paths"

# select the buses by tile pins or by launching registers
proc tile_pins {indices patterns} {
  set pins {}
  foreach k $indices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet "g_tile\[$k\].u_tile/$pattern"]
    }
  }
  return $pins
}

set buses {}
proc bus {key kind objects} {
  if {![llength $objects]} { fail "bus $key: its $kind list matches nothing" }
  dict lappend ::buses $key [list $kind $objects]
}

set all {0 1 2 3 4 5 6 7}
bus hit_broadcast from [get_cells -quiet {near_data* near_valid* far_data* far_valid*}]
bus queue_credits from [get_cells -quiet {g_row*.u_station.link0_credit* g_row*.u_station.link1_credit* near_credit* far_credit*}]
bus station_to_tile through [tile_pins $all hin_*]
bus track_chain from [get_cells -quiet {g_row*.u_station.u_track_*.down_* g_row*.u_station.u_track_*.up_credit* chain_credit*}]
bus tile_to_track_chain through [tile_pins $all tout_*]
bus configuration_bus from [get_cells -quiet {u_cfg_master.bus_* g_row*.u_station.bus_out_* g_row*.u_station.reply_out_*}]
bus configuration_bus through [tile_pins $all cfg_*]
bus partner_exchange through [tile_pins $all xp_*]
# The wrap joins row 3's north pins to row 0's south pins, and the rest of the
# vertical and diagonal links join neighbouring rows.
bus vertical_exchange through [concat [tile_pins {0 1 2 3 4 5} xn_*] [tile_pins {2 3 4 5 6 7} xs_*]]
bus diagonal_exchange through [concat [tile_pins {0 1 2 3 4 5} xdn_*] [tile_pins {2 3 4 5 6 7} xds_*]]
bus azimuth_wrap through [concat [tile_pins {6 7} {xn_* xdn_*}] [tile_pins {0 1} {xs_* xds_*}]]

# report the worst slack of each bus
# Scan stitching is left out of a bus. A launching register feeds at most one
# scan input, so one more path than registers always holds a bus path.
dict for {key queries} $buses {
  foreach {side delay} {setup max hold min} {
    set worst {}
    foreach query $queries {
      lassign $query kind objects
      set count [expr {$kind eq "from" ? [llength $objects] + 1 : 50}]
      foreach pair [worst_paths $delay $count -$kind $objects] {
        if {[get_property [get_property [lindex $pair 1] endpoint] name] eq "SI"} continue
        if {$worst eq "" || [lindex $pair 0] < [lindex $worst 0]} { set worst $pair }
        break
      }
    }
    if {$worst eq ""} {
      say "bus $mode $corner $side $key unconstrained"
      lappend misses "$key has no timed $side path"
      continue
    }
    lassign $worst slack end
    say [format "bus %s %s %s %s %.1f %s -> %s" $mode $corner $side $key $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

if {[llength $misses]} {
  say "flat_timing: $mode $corner FAILED, [join $misses {, }]"
  close $report
  exit 1
}
say "flat_timing: $mode $corner passed"
close $report
