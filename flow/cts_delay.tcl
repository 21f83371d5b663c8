# Clock balance at the top: the slices against the top's registers, and clk_axi behind a delay chain to
# meet clk at the crossing registers

source [file join $::flow_dir hold_top.tcl]

# Delay chain between a clock port and the loads of its net, less the given instances
proc insert_clock_delay {port_name keep master_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "insert_clock_delay: $port_name has no loads to delay"
  }
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdelay_${port_name}_*]]
  set buffer [odb::dbInst_create $block $master clkdelay_${port_name}_$count]
  set delayed [odb::dbNet_create $block clknet_delay_${port_name}_$count]
  $delayed setSigType CLOCK
  lassign [[lindex $loads 0] getAvgXY] found x y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Mean arrival of a clock at the clock pins of the given registers
proc mean_arrival_at {insts clock corner} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [clock_arrival_at [$inst findITerm CLK] $corner $clock]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Long tree nets get their repeaters before anything is measured. Measured before them, the west strip's
# free registers read 950 to 990 ps at SS against 780 after them, and delays aimed at the first figures
# put the strip's gated registers 75 ps late (record 17).
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_max_wire_length

# The slices' registers against the top's, as the tree builder balanced them
estimate_parasitics -placement
sta::worst_slack_cmd max
set registers [mean_clock_arrival clk $slow_corner]
foreach inst [$block getInsts] {
  set internal [block_latency [[$inst getMaster] getName] $slow_corner]
  if {![[$inst getMaster] isBlock] || $internal <= 0} {
    continue
  }
  set pin [clock_arrival_at [$inst findITerm $sram_clock_pin] $slow_corner]
  utl::info FLW 552 "[$inst getName]: pin [format %.1f $pin] ps, its registers [format %.1f [expr {$pin + $internal}]] ps\
    against the top's [format %.1f $registers] ps at $slow_corner."
}

# Balance of clk. The tree builder leaves the slices' registers 50 to 90 ps ahead of the top's (their
# pins were chosen before the long nets got repeaters), the metadata merge's and some steering registers
# 100 ps ahead, and the gated registers apart from the free ones. Each sink's shortfall against the
# cts_balance_percentile of the register arrivals at the slow corner is taken up by delay buffers on the
# tree, as high up as every sink below can take them, so that one chain serves a whole branch.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Nets that a tree net feeds through buffers, inverters and clock gates, and its sinks: register clock
# pins and the slices' clock pins
proc tree_fanout {net} {
  set nets {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend sinks $iterm
    } elseif {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return [list [lsearch -all -inline -not -exact $nets NULL] $sinks]
}

# Arrival at a sink: a register's clock pin, or a slice's pin plus its internal latency
proc sink_arrival {iterm corner} {
  set arrival [clock_arrival_at $iterm $corner clk]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set arrival [expr {$arrival + [block_latency [$master getName] $corner]}]
  }
  return $arrival
}

# Shortfall that every sink below a net can take, in ps, for each net of the tree (dict net name -> ps)
proc tree_shortfall {net target corner shortfalls_var} {
  upvar $shortfalls_var shortfalls
  lassign [tree_fanout $net] nets sinks
  set least ""
  foreach iterm $sinks {
    if {[catch {sink_arrival $iterm $corner} arrival]} {
      continue
    }
    set short [expr {$target - $arrival}]
    # A slice shares its leaf with registers, and a register can hang on an upper net of the tree beside
    # its branches: each gets a chain of its own and leaves the net's figure to the rest
    if {[[[$iterm getInst] getMaster] isBlock] || [llength $nets] > 0} {
      dict set shortfalls "pin:[[$iterm getInst] getName]" [list $iterm $short]
      continue
    }
    if {$least eq "" || $short < $least} {
      set least $short
    }
  }
  foreach child $nets {
    set short [tree_shortfall $child $target $corner shortfalls]
    if {$short ne "" && ($least eq "" || $short < $least)} {
      set least $short
    }
  }
  # A net whose sinks are only slices is kept too, with no figure of its own, so that the walk reaches them
  dict set shortfalls [$net getName] [list $net $least]
  return $least
}

# Chain of delay buffers between a net's driver and all its loads
proc insert_net_delay {net master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : "NULL"}}] NULL]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    lassign [[lindex $loads 0] getAvgXY] found x y
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set from $net
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkbalance_$::balance_count]
    set to [odb::dbNet_create $block clknet_balance_$::balance_count]
    incr ::balance_count
    $to setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set from $to
  }
  foreach iterm $loads {
    $iterm connect $from
  }
}

