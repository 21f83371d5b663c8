# Flat timing of one mode at one corner, in sta from the repository's root (scripts/flat_timing.py sets FLAT_*)

set corner $::env(FLAT_CORNER)
set result [open $::env(FLAT_RESULT) w]

proc emit {args} {
  puts $::result [join $args \t]
  flush $::result
}

# Liberty
source $::env(FLAT_TECH)
suppress_msg 1212
read_liberty [set lib_$corner]
foreach lib $macro_libs {
  read_liberty $lib
}

# Netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Block copies
set blocks {}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in $::env(FLAT_TOP)"
  }
  lappend blocks $instance
}

# Constraints, on the top's parasitics
read_spef $::env(FLAT_SPEF)
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL)}]
# The port budgets count from the mean clock arrival at the top's own registers, as the top is timed with
# its blocks as Liberty views. Flat, the blocks' registers would count too (52 ps earlier at SS on the top's
# clock-tree database), so their clock pins are held at 0 while the SDC measures the tree.
set held {}
foreach pin [all_registers -clock_pins] {
  foreach instance $blocks {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend held $pin
      break
    }
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
}
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {[get_property $clock sources] ne ""} {
    emit budget [get_full_name $clock] [mean_clock_arrival [get_full_name $clock]]
  }
}
if {[llength $held]} {
  unset_case_analysis $held
}
# The SRAMs sit inside the slice, whose own SDC gives their typical-only views 10% of derate. A top's SDC
# does not, so the derate is set again here.
if {[get_lib_cells -quiet */fakeram7_*] ne ""} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
}

# Parasitics, the top's and then each block copy's at its instance. A port load set after the SPEF is
# timed wrongly until the SPEF is read again. A net that crosses a block's boundary joins its two parts
# only when the block's SPEF is read after the top's, and a later read of the top's drops the block's part.
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
  read_spef -path $instance $spef
}

# Drivers without parasitics, wholly or in part, by scope, leaving out drivers without a net (the tree's
# dummy loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach kind {unannotated {partially unannotated}} {
  if {![regexp -line "^Found \\d+ $kind drivers" $annotation]} {
    error "report_parasitic_annotation printed no count of $kind drivers"
  }
}
set missing [dict create top 0]
foreach instance $blocks {
  dict set missing $instance 0
}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  set scope top
  foreach instance $blocks {
    if {[string match $instance/* $name]} {
      set scope $instance
    }
  }
  dict incr missing $scope
}
dict for {scope count} $missing {
  emit annotation $scope $count
}

# Slack
foreach {check side} {setup max hold min} {
  emit slack $check [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]
}

# Paths across each block's boundary, inwards and outwards
set count $::env(FLAT_PATHS)
foreach instance $blocks {
  foreach {way direction} {in input out output} {
    set boundary [get_pins $instance/* -filter "direction == $direction"]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
        -group_path_count $count -endpoint_path_count 1]
      if {![llength $ends]} {
        emit crossing $check $instance $way none
        continue
      }
      foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        emit crossing $check $instance $way [get_property $end slack] $start $finish
      }
    }
  }
}

emit done
close $result
