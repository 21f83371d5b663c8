# Floorplan: outline, macros, pins, tracks and taps
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir scan.tcl]
if {$::level eq "kopje_rtc"} {
  interp create slice_settings
  slice_settings eval [list source [file join $::flow_dir settings rtc_slice.tcl]]
}

# The global router merges a block's obstructions on one layer into a single rectangle, which closes M6
# over the whole slice, reserved tracks included. The top therefore reads a run-time copy of the slice's
# LEF without its M6 lines and places the same lines as routing obstructions of its own.
if {$::level eq "kopje_rtc"} {
  set in [open $::block_views/rtc_slice.lef]
  set slice_lef [split [read $in] \n]
  close $in
  set kept {}
  set slice_m6_lines {}
  set in_obs 0
  set layer ""
  foreach line $slice_lef {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer eq "M6"} {
        continue
      }
    } elseif {$in_obs && $layer eq "M6" && [lindex $words 0] eq "RECT"} {
      lappend slice_m6_lines [lrange $words 1 4]
      continue
    }
    lappend kept $line
  }
  if {[llength $slice_m6_lines] == 0} {
    error "no M6 obstructions in $::block_views/rtc_slice.lef"
  }
  set route_lef $::build_dir/rtc_slice.route.lef
  set out [open $route_lef w]
  puts -nonewline $out [join $kept \n]
  close $out
  set views $::block_views
  set ::block_views ""
  read_lefs
  set ::block_views $views
  read_lef $route_lef
} else {
  read_lefs
}
read_verilog $::build_dir/1_synth.v
link_design $::level

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::build_dir/reports/floorplan
file mkdir $report_dir

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master whose name matches a pattern; exactly count of them must exist
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instance(s) of $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Fence of an instance by its hierarchy name, from the level's fence table; empty when it has none
proc strip_of {name} {
  foreach {pattern fence} $::fence_patterns {
    if {[string match $pattern $name]} {
      return $fence
    }
  }
  return ""
}

# Fence of every standard cell of the top: its own from the fence table, or for a cell without one (synthesis
# names only registers after their module) the one fence of the fenced cells that drive it or that it drives.
# A cell next to a slice's pins joins that slice's column first, so the coded-out select of a pair stays at
# the pair. Only the fences in fence_grow take in further cells: grown from a column register, a fence took
# the steering's slice choice away from the tin_ready logic at the west edge. A cell between two fences stays
# free, so that global placement puts it between them, and so do cells reached only through nets of more
# than fence_net_fanout pins (clocks, resets, enables).
proc assign_fences {} {
  set block [ord::get_db_block]
  set fence {}
  set column_of {}
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
        dict set column_of [$inst getName] column[expr {$index / 2}]
      }
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [strip_of [$inst getName]]
    if {$name ne ""} {
      dict set fence [$inst getName] $name
    } else {
      lappend open $inst
    }
  }

  # Drivers and loads of each open cell, once
  set neighbours {}
  foreach inst $open {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > $::fence_net_fanout} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other $iterms {
        if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
          lappend names [[$other getInst] getName]
        }
      }
    }
    set names [lsort -unique $names]
    set columns {}
    foreach name $names {
      if {[dict exists $column_of $name]} {
        lappend columns [dict get $column_of $name]
      }
    }
    set columns [lsort -unique $columns]
    if {[llength $columns] == 1} {
      dict set fence [$inst getName] [lindex $columns 0]
    } else {
      dict set neighbours [$inst getName] $names
    }
  }

  # Grow the fences outwards one cell a round; a cell between two fences is settled as free
  set free {}
  set free_count 0
  for {set round 0} {$round < $::fence_rounds} {incr round} {
    set joined {}
    dict for {name names} $neighbours {
      set found {}
      foreach other $names {
        if {[dict exists $fence $other] && [dict get $fence $other] in $::fence_grow} {
          lappend found [dict get $fence $other]
        }
      }
      set found [lsort -unique $found]
      if {[llength $found] == 1} {
        dict set joined $name [lindex $found 0]
      } elseif {[llength $found] > 1} {
        lappend free $name
      }
    }
    if {[dict size $joined] == 0 && [llength $free] == 0} {
      break
    }
    set fence [dict merge $fence $joined]
    foreach name [concat [dict keys $joined] $free] {
      dict unset neighbours $name
    }
    incr free_count [llength $free]
    set free {}
  }
  utl::info FLW 504 "Fences by connection: [expr {[llength $open] - [dict size $neighbours] - $free_count}] of\
    [llength $open] cells without a fence of their own joined one in $round rounds, $free_count stay between\
    fences and [dict size $neighbours] are reached by no fence."
  return $fence
}