# Delay buffers from the root down: a net takes what its whole branch can take less what the nets above
# it already gave (given). The first round rounds down, the second to the nearest step.
proc balance_tree_from {net shortfalls step round max_count {given 0.0}} {
  set name [$net getName]
  if {![dict exists $shortfalls $name]} {
    return 0
  }
  set inserted 0
  # The branches are listed before the net's loads move to the chain's end
  lassign [tree_fanout $net] nets sinks
  set least [lindex [dict get $shortfalls $name] 1]
  set count 0
  if {$least ne ""} {
    set count [expr {min(int(floor(($least - $given) / $step + ($round > 0 ? 0.5 : 0.0))), $max_count)}]
  }
  if {$count > 0 && [llength [$net getBTerms]] == 0} {
    insert_net_delay $net $::cts_delay_buffer $count
    set given [expr {$given + $count * $step}]
    incr inserted $count
  }
  foreach iterm $sinks {
    set key "pin:[[$iterm getInst] getName]"
    if {[dict exists $shortfalls $key]} {
      set short [expr {[lindex [dict get $shortfalls $key] 1] - $given}]
      set count [expr {min(int(floor($short / $step + ($round > 0 ? 0.5 : 0.0))), $max_count)}]
      if {$count > 0} {
        insert_pin_chain $iterm $::cts_delay_buffer $count
        incr inserted $count
      }
    }
  }
  foreach child $nets {
    incr inserted [balance_tree_from $child $shortfalls $step $round $max_count $given]
  }
  return $inserted
}

# Chain of delay buffers ahead of one clock pin
proc insert_pin_chain {iterm master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set from [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkbalance_$::balance_count]
    set to [odb::dbNet_create $block clknet_balance_$::balance_count]
    incr ::balance_count
    $to setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set from $to
  }
  $iterm connect $from
}

proc register_arrivals {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![catch {clock_arrival_at [$inst findITerm CLK] $corner clk} arrival]} {
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

proc arrival_summary {arrivals} {
  set n [llength $arrivals]
  return [format "%d registers: %.1f to %.1f ps, 10th/50th/90th percentile %.1f / %.1f / %.1f ps" $n \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {int(0.1 * $n)}]] \
    [lindex $arrivals [expr {int(0.5 * $n)}]] [lindex $arrivals [expr {int(0.9 * $n)}]]]
}

set ::balance_count 0
set ::cts_delay_buffer $cts_delay_buffer
set clk_net [[$block findBTerm clk] getNet]
sta::worst_slack_cmd max
set arrivals [register_arrivals $slow_corner]
set target [lindex $arrivals [expr {int($cts_balance_percentile / 100.0 * ([llength $arrivals] - 1))}]]
utl::info FLW 555 "clk before balancing: [arrival_summary $arrivals] at $slow_corner; target [format %.1f $target] ps."
for {set round 0} {$round < 2} {incr round} {
  set shortfalls {}
  tree_shortfall $clk_net $target $slow_corner shortfalls
  set inserted [balance_tree_from $clk_net $shortfalls $cts_delay_step $round $cts_balance_max]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [register_arrivals $slow_corner]
  utl::info FLW 556 "clk balancing round [expr {$round + 1}]: $inserted delay buffers; [arrival_summary $arrivals]."
}
# Late leaves. Padding cannot take delay off a branch, and the west strip's corner leaves hang on trunks
# with up to seven repeaters, 60 to 120 ps past the target. A net of the ungated tree whose registers
# run more than cts_balance_late past the target moves onto the ungated tree net, with its driver within
# cts_balance_reach um, whose arrival plus the leaf's own delay comes nearest the target.
proc ungated_tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[ungated_tree_nets $out]
      }
    }
  }
  return $found
}

