# Stage reports after the clock tree: slack by corner, paths, clock figures and area

# Clock-pin slew of every register at one corner, worst first: {pin ps}
proc clock_pin_slews {corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $scenes max 0 3]
        set worst [expr {max($worst, $text)}]
      }
    }
    lappend slews [list [get_full_name $pin] $worst]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# Summary and path reports under build/<level>/reports/<stage>/, for corners by role
proc write_stage_reports {stage corners} {
  set report_dir $::build_dir/reports/$stage
  file mkdir $report_dir
  set names [lmap corner $corners {corner_name $corner}]
  set summary [open $report_dir/summary.rpt w]

  foreach name $names {
    puts $summary "setup_wns_$name [format %.1f [sta::worst_slack -corner $name -max]]"
    puts $summary "setup_tns_$name [format %.1f [sta::total_negative_slack -corner $name -max]]"
    puts $summary "hold_wns_$name [format %.1f [sta::worst_slack -corner $name -min]]"
    puts $summary "hold_tns_$name [format %.1f [sta::total_negative_slack -corner $name -min]]"
  }

  # Mean setup slack of the worst 1,000 endpoints, the figure that the stage margins are set against
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  set slacks [lrange [lsort -real $slacks] 0 999]
  if {[llength $slacks] > 0} {
    puts $summary "setup_mean_worst_[llength $slacks] [format %.1f [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]"
  }

  # Clock
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach name $names {
      puts $summary "clock_mean_latency_$name [format %.1f [mean_clock_arrival clk $name]]"
      set slews [clock_pin_slews $name]
      puts $summary "clock_pin_slew_max_$name [format %.1f [lindex $slews 0 1]]"
      set out [open $report_dir/clock_slew_$name.rpt w]
      foreach item [lrange $slews 0 49] {
        puts $out [format "%-60s %6.1f" {*}$item]
      }
      close $out
    }
    report_clock_skew -setup -digits 1 > $report_dir/clock_skew.rpt
    report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.rpt
  }

  # Area
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set occupied 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
      set occupied [expr {$occupied + [$master getWidth] * double([$master getHeight])}]
    }
    dict incr counts [$master getType]
  }
  puts $summary "utilization [format %.3f [expr {$occupied / ([$core dx] * double([$core dy]))}]]"
  puts $summary "instances [llength [$block getInsts]]"
  dict for {type count} $counts {
    puts $summary "instances_[string tolower $type] $count"
  }
  close $summary

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
  foreach name $names {
    report_checks -path_delay min -corner $name -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt
  puts [exec cat $report_dir/summary.rpt]
}

# Picture of a level from its database, through the GUI, which runs headless here
proc write_picture {odb png} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set script [file rootname $png].tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "save_image -area {0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]} -width 1600 $png"
  puts $out "exit"
  close $out
  if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -gui $script >& [file rootname $png].log} message]} {
    utl::warn FLW 541 "No picture $png: $message"
  }
}

# Wire segments of a routed net, vias left out: {layer xMin yMin xMax yMax} in database units
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

# Violations in a detailed router's report; the router writes the file even when it is clean
proc drc_count {report} {
  if {![file exists $report]} {
    error "no DRC report $report from the detailed router"
  }
  set in [open $report]
  set text [read $in]
  close $in
  return [llength [regexp -all -inline {violation type} $text]]
}
