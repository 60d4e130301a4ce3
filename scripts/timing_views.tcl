# Shared part of the port path checks (scripts/port_paths.sh)
#
# Reads one corner's cell views, a routed level and sign-off's extraction of
# it, and the level's constraints as after the clock tree, in an openroad
# session. The caller sets ::check (its name in messages) and ::corner
# (SS, TT or FF) first, and reads PORT_PATHS_* from the environment.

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
proc check_inputs {} {
  set role [dict get {SS slow TT typical FF fast} $::corner]
  set files [list database $::env(PORT_PATHS_ODB) parasitics $::env(PORT_PATHS_SPEF) \
    constraints $::env(PORT_PATHS_SDC)]
  if {$::env(PORT_PATHS_LEVEL) eq "viu_cluster"} {
    lappend files "slice view" $::env(PORT_PATHS_SLICE_RESULTS)/viu_slice_$role.lib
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

# Read the cell views of the corner
# The views are those of the platform's config.mk, by date, because the kit
# also holds a later SIMPLE RVT FF view. Sign-off times with its own copies
# of the SEQ views, whose clock gates have no when conditions, so a copy is
# taken wherever one exists. The kit's Liberty puts timing groups on some
# output pins, which the timer reports thousands of times and then ignores.
proc read_views {} {
  suppress_message STA 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set copies $::env(PORT_PATHS_LIBERTY_COPIES)
  set copied 0
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${::corner}_nldm_$date.lib*]
      if {[llength $files] != 1} {
        fail inputs "[llength $files] Liberty files for $family $vt $::corner of $date in $lib_dir"
        finish
      }
      set file [lindex $files 0]
      set copy $copies[regsub {\.gz$} $file {}]
      if {$copies ne "" && [file isfile $copy]} {
        set file $copy
        incr copied
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  if {$::env(PORT_PATHS_LEVEL) eq "viu_cluster"} {
    set role [dict get {SS slow TT typical FF fast} $::corner]
    read_liberty $::env(PORT_PATHS_SLICE_RESULTS)/viu_slice_$role.lib
  }
  progress "read the $::corner views, $copied of them sign-off's copies"
}

# Read the routed level and its extraction
proc read_parasitics {} {
  set spef $::env(PORT_PATHS_SPEF)
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line] || [set divider [lindex $line 1]] eq ""} {
    fail inputs "no *DIVIDER line in $spef"
    finish
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc read_layout {} {
  read_db $::env(PORT_PATHS_ODB)
  set ::block [ord::get_db_block]
  if {[$::block getName] ne $::env(PORT_PATHS_LEVEL)} {
    fail inputs "the database holds [$::block getName], not $::env(PORT_PATHS_LEVEL)"
    finish
  }
  read_parasitics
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
  read_parasitics
  progress "read $::env(PORT_PATHS_SDC)"
}

proc read_level {} {
  check_inputs
  read_views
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
