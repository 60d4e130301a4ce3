# Clear paths of the four port flags in the functional mode
#
# rst_n clears issue_ready, load_ready, store_valid and scalar_valid
# directly, through each flag's asynchronous reset. The functional
# constraints bound every path from rst_n to one clock period with
# set_max_delay -ignore_clock_latency, but the timer follows no arc from a
# register's reset pin to its output unless sta_preset_clear_arcs_enabled is
# set, and sign-off leaves it unset. Here it is set, so the same bound holds
# the path from rst_n through each flag's clear to its output pin, less that
# output's budget. A receiver then sees each flag low at every edge that
# comes one period or more after rst_n falls.

set check reset_flags
set corner $::env(PORT_PATHS_CORNER)
source [file join [file dirname [info script]] port_paths.tcl]
puts "$check: $::env(PORT_PATHS_LEVEL), $corner corner"
set ::sta_preset_clear_arcs_enabled 1
read_level

# The flag register that each output must come from
set flags {
  issue_ready u_sequencer.u_issue_port.issue_ready
  load_ready u_load_port.load_ready
  store_valid u_store_port.store_valid
  scalar_valid u_scalar_port.scalar_valid
}
set reset [get_ports -quiet rst_n]
if {[llength $reset] != 1} {
  fail ports "no port rst_n"
  finish
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail constraints "no clock clk"
  finish
}
set period [get_property $clock period]
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

set file [open $::env(PORT_PATHS_OUT)/$corner.txt w]
puts $file "$::env(PORT_PATHS_LEVEL), $corner corner, functional mode, parasitics $::env(PORT_PATHS_SPEF)"
puts $file [format "%-13s %-44s %9s %9s %9s %9s %9s" output "flag register and pin" "at pin" "at port" budget required slack]
set worst ""
foreach {port_name flag} $flags {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    fail ports "no port $port_name"
    continue
  }
  set ends [find_timing_paths -from $reset -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    fail paths "no path from rst_n to $port_name; the clear arc of $flag is not followed"
    continue
  }
  set end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set budget [sta::time_sta_ui [$end margin]]
  set slack [get_property $end slack]

  # Find the register on the path and the pin that the path enters it by
  set points [lmap point [get_property $end points] {
    set pin [get_property $point pin]
    list [get_full_name $pin] [get_full_name [$pin instance]] [$pin is_top_level_port] [get_property $point arrival]
  }]
  set through ""
  foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    lassign $point pin instance top at
    if {!$top && [dict exists $registers $instance] && [lindex $next 1] eq $instance} {
      set through $pin
      set through_at $at
      break
    }
  }
  if {$through eq ""} {
    fail paths "the path from rst_n to $port_name passes through no register"
    continue
  }
  if {![string match "*$flag*" $through]} {
    fail paths "the path from rst_n to $port_name passes through $through, not $flag"
  }
  # The bound is one period from rst_n at the pin, less the output budget
  if {abs($required - ($period - $budget)) > 1.0} {
    fail constraints [format "%s is required at %.1f ps, not at the period %.1f ps less its budget %.1f ps" \
      $port_name $required $period $budget]
  }
  puts $file [format "%-13s %-44s %9.1f %9.1f %9.1f %9.1f %9.1f" $port_name $through $through_at $arrival $budget $required $slack]
  progress [format "%s: rst_n reaches %s at %.1f ps and the pin at %.1f ps, required %.1f ps (%.1f ps less %.1f ps), slack %.1f ps" \
    $port_name $through $through_at $arrival $required $period $budget $slack]
  if {$slack < 0} {
    fail slack [format "%s misses its bound by %.1f ps" $port_name [expr {-$slack}]]
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $port_name $slack $arrival]
  }
}
puts $file "clear arcs followed: sta_preset_clear_arcs_enabled $::sta_preset_clear_arcs_enabled"
close $file
if {$worst ne ""} {
  append summary [format ", worst slack %.1f ps at %s (%.1f ps from rst_n)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
}
finish
