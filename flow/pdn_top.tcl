# Top grid: M7 straps on the pitch that the slices were built for, VDD over each slice's VDD pin
# sections (a quarter pitch from its west edge) and VSS half a pitch on. M8 and M9 carry the supply
# from the bumps. The cells of the strips and channels reach M7 through via stacks from their rails.
interp create slice_settings
slice_settings eval [list source [file join $::flow_dir settings rtc_slice.tcl]]
set m7_pitch [slice_settings eval {set top_m7_pitch}]
set m7_width [slice_settings eval {set top_m7_width}]
set array_x [[odb::dbDoubleProperty_find $block slice_array_x] getValue]
set vdd_center [expr {$array_x + $m7_pitch / 4.0}]
set vdd_center [expr {$vdd_center - floor(($vdd_center - $core_llx - $m7_width) / $m7_pitch) * $m7_pitch}]
set m7_offset [expr {$vdd_center - $core_llx}]
# The pattern starts with VSS where one fits before the first VDD strap, to feed the west strip's first rails
set m7_nets {VDD VSS}
if {$m7_offset - $m7_pitch / 2.0 >= $m7_width} {
  set m7_offset [expr {$m7_offset - $m7_pitch / 2.0}]
  set m7_nets {VSS VDD}
}

# Rail ends beside the slices and at the core's edges
# Rows stop at the slices' halos, so a rail in a strip or channel can end most of an M7 pitch past
# its net's last strap and is then fed from one side. Such an end gets a narrow strap of that net.
set spans {}
set span_start $core_llx
foreach box [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtc_slice"} continue
  list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}]] {
  lassign $box x1 x2
  if {$x1 - $macro_halo > $span_start} {
    lappend spans [list $span_start [expr {$x1 - $macro_halo}]]
  }
  set span_start [expr {max($span_start, $x2 + $macro_halo)}]
}
lappend spans [list $span_start $core_urx]

# Regular straps as pdngen places them
set regular {VDD {} VSS {}}
set index 0
for {set x [expr {$core_llx + $m7_offset}]} {$x + $m7_width / 2.0 <= $core_urx} {set x [expr {$x + $m7_pitch / 2.0}]} {
  dict lappend regular [lindex $m7_nets [expr {$index % 2}]] $x
  incr index
}

set end_straps {VDD {} VSS {}}
set strap_step [expr {($m7_width + $pdn_end_strap_width) / 2.0 + $pdn_end_strap_spacing}]
foreach span $spans {
  lassign $span x1 x2
  foreach side {1 -1} end [list $x1 $x2] {
    set stubs {}
    foreach net_name {VDD VSS} {
      set stub [expr {$x2 - $x1}]
      foreach x [dict get $regular $net_name] {
        if {$x >= $x1 && $x <= $x2} {
          set stub [expr {min($stub, abs($x - $end))}]
        }
      }
      if {$stub > $pdn_rail_end_max} {
        lappend stubs [list $net_name $stub]
      }
    }
    set center [expr {$end + $side * ($pdn_end_strap_width / 2.0 + $pdn_end_strap_spacing)}]
    foreach stub [lsort -real -decreasing -index 1 $stubs] {
      foreach x [concat {*}[dict values $regular]] {
        if {abs($center - $x) < $strap_step} {
          set center [expr {$x + $side * $strap_step}]
        }
      }
      dict lappend end_straps [lindex $stub 0] [um [dbu $center]]
      set center [expr {$center + $side * ($pdn_end_strap_width + $pdn_end_strap_spacing)}]
    }
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with [expr {[lindex $m7_nets 0] eq "VDD" ? "POWER" : "GROUND"}]
dict for {net_name centers} $end_straps {
  foreach center $centers {
    add_pdn_stripe -grid core -layer M7 -width $pdn_end_strap_width -pitch $m7_pitch \
      -offset [expr {$center - $core_llx}] -number_of_straps 1 -nets $net_name
  }
}
utl::info FLW 523 "Rail-end straps on M7: VDD at [dict get $end_straps VDD], VSS at [dict get $end_straps VSS] um."
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 arrays at the tool's default pitch leave 34 nm between cuts, where the deck wants 45
# (V6.S.1-2-3 in the sign-off DRC of run 79's layout)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the tool's default pitch break the spacing rule between cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Slices. pdngen's macro grids cut the core straps over a block and leave its M6 pins unjoined, so
# the straps run on over the slices and we drop a V6 array on each pin section under them: 2 x 7
# cuts at 0.078 um pitch, which keeps the 45 nm cut spacing that the default arrays (34 nm) miss.
set v6 [odb::dbVia_create $block slice_supply_v6]
set params [odb::dbViaParams]
$params setBottomLayer [$tech findLayer M6]
$params setCutLayer [$tech findLayer V6]
$params setTopLayer [$tech findLayer M7]
$params setXCutSize [dbu 0.032]
$params setYCutSize [dbu 0.032]
$params setXCutSpacing [dbu 0.046]
$params setYCutSpacing [dbu 0.046]
$params setNumCutCols 7
$params setNumCutRows 2
$params setXBottomEnclosure [dbu 0.022]
$params setYBottomEnclosure [dbu 0.025]
$params setXTopEnclosure [dbu 0.022]
$params setYTopEnclosure [dbu 0.025]
$v6 setViaParams $params

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtc_slice"} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "slice [$inst getName] has orientation $orient"
    }
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} {
          continue
        }
        set x [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
        set local_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set y [expr {$orient eq "R0" ? [$box yMin] + $local_y : [$box yMax] - $local_y}]
        set covered 0
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "$net_name pin section of [$inst getName] at [um $x] [um $y] has no M7 strap above it"
        }
        odb::dbSBox_create $swire $v6 $x $y STRIPE
        incr joined
      }
    }
  }
}
utl::info FLW 521 "Joined $joined slice supply pin sections to the M7 straps."
