# Global route with repair, and antennas
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]

read_libs slow fast
read_db $::build_dir/5_1_cts.odb
apply_dont_use
set ::clock_tree_built 1
read_level_sdc func
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $::build_dir/reports/route
file mkdir $report_dir

# A run can cut routing short from make's command line, which the stage's stamp records
foreach {name variable} {ROUTE_CONGESTION_ITERATIONS route_congestion_iterations ROUTE_HOLD_MARGIN route_hold_margin} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# Global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The top gives the global router the M6 tracks over the slices
set m6_obstructions {}
if {$::level eq "kopje_rtc"} {
  source [file join $::flow_dir route_top.tcl]
}
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
set grt_args [list -congestion_iterations $iterations -congestion_report_file $report_dir/congestion.rpt -verbose]
if {[info exists route_critical_nets_percentage]} {
  lappend grt_args -critical_nets_percentage $route_critical_nets_percentage
}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend grt_args -allow_congestion
}
# At the top the long buses go to the upper layers, whose resistance is a third of M2's
if {[info exists route_resistance_aware] && $route_resistance_aware} {
  lappend grt_args -resistance_aware
}
global_route {*}$grt_args
estimate_parasitics -global_routing
write_stage_reports route_global {slow fast}

# Repair on global-route parasitics, hold with scan_en free as in the tree stage. ROUTE_REPAIR=0 on
# make's command line skips it: every buffer that the resizer puts in here reroutes its nets at once,
# and each such reroute walks all overflowing routing cells, so with the top's 22,035 of overflow the
# first pass of repair_design had not ended after 40 minutes (run 17).
set route_repair [expr {!([info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) eq "0")}]
if {$route_repair} {
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_hold $route_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
}

# Estimated parasitics as the router left them, kept for the correlation against extraction
estimate_parasitics -global_routing -spef_file $report_dir/global_route.spef
write_stage_reports route_repair {slow fast}

# Antennas. ASAP7 has no antenna rules, so the check finds nothing, and a repair is only reached
# with a kit that has them.
if {[check_antennas -report_file $report_dir/antenna_global.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}

# The slice's M6 lines go back before the database is written, since only the global router goes without them
foreach rect $m6_obstructions {
  odb::dbObstruction_create $block $m6 {*}$rect
}

write_db $::build_dir/5_2_global_route.odb
