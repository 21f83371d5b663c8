# Routing heat map of each layer after the global-route stage's own global route, for
# scripts/congestion_map.py --heatmap. The heat maps come from the GUI, so run with
#   QT_QPA_PLATFORM=offscreen LEVEL=kopje_rtc IN_DB=build/kopje_rtc/5_1_cts.odb OUT_DIR=DIR \
#     openroad -no_init -gui -threads N scripts/gr_layer_maps.tcl
# from the repository's root. It writes heat_LAYER.csv (x1, y1, x2, y2, usage %) for M2 to M7 and All.
source [file join flow common.tcl]
source [file join $::flow_dir settings $::level.tcl]

read_libs slow fast
read_db $::env(IN_DB)
apply_dont_use
set ::clock_tree_built 1
read_level_sdc func
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# The stage's global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$::level eq "kopje_rtc"} {
  source [file join $::flow_dir route_top.tcl]
}
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
set grt_args [list -congestion_iterations $iterations -congestion_report_file $out_dir/congestion.rpt]
if {[info exists route_critical_nets_percentage]} {
  lappend grt_args -critical_nets_percentage $route_critical_nets_percentage
}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend grt_args -allow_congestion
}
if {[info exists route_resistance_aware] && $route_resistance_aware} {
  lappend grt_args -resistance_aware
}
global_route {*}$grt_args

foreach layer {All M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out_dir/heat_$layer.csv
}
exit
