# Nets that cross between the rows inside each column channel of the top
# Run: CROSSING_DB=build/kopje_rtc/4_place.odb openroad -no_init -exit scripts/channel_crossing.tcl
# A net counts for a channel when every pin lies within CROSSING_REACH um (default 3) of the channel and its
# pins lie on both sides of the channel between the rows. A slice pin counts at its own place.

read_db $::env(CROSSING_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(CROSSING_REACH)] ? $::env(CROSSING_REACH) : 3.0}] * $dbu)}]

# Slice columns and rows
set columns {}
set south_top 0
set north_bottom 0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtc_slice"} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] != 8} {
  error "expected 8 slices, found [llength $boxes]"
}
set bottoms [lsort -integer -unique [lmap box $boxes {$box yMin}]]
if {[llength $bottoms] != 2} {
  error "expected two rows of slices"
}
foreach box $boxes {
  lappend columns [list [$box xMin] [$box xMax]]
  if {[$box yMin] == [lindex $bottoms 0]} {
    set south_top [$box yMax]
  } else {
    set north_bottom [$box yMin]
  }
}
set columns [lsort -integer -unique -index 0 $columns]
set middle [expr {($south_top + $north_bottom) / 2}]
set channels {}
for {set k 0} {$k < [llength $columns] - 1} {incr k} {
  lappend channels [list [lindex $columns $k 1] [lindex $columns [expr {$k + 1}] 0]]
}

# Pins of each signal net
foreach channel $channels {
  set count($channel) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    if {$y > $middle} {
      incr above
    } else {
      incr below
    }
  }
  if {$above == 0 || $below == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  foreach channel $channels {
    lassign $channel x1 x2
    if {[lindex $xs 0] >= $x1 - $reach && [lindex $xs end] <= $x2 + $reach} {
      incr count($channel)
    }
  }
}

puts "channel between the rows: [expr {$south_top / double($dbu)}] to [expr {$north_bottom / double($dbu)}] um"
puts "column channel (um)        nets crossing"
foreach channel $channels {
  lassign $channel x1 x2
  puts [format "%8.3f to %8.3f   %6d" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] $count($channel)]
}
