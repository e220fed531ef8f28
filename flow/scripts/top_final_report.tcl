# Top final report

set script [file normalize [info script]]
set role [expr {[info exists ::env(FINAL_TIMING_ROLE)] ? $::env(FINAL_TIMING_ROLE) : "hook"}]
set work $::env(OBJECTS_DIR)/final_timing

# Give each via layer the resistance of the platform's estimates, which the
# sign-off's extraction takes too. The technology LEF has none.
proc via_resistance {} {
  set ohms {}
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
      lappend ohms $layer [expr {$value * 1000.0}]
    }
  }
  close $file
  if {![llength $ohms]} { error "top_final_report: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }
  return $ohms
}

# Copy each library that has clock gates, without the condition on the open
# gate's clock arc. The open timer passes no rising edge through a gate whose
# enable or test enable is held at 1 (shift mode holds scan_en), and the
# registers behind it would go unclocked. The sign-off times the top with
# such copies too.
proc ungate_libraries {work} {
  file mkdir $work/liberty
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[file extension $lib] eq ".gz"} continue
      set file [open $lib]
      set text [read $file]
      close $file
      if {[string first clock_gate_out_pin $text] < 0} continue
      set kept {}
      set dropped 0
      set gate_pin 0
      set previous ""
      foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\s*\(} $line]} { set gate_pin 0 }
        if {[regexp {clock_gate_out_pin\s*:\s*true} $line]} { set gate_pin 1 }
        if {$gate_pin && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line] && [regexp {timing_type\s*:} $previous]} {
          incr dropped
          continue
        }
        lappend kept $line
        set previous $line
      }
      if {!$dropped} { error "top_final_report: no clock gate arc found in $lib" }
      set file [open $work/liberty/[file tail $lib] w]
      puts -nonewline $file [join $kept "\n"]
      close $file
      puts "top_final_report: [file tail $lib] without $dropped clock gate conditions"
    }
  }
}

# Extract the routed layout in the open extractor.
proc extract_layout {work} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $work/6_final.def
  foreach {layer ohms} [via_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/extracted.spef

  # The extractor writes the names in the kept synchronizer modules, which
  # hold a slash, under the divider '/', and the timer would split them.
  # Declare '|' instead, which no name holds.
  set in [open $work/extracted.spef]
  set out [open $work/6_final.spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER} $line]} {
      puts $out "*DIVIDER |"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  file delete $work/extracted.spef
  write_db $work/6_final.odb
  puts "top_final_report: extracted [file size $work/6_final.spef] bytes of parasitics"
}

# Read parasitics by the divider that the file declares.
proc read_parasitics {spef} {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  if {![info exists divider]} { error "top_final_report: $spef has no divider" }
  set_hierarchy_separator $divider
  read_spef $spef
  set_hierarchy_separator /
}

# Time one mode at one corner in the open timer.
proc time_mode {work} {
  set mode $::env(FINAL_TIMING_MODE)
  set corner $::env(FINAL_TIMING_CORNER)
  set name ${mode}_$corner
  suppress_message STA 1212

  # load one corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    set copy $work/liberty/[file tail $lib]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
  read_db $work/6_final.odb
  read_parasitics $work/6_final.spef

  # Read the constraints of the mode on the built tree, with the scan
  # controls held as in the sign-off. The parasitics are read again after
  # them, because the timer keeps the nets that it reduced for the port
  # budgets.
  set ::env(SCAN_FREE) 0
  set ::clock_tree_built 1
  uplevel #0 [list source [file dirname $::env(LEVEL_SDC)]/$mode.sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_parasitics $work/6_final.spef

  # report the worst paths and slack of each side
  set paths $::env(REPORTS_DIR)/6_final_timing_$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $paths
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $paths
  set rows {}
  foreach {side delay} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 2]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} { error "top_final_report: cannot read the $side slack" }
    with_output_to_variable text [list report_tns -$delay -digits 2]
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} { error "top_final_report: cannot read the $side TNS" }
    lappend rows [join [list $mode $corner $side $worst $tns] "\t"]
  }
  set figures [open $work/$name.tsv w]
  puts $figures [join $rows "\n"]
  close $figures
  puts "top_final_report: $name timed"
}