# Remainder on a grid, in [0, step), with a tolerance for the um values
proc modulo {value step} {
  set remainder [expr {$value - floor($value / $step + 1e-6) * $step}]
  return [expr {abs($remainder) < 1e-6 ? 0.0 : $remainder}]
}

proc store_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# Scan flops before sizing, so that utilization counts the netlist that is placed
scan_replace_flops

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$::level eq "rtc_slice"} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

  # Outline. The width plus the top's channel is a whole number of the top's M7 strap pitches, so every
  # column of slices sees the straps at the same place. A height of 0.032 + 0.064 n um keeps the M6
  # tracks of a mirrored (MX) copy on the top's tracks.
  set column_pitch [expr {round((sqrt($core_area) + 2 * $core_margin + $top_channel) / $top_m7_pitch) * $top_m7_pitch}]
  set die_width [expr {$column_pitch - $top_channel}]
  set core_height [expr {$core_area / ($die_width - 2 * $core_margin)}]
  set m6_last_track [expr {int(ceil(($core_height + 2 * $core_margin - 0.032) / 0.064))}]
  set die_height [expr {0.032 + 0.064 * $m6_last_track}]
  initialize_floorplan \
    -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

  # Tracks. Every third M6 track belongs to the top's buses, so the slice gets only the other two.
  # The reserved class maps onto itself under MX.
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
  set reserved_class [expr {(2 * $m6_last_track) % 3}]
  foreach class {1 2} {
    make_tracks M6 \
      -x_offset 0.012 -x_pitch 0.048 \
      -y_offset [expr {0.016 + 0.064 * (($reserved_class + $class) % 3)}] -y_pitch 0.192
  }
  store_property m6_reserved_class $reserved_class

  # M4 tracks at 0.024 + 0.048 k are symmetric under MX up to a shift that the top can take up, so
  # the west and east pins of both rows land on the top's M4 tracks (the kit's 0.012 is not).
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M4]]
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_track_offset -y_pitch 0.048
  store_property top_m7_pitch $top_m7_pitch

  # SRAMs along the north edge, pins facing the logic. The input buffer is mirrored (MY) so that its
  # pins, which the macro has on its left edge only, face east.
  set core [$block getCoreArea]
  set core_llx [um [$core xMin]]
  set core_lly [um [$core yMin]]
  set core_urx [um [$core xMax]]
  set core_ury [um [$core yMax]]
  set in_buf [find_macros fakeram7_64x256 *u_in_buf* 1]
  set out_buf [find_macros fakeram7_64x256 *u_out_buf* 1]
  set meta_buf [find_macros fakeram7_256x32 *u_meta_buf* 1]
  set ram_width [um [[$in_buf getMaster] getWidth]]
  set ram_height [um [[$in_buf getMaster] getHeight]]
  set meta_width [um [[$meta_buf getMaster] getWidth]]
  set meta_height [um [[$meta_buf getMaster] getHeight]]
  # Macro corners go on the site grid in x and on 0.54 + 2.16 k um in y, which is both a row boundary
  # and a place where the SRAM's M4 pins (0.048 um pitch, 0.06 um above the corner) meet the M4 tracks.
  set site_width 0.054
  set macro_y_grid 2.16
  set macro_y_offset 0.54
  set ram_y [expr {floor(($core_ury - $ram_height - $macro_y_offset) / $macro_y_grid) * $macro_y_grid + $macro_y_offset}]
  set meta_y [expr {floor(($core_ury - $meta_height - $macro_y_offset) / $macro_y_grid) * $macro_y_grid + $macro_y_offset}]
  set out_x [expr {$core_llx + floor(($core_urx - $ram_width - $core_llx) / $site_width) * $site_width}]
  set meta_x [expr {$core_llx + floor(($out_x - $sram_pin_channel - $meta_width - $core_llx) / $site_width) * $site_width}]
  place_macro -macro_name [$in_buf getName] -location [list $core_llx $ram_y] -orientation MY
  place_macro -macro_name [$out_buf getName] -location [list $out_x $ram_y] -orientation R0
  # The output buffer's pins face west, so the metadata SRAM stands off by a channel for their escape
  # and their hold buffers.
  place_macro -macro_name [$meta_buf getName] -location [list $meta_x $meta_y] -orientation R0
  foreach inst [list $in_buf $out_buf $meta_buf] {
    $inst setPlacementStatus FIRM
  }

  # Room for hold buffers. Each SRAM input needs about five, so the strips in front of the pin edges
  # and the channel beside the output buffer are held at half density.
  set strips [list \
    [list [expr {$core_llx + $ram_width}] $ram_y [expr {$core_llx + $ram_width + $sram_pin_strip}] $core_ury] \
    [list [expr {$meta_x + $meta_width}] $ram_y $out_x $core_ury] \
    [list [expr {$meta_x - $sram_pin_strip}] $meta_y $meta_x $core_ury]]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setMaxDensity $sram_strip_density
  }

  # Pins: tile-in west and coded-out east, spread over the edge below the SRAMs' halo; everything else
  # south. The top's buses meet them in the channels between its columns, so a bus packed into 25 um
  # there crowded every wire of the column into one band (finding R4).
  set pin_top [expr {$ram_y - $macro_halo}]
  set west [port_names {tin_*}]
  set east [port_names {cout_*}]
  set south {}
  foreach name [port_names {*}] {
    if {$name ni $west && $name ni $east} {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $west -region left:[expr {$core_lly}]-$pin_top
  set_io_pin_constraint -pin_names $east -region right:[expr {$core_lly}]-$pin_top
  set_io_pin_constraint -pin_names $south -region bottom:*
  foreach bus {tin_data tin_addr cout_data cout_addr} {
    set_io_pin_constraint -group -order -pin_names [port_names [list "$bus\\\[*"]]
  }
  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance \
    -min_distance $pin_min_distance -min_distance_in_tracks
} else {
  # Slices in two rows of four. Column k holds pair k: u_slice(2k) north (R0) and u_slice(2k+1) south
  # (MX), so that both slices' pin edges face the channel between the rows.
  set slices {}
  for {set i 0} {$i < 8} {incr i} {
    lappend slices [find_macros rtc_slice "*u_slice$i" 1]
  }
  set slice_master [[lindex $slices 0] getMaster]
  set slice_width [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]

  # Strip sizes from the area of the logic fenced into each, at the strip utilization
  set fence_of [assign_fences]
  set strip_of_band {}
  dict for {strip bands} $strip_bands {
    foreach {band ports} $bands {
      dict set strip_of_band $band $strip
    }
  }
  set strip_area {west 0.0 east 0.0 north 0.0}
  set band_area {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set strip [expr {[dict exists $fence_of $name] ? [dict get $fence_of $name] : ""}]
    if {[dict exists $strip_of_band $strip]} {
      set master [$inst getMaster]
      dict set band_area $strip [expr {([dict exists $band_area $strip] ? [dict get $band_area $strip] : 0.0) \
        + [um [$master getWidth]] * [um [$master getHeight]]}]
      set strip [dict get $strip_of_band $strip]
    }
    if {$strip ni {west east north}} {
      continue
    }
    set master [$inst getMaster]
    dict set strip_area $strip [expr {[dict get $strip_area $strip] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set rows_height [expr {2 * $slice_height + $row_channel}]
  set west_width [expr {max($strip_min_width, [dict get $strip_area west] / ($strip_utilization * $rows_height))}]
  set east_width [expr {max($strip_min_width, [dict get $strip_area east] / ($strip_utilization * $rows_height))}]
  set array_width [expr {4 * $slice_width + 3 * $column_channel}]
  set north_height [expr {max($strip_min_width, [dict get $strip_area north] / ($strip_utilization * $array_width))}]

  # Slice corners sit on the M5 track pitch (0.048 um) in x, since the column pitch is a multiple of
  # it, and on 0.064 um in y (M6 tracks). The north row's offset from the south row is also chosen so
  # that the slices' M4 tracks (0.024 + 0.048 k inside a slice) of both orientations fall on one M4
  # grid of the top, whose offset follows.
  set x_grid 0.432
  set y_grid 0.064
  # Each pair's column registers stand in fences beside its slices' pin edges, across the channel between
  # the rows, so that their buses can meet the pins at any height of the pin half. The channel between
  # two columns holds one column's coded-out register and the next column's tile-in register. Column 0's
  # tile-in register and column 3's coded-out register stand at the edges of the strips.
  set pin_fence_width [expr {($column_channel - 2 * $macro_halo) / 2.0}]
  set array_x [expr {ceil(($core_margin + $west_width + $pin_fence_width) / $x_grid) * $x_grid}]
  set array_y [expr {ceil(($core_margin + $edge_channel) / $y_grid) * $y_grid}]
  set slice_m4_offset [slice_settings eval {set m4_track_offset}]
  set m4_offset [modulo [expr {$array_y + $slice_height - $slice_m4_offset}] 0.048]
  set rise [expr {int(floor(($slice_height + $row_channel) / $y_grid + 1e-6))}]
  while {[modulo [expr {$array_y + $rise * $y_grid + $slice_m4_offset - $m4_offset}] 0.048] > 1e-6} {
    incr rise -1
  }
  set north_y [expr {$array_y + $rise * $y_grid}]
  set die_width [expr {ceil(($array_x + $array_width + $pin_fence_width + $east_width + $core_margin) / 0.216) * 0.216}]
  set die_height [expr {ceil(($north_y + $slice_height + $north_height + $core_margin) / 0.27) * 0.27}]
  initialize_floorplan \
    -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M4]]
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048

  set column_pitch [expr {$slice_width + $column_channel}]
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$array_x + $k * $column_pitch}]
    place_macro -macro_name [[lindex $slices [expr {2 * $k}]] getName] -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name [[lindex $slices [expr {2 * $k + 1}]] getName] -location [list $x $array_y] -orientation MX -exact
  }
  foreach slice $slices {
    $slice setPlacementStatus FIRM
  }

  # The slice's own M6 lines, mirrored with the south row
  set m6 [$tech findLayer M6]
  foreach slice $slices {
    lassign [$slice getLocation] x0 y0
    set height [$slice_master getHeight]
    foreach line $slice_m6_lines {
      lassign [lmap value $line {dbu $value}] x1 y1 x2 y2
      if {[$slice getOrient] eq "MX"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      odb::dbObstruction_create $block $m6 [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]
    }
  }
  utl::info FLW 506 "[llength $slice_m6_lines] M6 obstructions placed over each slice."

  # Without cells in the channel between the rows and below the south row (channel_cells 0), their rows are
  # cut back to the column channels. Placement blockages would do the same, but global placement counts them
  # into every fence and diverges.
  if {!$channel_cells} {
    set spans {}
    set south_top 0
    set north_bottom 0
    for {set k 0} {$k < 4} {incr k} {
      set south [[lindex $slices [expr {2 * $k + 1}]] getBBox]
      lappend spans [list [$south xMin] [$south xMax]]
      set south_top [$south yMax]
      set north_bottom [[[lindex $slices [expr {2 * $k}]] getBBox] yMin]
    }
    set south_bottom [$south yMin]
    set cut 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {!(([$box yMin] >= $south_top && [$box yMax] <= $north_bottom) || [$box yMax] <= $south_bottom)} {
        continue
      }
      set site [$row getSite]
      set site_width [$site getWidth]
      lassign [$row getOrigin] row_x row_y
      set pieces {}
      set start [$box xMin]
      foreach span $spans {
        lappend pieces [list $start [lindex $span 0]]
        set start [lindex $span 1]
      }
      lappend pieces [list $start [$box xMax]]
      set name [$row getName]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      set index 0
      foreach piece $pieces {
        lassign $piece x1 x2
        set first [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
        set count [expr {($x2 - $first) / $site_width}]
        if {$count > 0} {
          odb::dbRow_create $block ${name}_$index $site $first $row_y $orient HORIZONTAL $count $site_width
          incr index
        }
      }
      incr cut
    }
    utl::info FLW 507 "$cut rows cut back to the column channels and strips in the channel between the rows and below the south row."
  }
  store_property slice_array_x $array_x

  # Fences for the strips and for the column registers
  set core [$block getCoreArea]
  set core_llx [um [$core xMin]]
  set core_lly [um [$core yMin]]
  set core_urx [um [$core xMax]]
  set core_ury [um [$core yMax]]
  set fences [dict create \
    west [list $core_llx $core_lly [expr {$array_x - $macro_halo - $pin_fence_width}] $core_ury] \
    east [list [expr {$array_x + $array_width + $macro_halo + $pin_fence_width}] $core_lly $core_urx $core_ury] \
    north [list [expr {$array_x - $macro_halo}] [expr {$north_y + $slice_height + $macro_halo}] [expr {$array_x + $array_width + $macro_halo}] $core_ury]]
  # Each strip is cut into bands, south to north, one for each unit that it holds, in proportion to the
  # unit's cells
  dict for {strip bands} $strip_bands {
    lassign [dict get $fences $strip] x1 y1 x2 y2
    set total 0.0
    foreach {band ports} $bands {
      set total [expr {$total + [dict get $band_area $band]}]
    }
    set y $y1
    foreach {band ports} $bands {
      set top [expr {$y + ($y2 - $y1) * [dict get $band_area $band] / $total}]
      dict set fences $band [list $x1 $y $x2 $top]
      set y $top
    }
    dict unset fences $strip
  }
  # Column fences span the slices' west and east pins in both rows
  set pin_reach 0
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0 || [$box xMax] == [$slice_master getWidth]} {
          set pin_reach [expr {max($pin_reach, [$box yMax])}]
        }
      }
    }
  }
  set pin_reach [um $pin_reach]
  set pin_y1 [expr {$array_y + $slice_height - $pin_reach - $macro_halo}]
  set pin_y2 [expr {$north_y + $pin_reach + $macro_halo}]
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$array_x + $k * $column_pitch}]
    dict set fences column$k [list [expr {$x - $macro_halo - $pin_fence_width}] $pin_y1 [expr {$x - $macro_halo}] $pin_y2]
    set x [expr {$x + $slice_width + $macro_halo}]
    dict set fences merge$k [list $x $pin_y1 [expr {$x + $pin_fence_width}] $pin_y2]
  }
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $fence_of $name] && ![[$inst getMaster] isBlock]} {
      dict lappend groups [dict get $fence_of $name] $inst
    }
  }
  dict for {fence members} $groups {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType INCLUSIVE
    lassign [dict get $fences $fence] x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $fence]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 502 "Fence $fence holds [llength $members] instances."
  }

  # Pins: tile-in west, coded-out and metadata east, AXI4-Lite north, clocks, resets and scan south
  set west [port_names {tin*}]
  set east [port_names {cout* meta_*}]
  set north [port_names {axi_* clk_axi rst_axi_n}]
  set south {}
  foreach name [port_names {*}] {
    if {$name ni $west && $name ni $east && $name ni $north} {
      lappend south $name
    }
  }
  # Each unit's ports face its band
  set edge_of {west left east right}
  dict for {strip bands} $strip_bands {
    foreach {band patterns} $bands {
      lassign [dict get $fences $band] x1 y1 x2 y2
      set_io_pin_constraint -pin_names [port_names $patterns] -region [dict get $edge_of $strip]:$y1-$y2
    }
  }
  set_io_pin_constraint -pin_names $north -region top:*
  # The clock enters in the middle of the south edge, below the root of its tree at the centre of the
  # registers (from x = 59.6 um the port wire alone took 100 ps), and the core reset beside it, midway
  # between its loads in the west and east strips.
  set middle [expr {[um [[$block getDieArea] dx]] / 2.0}]
  set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
  set_io_pin_constraint -pin_names {rst_n} -region bottom:[expr {$middle + 4}]-[expr {$middle + 8}]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $south {^(clk|rst_n)$}] -region bottom:*
  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance \
    -min_distance 2 -min_distance_in_tracks
}

# Taps; rows are cut around the macros by the halo
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Report
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set report [open $report_dir/floorplan.rpt w]
puts $report "die_um        [um [[$block getDieArea] dx]] x [um [[$block getDieArea] dy]]"
puts $report "core_um       [um [$core dx]] x [um [$core dy]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "tap_area_um2  [format %.1f $tap_area]"
puts $report "utilization   [format %.3f [expr {($cell_area + $macro_area + $tap_area) / $core_um2}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $::build_dir/2_floorplan.odb
