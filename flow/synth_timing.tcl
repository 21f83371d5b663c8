# First timing picture of the synthesized netlist at SS, ideal clocks and no wires (sta -exit flow/synth_timing.tcl)
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source build/tech/tech.tcl
suppress_msg 1212

read_liberty $lib_SS
foreach lib $macro_libs {
  read_liberty $lib
}
# The top sees the slice through its SS view once the slice has one; until then the slice is a blackbox.
set slice_view build/rtc_slice/views/rtc_slice_SS.lib
set slice_note ""
if {$level eq "kopje_rtc"} {
  if {[file exists $slice_view]} {
    read_liberty $slice_view
  } else {
    set slice_note "rtc_slice has no view yet, so paths into and out of the slices are not timed"
  }
}
read_verilog $build_dir/1_synth.v
link_design $level
source sdc/$level.func.sdc

set report $build_dir/reports/synth/timing.rpt
set channel [open $report w]
puts $channel "$level, 1_synth.v at SS, func mode, ideal clocks, no wire load"
if {$slice_note ne ""} {
  puts $channel $slice_note
}
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$level: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
