# Clock tree, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]

# Liberty before the database, so that every Liberty cell is bound to its master (the tree builder's
# cells were not, read the other way round: CTS-0118)
read_libs slow fast
read_db $::build_dir/4_place.odb
apply_dont_use
read_level_sdc func
set_estimated_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Fences steer global placement only. The legalizer is slow with them at the top, so they go here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# A hardened block's own latency from its clock pin to its registers, as its timing views were written
proc block_latency {master corner} {
  if {$::block_views eq ""} {
    return 0.0
  }
  set file $::block_views/${master}_$corner.latency
  if {![file exists $file]} {
    return 0.0
  }
  set in [open $file]
  set latency [string trim [read $in]]
  close $in
  return $latency
}

# The tree builder gives macros a tree of their own, balanced apart from the registers, which clocks
# the SRAMs far from their flops. Their clock pins come off the net here and go onto the register
# tree once it is built. A hardened slice stays on: its timing view gives the tree builder the latency
# from its pin to its registers (min and max clock tree path), which the builder balances against the
# top's registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [block_latency [[$inst getMaster] getName] [corner_name slow]] > 0} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected $sram_clock_pin pin"
  }
  lappend macro_clocks $iterm
  $iterm disconnect
}

set cts_args [list -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets]
if {[info exists cts_extra_args]} {
  lappend cts_args {*}$cts_extra_args
}
clock_tree_synthesis {*}$cts_args

# Net that a clock buffer drives, if the chain above it reaches a port through buffers only
proc ungated_clock_net {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 32} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Leaves of the register tree: nets from an ungated clock buffer straight to register clock pins
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![ungated_clock_net $inst]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lassign [$output getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf net of the register tree found"
}

# Register latency, which the macros are to match, from the tree as built
set ::clock_tree_built 1
read_level_sdc func
estimate_parasitics -placement
set slow_corner [corner_name slow]
set target [mean_clock_arrival clk $slow_corner]

proc clock_arrival_at {iterm corner {clock clk}} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Clock arrival at the driver of a tree net, a buffer's output or the clock port, from the last update
proc net_arrival {net corner {clock clk}} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  } else {
    set pin [sta::get_port_pin_error port [[lindex [$net getBTerms] 0] getName]]
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Each macro gets a buffer of its own beside its clock pin. Its input goes to the net, on the way from
# the nearest leaf up to the root, that brings the macro's registers closest to the registers' mean
# latency: an SRAM's pin itself, a slice's registers its own latency after its pin. The choice takes
# the arrival at each net's driver plus the macro buffer's own delay, first as estimated and then as
# measured on the first choice, so that the tree is timed three times in all rather than once a net.
sta::worst_slack_cmd max
set macro_buffer [[ord::get_db] findMaster $cts_sram_buffer]
set macros {}
set index 0
foreach iterm $macro_clocks {
  set internal [block_latency [[[$iterm getInst] getMaster] getName] $slow_corner]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set candidates {}
  set driver [$best getFirstOutput]
  while {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [set source [$input getNet]] eq "NULL"} {
      break
    }
    lappend candidates [list $source [net_arrival $source $slow_corner]]
    set driver [$source getFirstOutput]
  }
  if {[llength $candidates] == 0} {
    error "no tree net above the leaf nearest to [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The legalizer takes the buffer out of the macro into the nearest row
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [dict create iterm $iterm buffer $buffer internal $internal candidates $candidates \
    own $cts_macro_buffer_delay]
  incr index
}

proc choose_macro_source {macro target} {
  set choice ""
  foreach candidate [dict get $macro candidates] {
    lassign $candidate source arrival
    set latency [expr {$arrival + [dict get $macro own] + [dict get $macro internal]}]
    if {$choice eq "" || abs($latency - $target) < abs([lindex $choice 1] - $target)} {
      set choice [list $source $latency $arrival]
    }
  }
  set input [[dict get $macro buffer] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $choice 0]
  return $choice
}

foreach round {estimated measured} {
  set chosen {}
  foreach macro $macros {
    lappend chosen [choose_macro_source $macro $target]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set updated {}
  foreach macro $macros choice $chosen {
    set pin_arrival [clock_arrival_at [dict get $macro iterm] $slow_corner]
    dict set macro own [expr {$pin_arrival - [lindex $choice 2]}]
    dict set macro latency [expr {$pin_arrival + [dict get $macro internal]}]
    dict set macro source [lindex $choice 0]
    lappend updated $macro
  }
  set macros $updated
}
set macro_buffers {}
set macro_targets {}
foreach macro $macros {
  set iterm [dict get $macro iterm]
  lappend macro_buffers [dict get $macro buffer]
  if {[dict get $macro internal] > 0} {
    lappend macro_targets [list $iterm [dict get $macro internal]]
  }
  utl::info FLW 551 "[[$iterm getInst] getName] clocked by [[dict get $macro buffer] getName] from\
    [[dict get $macro source] getName]: [format %.1f [dict get $macro latency]] ps to its registers against the\
    registers' [format %.1f $target] ps at $slow_corner."
}

detailed_placement

# Balance of the slices and of a second clock (the top)
if {[llength [all_clocks]] > 1} {
  source [file join $::flow_dir cts_delay.tcl]
}

# Some registers hang on upper nets of the tree, tens of um from the driver. A shorter wire limit
# than the tree builder's keeps their clock-pin slew under the sign-off limit.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_max_wire_length

# Port budgets count from the mean register arrival once the tree exists, so the SDC is read again
read_level_sdc func
estimate_parasitics -placement
write_stage_reports cts_before_repair {slow fast}

# Setup repair in functional mode. Hold repair with scan_en free covers the shift paths too, since
# hold does not depend on the period.
repair_timing -setup -setup_margin $cts_setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold $cts_hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_reports cts {slow fast}
write_db $::build_dir/5_1_cts.odb