proc register_leaf_arrival {net corner} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![catch {clock_arrival_at $iterm $corner clk} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set dbu [$block getDbUnitsPerMicron]
set tree_nets [lrange [ungated_tree_nets $clk_net] 1 end]
set sources {}
set late {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend sources [list $net $x $y [net_arrival $net $slow_corner]]
  set arrival [register_leaf_arrival $net $slow_corner]
  if {$arrival ne "" && $arrival > $target + $cts_balance_late} {
    lappend late [list $net $arrival]
  }
}
set moved 0
foreach entry $late {
  lassign $entry net arrival
  set buffer [[$net getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set own [expr {$arrival - [net_arrival [$input getNet] $slow_corner]}]
  lassign [[$buffer findITerm Y] getAvgXY] found bx by
  # The leaf's own branch (buffers below it) cannot be its source
  set below [ungated_tree_nets $net]
  set best ""
  foreach source $sources {
    lassign $source candidate x y source_arrival
    if {$candidate in $below || $candidate eq [$input getNet]} {
      continue
    }
    if {abs($x - $bx) + abs($y - $by) > $cts_balance_reach * $dbu} {
      continue
    }
    set predicted [expr {$source_arrival + $own}]
    if {$predicted < $arrival - $cts_delay_step && ($best eq "" || abs($predicted - $target) < abs([lindex $best 1] - $target))} {
      set best [list $candidate $predicted]
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect [lindex $best 0]
    incr moved
    utl::info FLW 558 "[$net getName]: [format %.1f $arrival] ps, moved onto [[lindex $best 0] getName]\
      (predicted [format %.1f [lindex $best 1]] ps)."
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [register_arrivals $slow_corner]
utl::info FLW 559 "[llength $late] late leaves, $moved moved: [arrival_summary $arrivals]."

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [block_latency [[$inst getMaster] getName] $slow_corner] > 0} {
    set pin [clock_arrival_at [$inst findITerm $sram_clock_pin] $slow_corner]
    utl::info FLW 557 "[$inst getName]: its registers at [format %.1f [expr {$pin + [block_latency [[$inst getMaster] getName] $slow_corner]}]] ps after balancing."
  }
}

# Tile-in edge registers ahead of the mean (finding Q3). A tile-in bit may change at the reference
# register's early arrival and is captured at its edge register's late arrival, so with the registers at the
# mean each bit needed about 60 ps of hold padding at FF. Each gate that clocks them takes its clock from
# a net higher up the tree, so that its registers lie cts_tile_in_lead ps ahead of the mean at
# the slow corner, inside the port registers' 50 ps.
proc registers_below {net} {
  lassign [tree_fanout $net] nets sinks
  set found {}
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  foreach child $nets {
    lappend found {*}[registers_below $child]
  }
  return $found
}

proc load_count {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk $slow_corner]
foreach name [lsort [lmap inst [$block getInsts] {expr {[string match $cts_tile_in_gates [$inst getName]] ? [$inst getName] : ""}}]] {
  if {$name eq ""} {
    continue
  }
  set gate [$block findInst $name]
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  set arrival [expr {[tcl::mathop::+ {*}[lmap iterm $registers {clock_arrival_at $iterm $slow_corner}]] / [llength $registers]}]
  set excess [expr {$arrival - ($mean - $cts_tile_in_lead)}]
  set input [$gate findITerm CLK]
  set net [$input getNet]
  set gate_arrival [net_arrival $net $slow_corner]

  # Nets up the tree through buffers whose drivers lie within cts_balance_reach of the gate, nearest the
  # wanted arrival first. The new wire to the gate adds delay, so each is timed and kept only if the
  # registers land within 10 ps of the lead.
  lassign [$input getAvgXY] found gate_x gate_y
  set wanted [expr {$gate_arrival - $excess}]
  set candidates {}
  set chain $net
  while {1} {
    set driver [$chain getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set chain [[[$driver getInst] findITerm A] getNet]
    set source [$chain getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    lassign [$source getAvgXY] found x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $cts_balance_reach * $dbu} {
      break
    }
    lappend candidates [list $chain [expr {abs([net_arrival $chain $slow_corner] - $wanted)}]]
  }
  set moved ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    $input disconnect
    $input connect [lindex $candidate 0]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved [expr {[tcl::mathop::+ {*}[lmap iterm $registers {clock_arrival_at $iterm $slow_corner}]] / [llength $registers]}]
    if {abs($moved - ($mean - $cts_tile_in_lead)) <= 10} {
      break
    }
    set moved ""
  }
  if {$moved eq ""} {
    $input disconnect
    $input connect $net
    utl::info FLW 560 "$name: registers at [format %.1f $arrival] ps against the mean's [format %.1f $mean] ps, kept."
    continue
  }

  # The buffers left without loads go
  set removed 0
  while {[load_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  utl::info FLW 560 "$name: registers from [format %.1f $arrival] to [format %.1f $moved] ps against the mean's\
    [format %.1f $mean] ps, $removed delay buffers bypassed."
}

# A second clock's tree waits for clk at the registers that cross between them (finding R3): their mean
# tree insertions are matched
foreach clock [lmap c [all_clocks] {get_name $c}] {
  if {$clock eq "clk"} {
    continue
  }
  set own {}
  set partners {}
  foreach {from to} [list clk $clock $clock clk] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} {
        continue
      }
      set start_inst [sta::sta_to_db_inst [$start instance]]
      set end_inst [sta::sta_to_db_inst [$end instance]]
      if {$start_inst eq "NULL" || $end_inst eq "NULL" || [$start_inst findITerm CLK] eq "NULL" || [$end_inst findITerm CLK] eq "NULL"} {
        continue
      }
      if {$from eq "clk"} {
        dict set partners [$start_inst getName] $start_inst
        dict set own [$end_inst getName] $end_inst
      } else {
        dict set own [$start_inst getName] $start_inst
        dict set partners [$end_inst getName] $end_inst
      }
    }
  }
  if {[dict size $own] == 0} {
    continue
  }
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    # Tree insertion only: the pin window of clk_axi is the SDC's source latency, timed as such
    set source [net_arrival [[$block findBTerm $clock] getNet] $slow_corner $clock]
    set own_arrival [expr {[mean_arrival_at [dict values $own] $clock $slow_corner] - $source}]
    set clk_arrival [mean_arrival_at [dict values $partners] clk $slow_corner]
    set count [expr {int(floor(($clk_arrival - $own_arrival) / $cts_delay_step + 0.5 * ($round > 0)))}]
    if {$count <= 0 || $inserted + $count > $cts_delay_max} {
      break
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_clock_delay $clock {} $cts_delay_buffer
    }
    incr inserted $count
  }
  utl::info FLW 553 "$clock tree behind $inserted delay buffers: [format %.1f $own_arrival] ps at [dict size $own]\
    crossing registers against clk's [format %.1f $clk_arrival] ps at [dict size $partners] at $slow_corner."
}
# Scan chains by clock branch, now that the tree exists (record 20)
source [file join $::flow_dir cts_scan.tcl]
cts_scan_restitch

detailed_placement
