# Checks on the placed database that stop the flow: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supply pins
source [file join [file dirname [info script]] common.tcl]

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::build_dir/4_place.odb"}]
read_db $check_db
read_libs slow

set report_dir $::build_dir/reports/place
file mkdir $report_dir
set report [open $report_dir/flow_checks.rpt w]
set failures 0

proc finding {check ok detail} {
  global report failures
  set line [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $check $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# Constraints: every object that the SDC names must exist. STA reports such misses as warnings, so each
# read is captured and searched. The functional mode is read first and checked for unconstrained endpoints
# before the shift mode's constraints are added on top of it.
proc read_captured {mode} {
  sta::redirect_string_begin
  set read_error [catch {read_level_sdc $mode} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set misses [regexp -all -line {(?i)warning.*(not found|matches nothing|no objects)} $text]
  finding sdc.$mode [expr {!$read_error && $misses == 0}] \
    [expr {$read_error ? "read failed: $message" : "$misses objects named in sdc/$::level.$mode.sdc not found"}]
}

read_captured func
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set text [string trim [sta::redirect_string_end]]
finding timing.unconstrained [expr {$text eq ""}] \
  [expr {$text eq "" ? "check_setup is clean in func" : "check_setup: [string range $text 0 300]"}]
read_captured shift

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend bad "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
finding macros.legal [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] == 0 ? "[llength $macros] macros placed, fixed and apart" : [join [lrange $bad 0 9] "; "]}]

# Supply: every supply pin of every instance is on a supply net
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {[llength $examples] < 5} {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
finding supply.connected [expr {$open_pins == 0}] "$open_pins supply pins off their net [join $examples { }]"

close $report
if {$failures > 0} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
