# Scan-enable paths of one level in the shift mode
#
# The shift constraints leave scan_enable free, so its switch between shift
# and capture is timed from the port, with its 20% budget at the 10 ns shift
# period, to the scan-enable pin of every scan flip-flop, the test enable of
# every clock gate and, at the cluster, the scan_enable pin of every slice.
# This check finds each of those pins among the ends of the setup and the
# hold paths from the port, and reports the worst slack of each kind.

set check scan_enable
set corner $::env(PORT_PATHS_CORNER)
source [file join [file dirname [info script]] port_paths.tcl]
puts "$check: $::env(PORT_PATHS_LEVEL), $corner corner"
read_level

# The pins that the port must reach
set port [get_ports -quiet scan_enable]
if {[llength $port] != 1} {
  fail ports "no port scan_enable"
  finish
}
set kinds {}
foreach {kind cells pin} {
  "scan flip-flops" SDF* SE
  "clock gates" ICG* SE
  slices viu_slice scan_enable
} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $cells" *] -filter "name == $pin"]
  set names [lmap p $pins {get_full_name $p}]
  if {$kind eq "slices" && $::env(PORT_PATHS_LEVEL) ne "viu_cluster"} {
    continue
  }
  if {[llength $names] == 0} {
    fail pins "no $pin pins of $cells cells"
    continue
  }
  dict set kinds $kind $names
  foreach name $names {
    set kind_of($name) $kind
  }
  progress "[llength $names] $kind ($cells, pin $pin)"
}

# Setup and hold paths from the port
# One path for each end, as many ends as there are pins and more.
set limit [expr {2 * [array size kind_of] + 1000}]
set file [open $::env(PORT_PATHS_OUT)/$corner.txt w]
puts $file "$::env(PORT_PATHS_LEVEL), $corner corner, shift mode, parasitics $::env(PORT_PATHS_SPEF)"
puts $file [format "%-44s %8s %10s  %s" "paths from scan_enable" ends "slack (ps)" "worst end"]
foreach {check_name delay} {setup max hold min} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count $limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set by_kind [dict create]
  set others {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[info exists kind_of($name)]} {
      dict lappend by_kind $kind_of($name) $end
      set seen($check_name,$name) 1
    } else {
      lappend others $end
    }
  }
  if {[llength $ends] == 0} {
    fail paths "no $check_name path from scan_enable; is the port held by case analysis?"
    continue
  }
  dict for {kind names} $kinds {
    set missing {}
    foreach name $names {
      if {![info exists seen($check_name,$name)]} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      fail untimed "[llength $missing] of [llength $names] $kind have no $check_name path from scan_enable: [join [lrange $missing 0 4] {, }]"
    }
  }
  foreach kind [concat [dict keys $kinds] {"other ends"}] {
    set group [expr {$kind eq "other ends" ? $others : ([dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {})}]
    if {[llength $group] == 0} {
      continue
    }
    set worst [worst_end $group]
    set slack [get_property $worst slack]
    set where [get_full_name [get_property $worst endpoint]]
    puts $file [format "%-44s %8d %10.1f  %s" "$check_name, $kind" [llength $group] $slack $where]
    progress [format "%s, %d %s, worst slack %.1f ps at %s" $check_name [llength $group] $kind $slack $where]
  }
  set worst [worst_end $ends]
  set slack [get_property $worst slack]
  if {$slack < 0} {
    fail $check_name [format "worst slack %.1f ps at %s" $slack [get_full_name [get_property $worst endpoint]]]
  }
  append summary [format ", %s %.1f ps" $check_name $slack]
}
close $file
append summary ", [array size kind_of] pins"
finish
