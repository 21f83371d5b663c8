# Finishing: fill, hand-off files, extraction, final timing and GDS
source [file join [file dirname [info script]] common.tcl]
source [file join $::flow_dir settings $::level.tcl]
source [file join $::flow_dir report.tcl]

read_libs {*}$finish_corners
read_db $::build_dir/5_2_route.odb

set block [ord::get_db_block]
set report_dir $::build_dir/reports/finish
file mkdir $report_dir

# Fill
filler_placement [lsearch -all -inline -glob $::fill_cells $finish_fill_pattern]
check_placement
global_connect

# Hand-off files. The database and the DEF are written before extraction, which drops the router's
# patches.
write_db $::build_dir/6_final.odb
write_def $::build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::build_dir/6_final.v

# Extraction with the kit's rules, which have one corner, read for each timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
set spef $::build_dir/6_final.spef
write_spef $spef
foreach corner $finish_corners {
  set name [corner_name $corner]
  read_spef -corner $name $spef
  # The slice's timing views read one SPEF a corner
  file copy -force $spef $::build_dir/6_final.$name.spef
}

set ::clock_tree_built 1
read_level_sdc func
write_stage_reports finish $finish_corners

# Clock-pin slew against the sign-off limit at the typical corner
set slews [clock_pin_slews [corner_name typical]]
set over 0
foreach item $slews {
  if {[lindex $item 1] > $clock_pin_slew_limit} {
    incr over
  }
}
set summary [open $report_dir/summary.rpt a]
puts $summary "clock_pins_over_${clock_pin_slew_limit}ps_at_typical $over"
close $summary

# Routed length and vias of every signal net by layer, for the correlation of the estimation's unit
# R and C against this extraction (6_final.spef) and the global route's estimate. Lengths are in um,
# vias are counts.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
set dbu [$block getDbUnitsPerMicron]
set out [open $report_dir/net_layers.csv w]
puts $out "net,[join $layers ,]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set amount [dict create]
  foreach segment [wire_segments $net] {
    lassign $segment layer x1 y1 x2 y2
    # centre-line length: the longer side less the line-end extension of half a width at each end
    set length [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]
    dict incr amount $layer $length
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set cut [[$via getBottomLayer] getUpperLayer]
        dict incr amount [$cut getName]
      }
    }
  }
  set row [list [$net getName]]
  foreach layer $layers {
    if {![dict exists $amount $layer]} {
      lappend row 0
    } elseif {[string match V* $layer]} {
      lappend row [dict get $amount $layer]
    } else {
      lappend row [format %.3f [expr {[dict get $amount $layer] / double($dbu)}]]
    }
  }
  puts $out [join $row ,]
}
close $out

# GDS. KLayout resolves relative LEF paths of its technology file from the DEF's folder, so the
# technology file names them in full.
set gds_dir $::build_dir/gds
file mkdir $gds_dir
set def [file normalize $::build_dir/6_final.def]
set lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]
set gds_inputs $::gds_files
if {$::block_views ne ""} {
  lappend lefs $::block_views/rtc_slice.lef
  lappend gds_inputs [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "build/rtc_slice/6_final.gds"}]
}
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set in [open $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt]
set technology [read $in]
close $in
# KLayout would also read every LEF in the DEF's folder, where the top keeps its routing copy of the
# slice's abstract, and stop on the second rtc_slice macro
append lef_entries "<read-lef-with-def>false</read-lef-with-def>"
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set lyt $gds_dir/klayout.lyt
set out [open $lyt w]
puts -nonewline $out $technology
close $out

set gds $::build_dir/6_final.gds
exec env GDS_ALLOW_EMPTY=$gds_allow_empty klayout -zz \
  -rd design_name=$::level \
  -rd in_def=$def \
  -rd in_files=[join [lmap file $gds_inputs {file normalize $file}] " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $gds] \
  -rd tech_file=[file normalize $lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_dir/stream.log
utl::info FLW 561 "Wrote $gds."

write_picture $::build_dir/6_final.odb $report_dir/final.png
