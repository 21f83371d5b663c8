# Placement: timing-driven global placement, scan chains, design repair, legalization
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir scan.tcl]

read_db $::build_dir/3_pdn.odb
read_libs slow
apply_dont_use
read_level_sdc func
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $::build_dir/reports/place
file mkdir $report_dir

global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Scan chains by location. Each clock gets its own chains, so clk and clk_axi never meet in one.
set chains {}
set by_clock [scan_flops_by_clock]
set band [expr {[$block getDbUnitsPerMicron] * $scan_band_height}]
foreach {clock count} $scan_chains_per_clock {
  if {![dict exists $by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set ordered [scan_order_by_location [dict get $by_clock $clock] $band]
  foreach chain [scan_split $ordered $count] {
    lappend chains $chain
  }
  dict unset by_clock $clock
}
if {[dict size $by_clock] > 0} {
  error "scan flops on unexpected clocks: [dict keys $by_clock]"
}
if {$::level eq "kopje_rtc"} {
  set chains [scan_add_partitions $chains]
}
set index 0
foreach chain $chains {
  scan_stitch_chain $index $chain
  incr index
}
scan_write_chains $::build_dir/scan_chains.txt $chains
scan_enable_tree $scan_enable_buffer $scan_enable_fanout $band

# The half-density strips at the SRAM pins only steer global placement: the legalizer and its check
# treat every cell inside a blockage as misplaced, taps included.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair and legalization. The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone, so the case analysis is lifted while the scan enable's tree is built.
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
if {$repair_timing_at_place} {
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
}
# The fences hold their members through global placement only. Repair buffers join no group, and with
# the column fences full the legalizer searched for over an hour on the top, so it legalizes against
# guides; the floorplan check reports any member that ends up outside its fence.
foreach region [$block getRegions] {
  $region setRegionType SUGGESTED
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
# Setup WNS and TNS by capture clock: the worst path of each clock's group, and one path per failing
# endpoint
set worst {}
set total {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if {[$path target_clk] eq "NULL"} {
    continue
  }
  set clock [get_name [$path target_clk]]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
  dict set total $clock 0.0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_name [$path target_clk]]
  if {![dict exists $total $clock]} {
    dict set total $clock 0.0
  }
  dict set total $clock [expr {[dict get $total $clock] + [sta::time_sta_ui [$path slack]]}]
}
set summary [open $report_dir/summary.rpt w]
foreach clock [dict keys $worst] {
  puts $summary "wns_$clock [format %.1f [dict get $worst $clock]]"
  puts $summary "tns_$clock [format %.1f [dict get $total $clock]]"
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [$master getWidth] * double([$master getHeight])}]
}
puts $summary "utilization [format %.3f [expr {$occupied / ([$core dx] * double([$core dy]))}]]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "scan_chains [llength $chains]"
close $summary
puts [exec cat $report_dir/summary.rpt]
report_design_area > $report_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt

# Buffers, taps and scan cells added since the power grid join the supply nets
global_connect

write_db $::build_dir/4_place.odb

# Picture of the placed level. save_image needs the GUI, which runs headless here.
set die [$block getDieArea]
set image_script $report_dir/image.tcl
set script [open $image_script w]
puts $script "read_db $::build_dir/4_place.odb"
puts $script "gui::set_display_controls {Nets/*} visible false"
puts $script "save_image -area {0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]} -width 1600 $report_dir/place.png"
puts $script "exit"
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -gui $image_script >& $report_dir/image.log} message]} {
  utl::warn FLW 531 "No picture of the placement: $message"
}
