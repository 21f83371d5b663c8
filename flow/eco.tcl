# ECO on the final database: repair on extracted parasitics, a new route with a second repair on its global route, into build/<level>/eco/
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]

read_libs slow fast
read_db $::build_dir/6_final.odb
apply_dont_use
set ::clock_tree_built 1
read_level_sdc func
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set eco_dir $::build_dir/eco
file mkdir $eco_dir
set report_dir $::build_dir/reports/eco
file mkdir $report_dir

# Parasitics: sign-off's (a CORNER.spef a corner, under the corner's name or role), else our own extraction
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $eco_dir/extracted.spef
}
foreach corner {slow fast} {
  set name [corner_name $corner]
  if {$spef_dir eq ""} {
    read_spef -corner $name $eco_dir/extracted.spef
    continue
  }
  set found [lindex [concat [glob -nocomplain $spef_dir/$name.spef] [glob -nocomplain $spef_dir/$corner.spef]] 0]
  if {$found eq ""} {
    error "no $name.spef or $corner.spef in $spef_dir"
  }
  read_spef -corner $name $found
}
write_stage_reports eco_before {slow fast}

# Every net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Legalization with the row under each SRAM kept free. The macro grids stop the core's M5 straps at
# each SRAM's halo, so the VSS rail on the halo's lower edge has no via over the SRAM's width and is fed
# along M1 from up to 38 um away. Cells in the row below dropped that rail by 0.93% (run 15) and 1.30%
# (run 18) of the supply at the egress SRAM's corner, against the 1% limit. The blockages are removed
# before the check, which would count the row's tap cells as placed outside a row.
proc legalize {args} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set edge [expr {[$box yMin] - $halo}]
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {$edge - $row_height}] \
        [expr {[$box xMax] + $halo}] $edge]
    }
  }
  detailed_placement {*}$args
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement
}

# Repair, hold with scan_en free as in the earlier stages
set before [net_pins]
remove_fillers
# Every signal net is routed again below. Between the two routes of the slice (run 13), 1% of the pins
# over 100 ps on unchanged nets rose by 30% or more in slew, so the repair aims 25% under the limit.
repair_design -slew_margin 25
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
legalize

# Every signal net is routed again. An incremental route of the changed nets alone stopped with a
# segmentation fault after a connectivity break on a net that the repair had not touched (tin_addr[11]).
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
write_stage_reports eco_global {slow fast}

# Second repair on the new global route, as in the route stage. The reroute can send nets round the
# SRAMs, clock leaves among them, after the first repair has run (run 15: _11499_ and clknet_leaf_7_clk).
repair_design -slew_margin 25
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
# The global route can take a net over the egress SRAM's top edge, and a repair buffer placed on that
# route lies in the macro's halo, 29 um from the nearest free site, past the default window of 27 um
# (DPL-0036 on wire21573). The window is therefore wider than the SRAM.
legalize -max_displacement {50 50}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

set after [net_pins]
set changed 0
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    incr changed
  }
}
utl::info FLW 571 "ECO changed $changed nets."

estimate_parasitics -global_routing
write_stage_reports eco_repair {slow fast}

set drc_report $report_dir/drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set violations [drc_count $drc_report]
set summary [open $report_dir/summary.rpt w]
puts $summary "changed_nets $changed"
puts $summary "drc_violations $violations"
close $summary
if {$violations > 0} {
  error "the ECO's route left $violations violations"
}

write_db $eco_dir/5_2_route.odb
