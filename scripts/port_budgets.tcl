# Routed slack through the tile ports

proc fail {text} {
  puts "port_budgets: FAILED, $text"
  if {[info exists ::report]} {
    puts $::report "port_budgets: FAILED, $text"
    close $::report
  }
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# settings
set signoff_dir [setting SIGNOFF_DIR build/signoff/ness_tf]
set tile_views [setting TILE_VIEWS build/tf_tile/views]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set mode [setting MODE func]
set corner [setting CORNER slow]
set report_file [setting REPORT build/own/port_budgets/${mode}_${corner}.rpt]
if {$corner ni {slow fast}} { fail "CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not $mode" }

# open the report, so that no earlier one outlives a failed run
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# list the inputs of the corner
set kit $flow_home/platforms/asap7
set code [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                  OA_${vt}VT_${code}_nldm_211120.lib.gz SEQ_${vt}VT_${code}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz] {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libs $kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeram_256x64.lib $tile_views/tf_tile_$corner.lib

# Take the sign-off's own copy of a library where it keeps one, so that the
# cells are timed as sign-off times them. Its copies of the sequential cells
# drop the condition on the clock gates' arcs.
set libs [lmap lib $libs {
  expr {[file readable $signoff_dir/liberty$lib] ? "$signoff_dir/liberty$lib" : $lib}
}]
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lefs $tile_views/tf_tile.lef
set def $signoff_dir/layout/final.def
set spef $signoff_dir/parasitics/$code.spef
set sdc constraints/ness_tf/$mode.sdc
foreach path [concat $libs $lefs $def $spef $sdc] {
  if {![file readable $path]} { fail "cannot read $path" }
}
say "port_budgets: $mode mode, $corner corner"
say "port_budgets: layout $def"
say "port_budgets: parasitics $spef"
say "port_budgets: tile views $tile_views"
say "port_budgets: [llength [lsearch -all $libs $signoff_dir/liberty/*]] libraries from the sign-off's copies"
say "port_budgets: note: the tile is timed by its Liberty view, and the SRAMs inside it by their typical-only models"

# load the layout
foreach lib $libs { read_liberty $lib }
foreach lef $lefs { read_lef $lef }
read_def $def
set tiles [get_cells -quiet -filter "ref_name == tf_tile" *]
if {[llength $tiles] != 8} { fail "[llength $tiles] tile instances in the layout, 8 expected" }

# read the parasitics
read_spef $spef

# find loaded nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "cannot read the parasitic annotation report"
}
say "port_budgets: $bare drivers without parasitics"

# constrain as sign-off does, with the scan controls held and the tree built
set ::env(SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# report the worst slack of the whole top, to compare with sign-off
foreach {side delay} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { fail "no timed $side path in the top" }
  say [format "total %s %s %s worst %.1f %s -> %s" $mode $corner $side [expr {[$end slack] * 1e12}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# group the tile pins
proc tile_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -of_objects $::tiles -filter "name =~ $pattern"]
  }
  return $pins
}

set groups {
  hin_         {hin_*}
  tout_        {tout_*}
  cfg_         {cfg_*}
  xp_          {xp_*}
  xn_/xs_      {xn_* xs_*}
  xdn_/xds_    {xdn_* xds_*}
  scan         {scan_in* scan_out* scan_en scan_mode}
  reset        {rst_n}
}

# report the worst path through each group
# A path from or to a top port counts against the top's own port budget, so
# it is reported apart from the paths between registers.
proc at_port {pin} { expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0} }

proc worst_paths {delay pins} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 400 -endpoint_path_count 1]
  set inside {}
  set outside {}
  foreach end $ends {
    set slack [$end slack]
    set kind [expr {[at_port [get_property $end startpoint]] || [at_port [get_property $end endpoint]] ? "outside" : "inside"}]
    if {[set $kind] eq "" || $slack < [lindex [set $kind] 0]} { set $kind [list $slack $end] }
  }
  list $inside $outside
}

proc path_text {worst} {
  lassign $worst slack end
  format "%.1f %s -> %s" [expr {$slack * 1e12}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set missing {}
dict for {group patterns} $groups {
  set pins [tile_pins $patterns]
  if {![llength $pins]} { fail "group $group matches no tile pin" }
  foreach {side delay} {setup max hold min} {
    lassign [worst_paths $delay $pins] inside outside
    if {$inside eq ""} {
      say "group $group $mode $corner $side no path between registers through [llength $pins] pins"
      lappend missing "$group $side"
    } else {
      say "group $group $mode $corner $side [path_text $inside]"
    }
    if {$outside ne ""} {
      say "port $group $mode $corner $side [path_text $outside]"
    }
  }
}

# report the clock arrival at the tiles' clock pins
foreach tile $tiles {
  set pin [get_pins -of_objects $tile -filter "name == clk"]
  with_output_to_variable text { report_arrival $pin }
  say "clock [get_full_name $tile]: [string trim [lindex [split [string trim $text] \n] 0]]"
}

if {[llength $missing]} {
  say "port_budgets: $mode $corner FAILED, no path for [join $missing {, }]"
  close $report
  exit 1
}
say "port_budgets: $mode $corner passed"
close $report
