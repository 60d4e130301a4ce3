# Shared part of the port path checks (scripts/port_paths.sh)
#
# Reads one corner's cell views, a routed level and sign-off's extraction of
# it, and the level's constraints as after the clock tree, in an openroad
# session. The caller sets ::check (its name in messages) and ::corner
# (SS, TT or FF) first, and reads PORT_PATHS_* from the environment.

source [file join [file dirname [info script]] timing_views.tcl]
set failures {}
set summary ""
set start [clock seconds]

proc fail {item message} {
  lappend ::failures $item
  puts "FAIL $item: $message"
}

proc progress {message} {
  puts [format "%s: %s (%d s)" $::check $message [expr {[clock seconds] - $::start}]]
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL ([join [lsort -unique $::failures] {, }])" : "PASS"}]
  puts "$::check: $::env(PORT_PATHS_LEVEL) $::corner: $verdict$::summary"
  exit [expr {[llength $::failures] > 0}]
}

# Check the inputs
proc slice_view {} {
  return $::env(PORT_PATHS_SLICE_RESULTS)/viu_slice_[dict get {SS slow TT typical FF fast} $::corner].lib
}

proc check_inputs {} {
  set files [list database $::env(PORT_PATHS_ODB) parasitics $::env(PORT_PATHS_SPEF) \
    constraints $::env(PORT_PATHS_SDC)]
  if {$::env(PORT_PATHS_LEVEL) eq "viu_cluster"} {
    lappend files "slice view" [slice_view]
  }
  foreach {name file} $files {
    if {![file isfile $file] || [file size $file] == 0} {
      fail inputs "$name $file is missing or empty"
    } else {
      puts "$::check: $name $file"
    }
  }
  if {[llength $::failures]} {
    finish
  }
}

# Read the cell views, the routed level and its extraction
proc read_layout {} {
  set extra [expr {$::env(PORT_PATHS_LEVEL) eq "viu_cluster" ? [list [slice_view]] : {}}]
  set copied [read_corner_views $::corner $::env(PORT_PATHS_LIBERTY_COPIES) $extra]
  progress "read the $::corner views, $copied of them sign-off's copies"
  read_db $::env(PORT_PATHS_ODB)
  set ::block [ord::get_db_block]
  if {[$::block getName] ne $::env(PORT_PATHS_LEVEL)} {
    fail inputs "the database holds [$::block getName], not $::env(PORT_PATHS_LEVEL)"
    finish
  }
  read_spef_file $::env(PORT_PATHS_SPEF)
  progress "read [$::block getName] and $::env(PORT_PATHS_SPEF)"
}

# Read the constraints as after the clock tree
# The SDC picks the register nearest the mean clock arrival as the reference
# of every port budget. The parasitics are read again afterwards, because
# once the SDC has asked for an arrival the timer keeps each net's reduced
# model, which the port loads set after it would not reach.
proc read_constraints {} {
  set ::clock_tree_built 1
  if {[catch {source $::env(PORT_PATHS_SDC)} error]} {
    fail constraints "the SDC stopped: $error"
    finish
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  read_spef_file $::env(PORT_PATHS_SPEF)
  progress "read $::env(PORT_PATHS_SDC)"
}

proc read_level {} {
  check_inputs
  read_layout
  read_constraints
}

# Worst slack and its endpoint over path ends
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
