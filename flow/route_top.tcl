# M6 over the slices for the top's global route, and the top's hold repair

source [file join $::flow_dir hold_top.tcl]

# With the slice's thin M6 lines as obstructions the global router saw no free track over the slices
# (horizontal capacity 0 there in run 16's congestion report). The lines therefore come out for global
# routing, an adjustment over each slice leaves the tracks that the lines and straps keep free for a
# minimum-width wire, and the lines go back before detailed routing.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend m6_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $m6_obstructions] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set m6_tracks [[$block findTrackGrid $m6] getGridY]
  # The router's cells are 15 average M2 pitches (0.57 um in run 16's congestion report)
  set m2_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M2]] getGridY]
  set cell_size [expr {round(15.0 * ([lindex $m2_tracks end] - [lindex $m2_tracks 0]) / ([llength $m2_tracks] - 1))}]
  set half_width [expr {[$m6 getWidth] / 2}]
  set spacing [$m6 getSpacing]
  # Wider shapes than this need the wide spacing (the straps)
  set wide_spacing [$m6 getSpacing [expr {2 * [$m6 getWidth]}] 0]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rtc_slice"} {
      continue
    }
    set outline [$slice getBBox]
    set closed {}
    foreach rect $m6_obstructions {
      lassign $rect x1 y1 x2 y2
      if {$x1 >= [$outline xMax] || $x2 <= [$outline xMin] || $y1 >= [$outline yMax] || $y2 <= [$outline yMin]} {
        continue
      }
      set clearance [expr {$half_width + ($y2 - $y1 > [$m6 getWidth] ? $wide_spacing : $spacing)}]
      lappend closed [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
    }
    set closed [lsort -integer -index 0 $closed]
    set free_tracks {}
    set total 0
    set next 0
    set reach -1
    foreach y $m6_tracks {
      if {$y < [$outline yMin] || $y > [$outline yMax]} {
        continue
      }
      incr total
      while {$next < [llength $closed] && [lindex $closed $next 0] < $y} {
        set reach [expr {max($reach, [lindex $closed $next 1])}]
        incr next
      }
      if {$reach <= $y} {
        lappend free_tracks $y
      }
    }

    # Each row of routing cells over the slice gets the free tracks that lie in it, at most the 4 that the
    # router leaves M6 there (it counts M6 as the layer above the slice's M5 obstruction). A region sets
    # its inner cells to floor(4 x (1 - adjustment)), and the cells of its first and last rows and
    # columns by how many tracks the region reaches into them, so each run of rows with one count gets
    # one region that reaches into its end rows as far as that count needs. The resource table of the
    # trial on run 24's tree gives about 2.40 M6 tracks a cell over the slices against 2.77 free, where one
    # region a slice read 2.94 (inner cells 3, edge cells 1), so the router now counts less M6 than there
    # is rather than more.
    set pitch [$m6 getPitch]
    set first_row [expr {int(ceil([$outline yMin] / double($cell_size)))}]
    set last_row [expr {int(floor([$outline yMax] / double($cell_size))) - 1}]
    set row_free {}
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set y1 [expr {$row * $cell_size}]
      set y2 [expr {$y1 + $cell_size}]
      set count 0
      foreach y $free_tracks {
        if {$y >= $y1 && $y < $y2} {
          incr count
        }
      }
      lappend row_free [expr {min(max($count, 1), 4)}]
    }

    set x1 [expr {[$outline xMin] / double($dbu)}]
    set x2 [expr {[$outline xMax] / double($dbu)}]
    set capacity 0
    set regions 0
    set start 0
    for {set k 1} {$k <= [llength $row_free]} {incr k} {
      set count [lindex $row_free $start]
      if {$k < [llength $row_free] && [lindex $row_free $k] == $count} {
        continue
      }
      incr capacity [expr {$count * ($k - $start)}]
      if {$count < 4} {
        set reach [dict get {3 1 2 2 1 6} $count]
        set adjustment [expr {1.0 - ($count + 0.5) / 4.0}]
        set first [expr {$first_row + $start}]
        set last [expr {$first_row + $k - 1}]
        if {$first == $last} {
          set y1 [expr {$first * $cell_size + ($cell_size - $pitch * $reach - $pitch / 2) / 2}]
          set y2 [expr {$y1 + $pitch * $reach + $pitch / 2}]
        } else {
          set y1 [expr {($first + 1) * $cell_size - $pitch * $reach}]
          set y2 [expr {$last * $cell_size + $pitch * $reach}]
        }
        set_global_routing_region_adjustment [list $x1 [expr {$y1 / double($dbu)}] $x2 [expr {$y2 / double($dbu)}]] \
          -layer M6 -adjustment $adjustment
        incr regions
      }
      set start $k
    }
    utl::info FLW 582 "[$slice getName]: [llength $free_tracks] of $total M6 tracks free,\
      [format %.2f [expr {$capacity / double([llength $row_free])}]] a routing cell over [llength $row_free] rows\
      in $regions regions."
  }
}
