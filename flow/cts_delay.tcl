# Clock balance at the top: the slices against the top's registers, and clk_axi behind a delay chain to
# meet clk at the crossing registers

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

# Clock gates. The tree builder takes each gate as a sink with an insertion delay of its own, as it does
# the slices, and left the gated registers about 100 ps ahead of the free ones, which also takes that
# much from every enable path. Each gate whose registers run early gets delay buffers ahead of its clock pin.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc insert_pin_delay {iterm master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkdelay_gate_${::gate_delay_count}]
    set delayed [odb::dbNet_create $block clknet_delay_gate_${::gate_delay_count}]
    incr ::gate_delay_count
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  $iterm connect $net
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gated_registers $inst]
    if {[llength $registers] > 0} {
      lappend gates [list $inst $registers]
      foreach register $registers {
        dict set gated [$register getName] 1
      }
    }
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $gated [$inst getName]]} {
    lappend free $inst
  }
}
set ::gate_delay_count 0
# Mean clk arrival at those of the registers that clk reaches, or "" for none
proc mean_clk_arrival_at {insts corner} {
  set arrivals {}
  foreach inst $insts {
    if {![catch {clock_arrival_at [$inst findITerm CLK] $corner clk} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Every gate is measured before any buffer goes in, since after each insertion the next query times the
# whole design again (the top's 55 gates took 18 minutes that way in run 16)
set free_arrival [mean_clk_arrival_at $free $slow_corner]
if {[llength $gates] > 0 && $free_arrival ne ""} {
  set delays {}
  foreach entry $gates {
    lassign $entry gate registers
    set gated_arrival [mean_clk_arrival_at $registers $slow_corner]
    if {$gated_arrival ne ""} {
      set count [expr {min(int(floor(($free_arrival - $gated_arrival) / $cts_delay_step)), $cts_gate_delay_max)}]
      if {$count > 0} {
        lappend delays [list $gate $count]
      }
    }
  }
  set delayed_gates [llength $delays]
  foreach delay $delays {
    lassign $delay gate count
    insert_pin_delay [$gate findITerm CLK] $cts_delay_buffer $count
  }
  utl::info FLW 554 "$delayed_gates of [llength $gates] clock gates behind $::gate_delay_count delay buffers, against the\
    free registers' [format %.1f $free_arrival] ps at [llength $free] registers at $slow_corner."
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
detailed_placement
