# Detailed route on the global route's guides, and the top's reserved M6 tracks
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]
source [file join $::flow_dir reserved_tracks.tcl]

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

# The top's M6 tracks over a slice
set on_reserved 0
if {$::level eq "rtc_slice"} {
  set on_reserved [m6_shapes_on_reserved_tracks $block]
}

set summary [open $report_dir/summary.rpt w]
puts $summary "drc_violations $violations"
if {$::level eq "rtc_slice"} {
  puts $summary "m6_shapes_on_reserved_tracks $on_reserved"
}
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
