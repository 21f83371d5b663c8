# ECO on the final database: repair on extracted parasitics, a new route with a second repair on its global route, into build/<level>/eco/
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]
source [file join $::flow_dir reserved_tracks.tcl]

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

# Legalization with the row under each SRAM kept free. This came in when the macro grids stopped the
# core's M5 straps at each SRAM's halo, so that the VSS rail on the halo's lower edge had no via over the
# SRAM's width: cells in the row below dropped that rail by 0.93% (run 15) and 1.30% (run 18) of the
# supply at the egress SRAM's corner, against the 1% limit. The grid now ends the straps one row inside
# the halo and joins those rails (run 25: no rail over 5.4 um without a via), so the free row may no
# longer be needed; it stays until a slice build shows the IR drop without it. The blockages are removed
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

# Port registers whose clock comes far from the registers' mean. The tree builder hangs some registers
# on a net above the leaves, beside the buffers of the next level, where the clock comes tens of ps
# early or late: run 25's ingress port register wr_data[63] sat on a level-3 net, 63.2 ps before the
# registers' mean at SS, against the 50 ps that a port register may lie from it (run 31). Each port
# register (an endpoint of a path from an input or a start of a path to an output) whose arrival lies
# more than eco_port_skew_limit from the mean moves to the leaf net, within eco_port_skew_radius of it,
# that hangs from the same gate or port through buffers alone and whose registers come closest to the
# mean; a leaf takes at most eco_port_skew_leaf_pins of them. An early register without such a leaf
# (a gate's whole subtree can be early) gets a chain of eco_port_skew_buffer of its own, counted at
# eco_port_skew_step each, as the top's tree stage does for its registers. The limit stays under 50 ps,
# since the new route below moves clock arrivals by some ps. Timing is the extracted one read above; the
# second repair below, on the new global route, sees the moved registers. The defaults stand here, not
# in the level's settings, which synthesis hashes: a level's settings may still set them.
if {![info exists eco_port_skew_limit]} {
  set eco_port_skew_limit 30.0
}
if {![info exists eco_port_skew_radius]} {
  set eco_port_skew_radius 30.0
}
if {![info exists eco_port_skew_leaf_pins]} {
  set eco_port_skew_leaf_pins 3
}
if {![info exists eco_port_skew_buffer]} {
  set eco_port_skew_buffer BUFx4_ASAP7_75t_L
}
if {![info exists eco_port_skew_step]} {
  set eco_port_skew_step 25.0
}
# The database escapes the brackets of bus bits, the timer's full names do not
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
# The net that a clock net hangs from through buffers alone: a gate's output or the clock port's net
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock net [$net getName]: no source within 64 buffers"
}
proc pin_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}
set slow_corner [corner_name slow]
sta::worst_slack_cmd max
set port_skew_mean [mean_clock_arrival clk $slow_corner]
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}
# Leaf nets (driven by a buffer, with register clock pins and no buffer on them), and the port
# registers that lie over the limit
set leaves {}
set far {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $register_clock_pins "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]} {
      lappend registers $iterm
    } elseif {[is_buffer [$iterm getInst]]} {
      incr buffers
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set sum 0.0
  foreach iterm $registers {
    set arrival [pin_arrival $iterm $slow_corner]
    set sum [expr {$sum + $arrival}]
    if {[dict exists $port_registers [sta_name [$iterm getInst]]] && abs($arrival - $port_skew_mean) > $eco_port_skew_limit} {
      lappend far [list $iterm $net $arrival]
    }
  }
  if {$buffers == 0} {
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list $net [tree_source $net] [expr {$sum / [llength $registers]}] $x $y 0]
  }
}
set dbu [$block getDbUnitsPerMicron]
set moved 0
set delayed 0
set port_skew_count 0
set port_skew_master [[ord::get_db] findMaster $eco_port_skew_buffer]
if {$port_skew_master eq "NULL"} {
  error "no cell $eco_port_skew_buffer"
}
foreach item $far {
  lassign $item iterm net arrival
  set source [tree_source $net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_net leaf_source leaf_arrival leaf_x leaf_y taken
    if {$leaf_net eq $net || $leaf_source ne $source || $taken >= $eco_port_skew_leaf_pins} {
      continue
    }
    if {(abs($leaf_x - $x) + abs($leaf_y - $y)) > $eco_port_skew_radius * $dbu} {
      continue
    }
    if {$best eq "" || abs($leaf_arrival - $port_skew_mean) < abs([lindex $best 1] - $port_skew_mean)} {
      set best [list $name $leaf_arrival]
    }
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq "" || abs([lindex $best 1] - $port_skew_mean) >= abs($arrival - $port_skew_mean)} {
    # No leaf of the same gate comes nearer: an early register gets a chain of delay buffers of its
    # own, a late one stays
    set count [expr {min(int(round(($port_skew_mean - $arrival) / $eco_port_skew_step)), 4)}]
    if {$count <= 0} {
      utl::warn FLW 572 "$pin_name stays on [$net getName] at [format %.1f $arrival] ps (mean\
        [format %.1f $port_skew_mean]): no leaf nearer the mean within $eco_port_skew_radius um."
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set from $net
    $iterm disconnect
    for {set k 0} {$k < $count} {incr k} {
      set buffer [odb::dbInst_create $block $port_skew_master clkport_$port_skew_count]
      set to [odb::dbNet_create $block clknet_port_$port_skew_count]
      incr port_skew_count
      $to setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $to
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      set from $to
    }
    $iterm connect $from
    incr delayed
    utl::info FLW 575 "$pin_name at [format %.1f $arrival] ps (mean [format %.1f $port_skew_mean]) gets $count\
      [$port_skew_master getName] ahead of it, about $eco_port_skew_step ps each."
    continue
  }
  lassign $best name leaf_arrival
  set leaf [dict get $leaves $name]
  $iterm disconnect
  $iterm connect [lindex $leaf 0]
  dict set leaves $name [lreplace $leaf 5 5 [expr {[lindex $leaf 5] + 1}]]
  incr moved
  utl::info FLW 573 "$pin_name from [$net getName] at [format %.1f $arrival] ps to $name, whose registers\
    arrive at [format %.1f $leaf_arrival] ps (mean [format %.1f $port_skew_mean])."
}
utl::info FLW 574 "[dict size $port_registers] port registers, [llength $far] over $eco_port_skew_limit ps from the\
  registers' mean at $slow_corner; $moved moved to another leaf, $delayed delayed."
if {$delayed > 0} {
  global_connect
  legalize
}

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
set on_reserved 0
if {$::level eq "rtc_slice"} {
  set on_reserved [m6_shapes_on_reserved_tracks $block]
}
set summary [open $report_dir/summary.rpt w]
puts $summary "changed_nets $changed"
puts $summary "drc_violations $violations"
if {$::level eq "rtc_slice"} {
  puts $summary "m6_shapes_on_reserved_tracks $on_reserved"
}
close $summary
if {$violations > 0} {
  error "the ECO's route left $violations violations"
}
if {$on_reserved > 0} {
  error "$on_reserved M6 signal shapes on the top's reserved tracks"
}

write_db $eco_dir/5_2_route.odb
