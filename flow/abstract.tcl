# Slice views for the top: LEF abstract (ABSTRACT_VIEW=lef) or a Liberty model for one corner (ABSTRACT_VIEW=lib)
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]

set stage $::env(ABSTRACT_SOURCE)
read_db $::build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

if {$::env(ABSTRACT_VIEW) eq "lef"} {
  set lef $::build_dir/$::level.lef
  write_abstract_lef $lef.raw

  # Obstructions. The tool writes every shape; the top needs M1 to M5 closed over the whole slice,
  # and on M6 only the slice's own two tracks in three and the straps, so that it can route its buses
  # on the reserved tracks.
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set reserved_class [expr {int([[odb::dbDoubleProperty_find $block m6_reserved_class] getValue])}]

  set straps {}
  set pins {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set obstructions {}
  foreach layer {M1 M2 M3 M4 M5} {
    lappend obstructions "    LAYER $layer ;" "      RECT 0 0 $width $height ;"
  }
  lappend obstructions "    LAYER M6 ;"

  # Own tracks as minimum-width lines, so that the reserved track between two of them keeps its ordinary
  # spacing. A line stops where a strap lies beside or on its track, but only over that strap's length:
  # where the straps break, over and beside the SRAMs, the slice routes its own wires on these tracks,
  # and a line left out there let the top route onto them (run 79, two shorts into the slices).
  set track_count [expr {int(([$die dy] - 16) / 64) + 1}]
  for {set k 0} {$k < $track_count} {incr k} {
    if {$k % 3 == $reserved_class} {
      continue
    }
    set y [expr {16 + 64 * $k}]
    set beside {}
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$y + 16 + 72 > $y1 && $y - 16 - 72 < $y2} {
        lappend beside [list $x1 $x2]
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $beside] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend obstructions "      RECT [um $x] [um [expr {$y - 16}]] [um $x1] [um [expr {$y + 16}]] ;"
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die dx]} {
      lappend obstructions "      RECT [um $x] [um [expr {$y - 16}]] $width [um [expr {$y + 16}]] ;"
    }
  }

  # Straps, less the sections that are supply pins
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set cuts {}
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$py1 == $y1 && $py2 == $y2 && $px1 < $x2 && $px2 > $x1} {
        lappend cuts [list $px1 $px2]
      }
    }
    set x $x1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx1 cx2
      if {$cx1 > $x} {
        lappend obstructions "      RECT [um $x] [um $y1] [um $cx1] [um $y2] ;"
      }
      set x [expr {max($x, $cx2)}]
    }
    if {$x < $x2} {
      lappend obstructions "      RECT [um $x] [um $y1] [um $x2] [um $y2] ;"
    }
  }

  # Replace the tool's OBS section with ours
  set in [open $lef.raw]
  set text [read $in]
  close $in
  set start [string first "  OBS" $text]
  set end [string first "  END" $text $start]
  if {$start < 0 || $end < 0} {
    error "no OBS section in $lef.raw"
  }
  set text "[string range $text 0 [expr {$start + 5}]][join $obstructions \n]\n[string range $text $end end]"
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  file delete $lef.raw
  utl::info FLW 511 "Wrote $lef."
} else {
  # One corner per session: with several loaded, every view would get the slow clock-to-output.
  # The SDC's driving cells are left out, since the model would count them into every arc.
  set corner $::env(CORNER)
  read_libs $corner
  # After the tree the SDC counts port budgets from the propagated clock arrival
  set ::clock_tree_built [expr {$stage ni {4_place}}]
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_level_sdc func
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_estimated_rc
  set spef $::build_dir/$stage.$corner.spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${::level}_$corner -cell_name $::level $::build_dir/${::level}_$corner.lib
  # Mean latency from the clock pin to the registers, which the top's tree allows for
  set latency [open $::build_dir/${::level}_$corner.latency w]
  puts $latency [format %.1f [mean_clock_arrival clk]]
  close $latency
  utl::info FLW 512 "Wrote $::build_dir/${::level}_$corner.lib from $stage."
}
