# Detailed route on the global route's guides, and the top's reserved M6 tracks
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]

read_db $::build_dir/5_2_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $::build_dir/reports/route
file mkdir $report_dir

if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}

# Detailed route
set drc_report $report_dir/drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
set violations [drc_count $drc_report]
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set violations [drc_count $drc_report]
}

# The top's M6 tracks: no signal wire of the slice may touch a reserved track
set reserved_property [odb::dbDoubleProperty_find $block m6_reserved_class]
set on_reserved 0
if {$reserved_property ne "NULL"} {
  set reserved_class [expr {int([$reserved_property getValue])}]
  # Reserved tracks lie at 0.016 + 0.064 k um with k mod 3 equal to the class. A shape must keep the
  # minimum spacing to a minimum-width wire on each of them.
  set half_width 16
  set spacing 32
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x1 y1 x2 y2
      if {$layer ne "M6"} {
        continue
      }
      for {set k [expr {int(floor(($y1 - 16 - $half_width - $spacing) / 64.0))}]} {16 + 64 * $k - $half_width - $spacing < $y2} {incr k} {
        set track [expr {16 + 64 * $k}]
        if {$k % 3 == $reserved_class && $y1 < $track + $half_width + $spacing && $y2 > $track - $half_width - $spacing} {
          incr on_reserved
          break
        }
      }
    }
  }
}

set summary [open $report_dir/summary.rpt w]
puts $summary "drc_violations $violations"
puts $summary "m6_shapes_on_reserved_tracks $on_reserved"
close $summary
puts [exec cat $report_dir/summary.rpt]
if {$violations > 0} {
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "detailed route left $violations violations (see $drc_report)"
  }
  utl::warn FLW 581 "Detailed route left $violations violations (see $drc_report); the database is kept."
}
if {$on_reserved > 0} {
  error "$on_reserved M6 signal shapes on the top's reserved tracks"
}

write_db $::build_dir/5_2_route.odb