# Run sessions of the open tools side by side. Each writes its own result,
# which the caller looks for.
proc run_sessions {script work sessions} {
  set commands {}
  foreach session $sessions {
    lassign $session role mode corner
    set log $work/[join [concat $role $mode $corner] _].log
    lappend commands "FINAL_TIMING_ROLE=$role FINAL_TIMING_MODE=$mode FINAL_TIMING_CORNER=$corner\
      openroad -no_init -no_splash -threads 1 -exit $script > $log 2>&1"
  }
  puts "top_final_report: running [join [lmap session $sessions { join $session { } }] {, }]"
  catch { exec sh -c "[join $commands { & }] & wait" }
}

proc time_final_layout {script work} {
  # Give the supply layers resistance. The platform leaves M8 and M9 without
  # any, and the drop analysis stops on the straps there (PSM-0021). Take the
  # values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The router's extraction reads the long M7 clock trunk faster than the
  # sign-off's, and its timer counts an output's reference pin from the early
  # clock arrival where the sign-off takes the late one (run record 014). The
  # timing to compare with the sign-off is therefore taken in the open tools,
  # each mode and corner in a session of its own, as the sign-off does. The
  # timing in 6_finish.rpt stays the router's own.
  file delete -force $work {*}[glob -nocomplain $::env(REPORTS_DIR)/6_final_timing*.rpt]
  file mkdir $work
  write_def $work/6_final.def

  # extract the layout
  ungate_libraries $work
  run_sessions $script $work {{extract}}
  if {![file exists $work/6_final.spef] || ![file exists $work/6_final.odb]} {
    error "top_final_report: extraction failed, see $work/extract.log"
  }

  # time each mode and corner, as many at once as the stage has cores
  set modes [expr {[info exists ::env(FINAL_TIMING_MODES)] ? $::env(FINAL_TIMING_MODES) : [file rootname [file tail $::env(LEVEL_SDC)]]}]
  set sessions {}
  foreach mode $modes {
    foreach corner $::env(CORNERS) {
      lappend sessions [list time $mode $corner]
    }
  }
  set cores [expr {[info exists ::env(NUM_CORES)] ? max(1, $::env(NUM_CORES)) : 1}]
  for {set first 0} {$first < [llength $sessions]} {incr first $cores} {
    run_sessions $script $work [lrange $sessions $first [expr {$first + $cores - 1}]]
  }

  # collect the figures, in ps
  set lines [list [format "%-8s %-6s %10s %10s %10s %10s" mode corner setup_ws setup_tns hold_ws hold_tns]]
  foreach session $sessions {
    lassign $session role mode corner
    set file $work/${mode}_$corner.tsv
    if {![file exists $file]} { error "top_final_report: no timing of $mode at $corner, see $work/time_${mode}_$corner.log" }
    set figures [open $file]
    set rows [split [string trim [read $figures]] "\n"]
    close $figures
    if {[llength $rows] != 2} { error "top_final_report: $file has [llength $rows] rows, 2 expected" }
    lassign [split [lindex $rows 0] "\t"] - - - setup setup_tns
    lassign [split [lindex $rows 1] "\t"] - - - hold hold_tns
    lappend lines [format "%-8s %-6s %10.2f %10.2f %10.2f %10.2f" $mode $corner $setup $setup_tns $hold $hold_tns]
  }
  set table [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
  foreach line $lines {
    puts $table $line
    puts "top_final_report: $line"
  }
  close $table
}

switch $role {
  extract { extract_layout $work }
  time { time_mode $work }
  default { time_final_layout $script $work }
}
