# The top's reserved M6 tracks over a slice
#
# Reserved tracks lie at 0.016 + 0.064 k um with k mod 3 equal to the class that the floorplan stores. A
# signal shape on M6 (wire, router patch or via pad) must keep the minimum spacing to a minimum-width
# wire on each of them. Coordinates are in database units of 1 nm.
proc m6_shapes_on_reserved_tracks {block} {
  set property [odb::dbDoubleProperty_find $block m6_reserved_class]
  if {$property eq "NULL"} {
    error "no m6_reserved_class property on [$block getName]: the floorplan stores it for every slice"
  }
  set reserved_class [expr {int([$property getValue])}]
  set half_width 16
  set spacing 32

  set hits 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [m6_signal_boxes $net] {
      lassign $box y1 y2
      for {set k [expr {int(floor(($y1 - 16 - $half_width - $spacing) / 64.0))}]} {16 + 64 * $k - $half_width - $spacing < $y2} {incr k} {
        set track [expr {16 + 64 * $k}]
        if {$k % 3 == $reserved_class && $y1 < $track + $half_width + $spacing && $y2 > $track - $half_width - $spacing} {
          incr hits
          break
        }
      }
    }
  }
  return $hits
}

# Vertical extent {yMin yMax} of each M6 shape of a net's wire, via pads included
proc m6_signal_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend boxes [list [$shape yMin] [$shape yMax]]
        }
        continue
      }

      # The shape of a via is the box around all its layers, so its origin follows from the via's own boxes
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes [$via getBoxes]
      set low [lindex [lsort -integer [lmap box $via_boxes {$box yMin}]] 0]
      set origin [expr {[$shape yMin] - $low}]
      foreach box $via_boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6"} {
          lappend boxes [list [expr {$origin + [$box yMin]}] [expr {$origin + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}
