# Shared set-up for the OpenROAD stage scripts; run from the repository's root with LEVEL set

set ::flow_dir [file normalize [file dirname [info script]]]
set ::level $::env(LEVEL)
set ::build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::level"}]
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $::threads

source build/tech/tech.tcl
suppress_message STA 1212

# Corners by role, named as the kit's Liberty files end
set ::corner_of {slow SS typical TT fast FF}

# The hardened slice as seen from the top
set ::block_views {}
if {$::level eq "kopje_rtc"} {
  set ::block_views build/rtc_slice/views
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$::block_views ne ""} {
    read_lef $::block_views/rtc_slice.lef
  }
}

proc corner_libs {corner} {
  set libs [concat [list [set ::lib_$corner]] $::macro_libs]
  if {$::block_views ne ""} {
    lappend libs $::block_views/rtc_slice_$corner.lib
  }
  return $libs
}

proc corner_name {corner} {
  if {[dict exists $::corner_of $corner]} {
    return [dict get $::corner_of $corner]
  }
  if {$corner ni $::corners} {
    error "unknown corner $corner: use one of $::corners or a role ([dict keys $::corner_of])"
  }
  return $corner
}

# Liberty for one corner (a single-corner session) or several (named corners), by role or name
proc read_libs {args} {
  if {[llength $args] == 1} {
    foreach lib [corner_libs [corner_name [lindex $args 0]]] {
      read_liberty $lib
    }
    return
  }
  set names [lmap corner $args {corner_name $corner}]
  define_corners {*}$names
  foreach name $names {
    foreach lib [corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
}

# Kit's cells barred from sizing and repair (flow/tech/dont_use.txt)
proc apply_dont_use {} {
  set_dont_use $::dont_use_cells
}

# Sourced at global level, as sign-off reads it
proc read_level_sdc {{mode func}} {
  uplevel #0 [list source sdc/$::level.$mode.sdc]
}

proc set_estimated_rc {} {
  source $::layer_rc_tcl
}

# Hold repair. The resizer stops with RSZ-0060 once its hold buffers reach its share of the instances
# (run 20's slice route stage, after 8,767). The buffers that it has put in stay, later stages repair hold
# again, and sign-off judges what is left.
proc repair_hold {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 583 "Hold repair stopped at the resizer's buffer limit ($message)."
  }
}
