# Placement: timing-driven global placement, scan chains, design repair, legalization
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir scan.tcl]

read_db $::build_dir/3_pdn.odb
read_libs slow
apply_dont_use
read_level_sdc func
# Before the tree, setup keeps an allowance for the skew and the latency spread that the tree brings
set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $place_clock_allowance}] [all_clocks]
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $::build_dir/reports/place
file mkdir $report_dir

set gpl_args [list -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding]
# Buffers that timing-driven placement adds half way are kept by default. At the top they were placed against
# nets still hundreds of um long and swamped the channels, so there they only weight the nets.
if {[info exists place_keep_resize_overflow]} {
  lappend gpl_args -keep_resize_below_overflow $place_keep_resize_overflow
}
global_placement {*}$gpl_args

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
    lappend chains [scan_start_near_port [llength $chains] $chain]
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
scan_sweep_ties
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
set repair_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
if {[info exists repair_max_wire_length]} {
  lappend repair_args -max_wire_length $repair_max_wire_length
}
repair_design {*}$repair_args
set_case_analysis 0 [get_ports scan_en]
if {$repair_timing_at_place} {
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
}
# The fences hold their members through global placement only. The legalizer keeps every fence as a hard
# region, even a suggested one, and repair buffers join no group. At the top it had not finished after six
# minutes with the fences and took half a minute without them. It legalizes without them, and the fences
# are restored afterwards for the floorplan check, which reports any member that ends up outside its fence.
set fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach group [$region getGroups] {
    dict set fences [$region getName] [list [$region getRegionType] $boxes [$group getName] [$group getInsts]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair puts repeaters along each net's route, at the top mostly over the slices, and the legalizer gives
# up on a cell further than its displacement limit (27 um) from a free site, after a long search. Such cells
# go first to the nearest edge of the block's halo that has a row, so that only short moves are left.
if {[info exists place_clear_blocks] && $place_clear_blocks} {
  set margin [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  proc on_row {x y} {
    upvar row_spans row_spans row_height row_height core core
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return 1
      }
    }
    return 0
  }
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
        continue
      }
      set exits {}
      if {$x1 > [$core xMin] && [on_row $x1 $y]} { lappend exits [list [expr {$x - $x1}] $x1 $y] }
      if {$x2 < [$core xMax] && [on_row $x2 $y]} { lappend exits [list [expr {$x2 - $x}] $x2 $y] }
      if {$y1 > [$core yMin] && [on_row $x $y1]} { lappend exits [list [expr {$y - $y1}] $x $y1] }
      if {$y2 < [$core yMax] && [on_row $x $y2]} { lappend exits [list [expr {$y2 - $y}] $x $y2] }
      if {[llength $exits] == 0} {
        continue
      }
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
      $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
      incr moved
      break
    }
  }
  utl::info FLW 532 "Moved $moved cells from over the blocks to the edges of their halos."
}
detailed_placement
optimize_mirroring
check_placement -verbose
dict for {name fence} $fences {
  lassign $fence type boxes group_name members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $group addInst $inst
  }
}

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
puts $script "gui::set_display_controls {Instances/StdCells/*} visible true"
# Standard cells are drawn only when a row is at least a pixel tall
puts $script "save_image -area {0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]} -resolution 0.2 $report_dir/place.png"
puts $script "exit"
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -gui $image_script >& $report_dir/image.log} message]} {
  utl::warn FLW 531 "No picture of the placement: $message"
}
