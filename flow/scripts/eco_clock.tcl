# Clock re-balance on the routed cluster

# Skip a level without the spine trunk
set block [ord::get_db_block]
if {[$block findInst clock_trunk_0] eq "NULL"} {
  puts "eco_clock: no clock trunk, nothing to balance"
  return
}

# Return the timing pin of a pin
proc eco_clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the rising arrival at the first corner in ps
# It is taken midway between the early and the late arrival, as the slice's
# clock-tree paths are given without derates.
proc eco_clock_arrival {iterm} {
  set vertex [lindex [[eco_clock_pin $iterm] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq [sta::cmd_scene]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] < 2} {
    utl::error FLW 960 "eco_clock: no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) * 0.5e12}]
}

proc eco_clock_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [eco_clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Find the input of a buffer
proc eco_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Collect the sinks below a net through buffers
# Unit drivers and leaf roots end the walk, so that a unit is found at the
# pin where its own chain ends.
proc eco_clock_sinks {net {stop 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs $other
      } elseif {[$other isInputSignal]} {
        incr inputs
      }
    }
    set end [expr {$stop && [regexp {^clock_(unit|leaf)_} [$inst getName]]}]
    if {[llength $outputs] == 1 && $inputs == 1 && !$end} {
      set next [[lindex $outputs 0] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[eco_clock_sinks $next $stop]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# List the delay chain in front of a pin, nearest buffer first
proc eco_clock_chain {iterm} {
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clock_delay_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set iterm [eco_clock_input $inst]
  }
  return $chain
}

# Estimate a changed net again
# Clock wires are estimated on M5, as when the tree was built.
proc eco_clock_estimate {net} {
  if {$net ne "NULL"} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

proc eco_clock_update {} {
  sta::worst_slack_cmd max
}

# Take the buffer nearest a pin out of its chain
proc eco_clock_remove {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  set input [[eco_clock_input $inst] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [eco_clock_pin $load]
    }
  }
  set input_name [$input getName]
  set output_name [$output getName]
  foreach pin $loads {
    disconnect_pin $output_name $pin
    connect_pin $input_name $pin
  }
  delete_instance [$inst getName]
  delete_net $output_name
  eco_clock_estimate [[ord::get_db_block] findNet $input_name]
  incr ::eco_clock_removed
}

# Put a delay buffer in front of a pin
proc eco_clock_add {iterm label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set upstream [[$iterm getNet] getName]
  insert_buffer -load_pins [eco_clock_pin $iterm] -buffer_cell BUFx2_ASAP7_75t_L \
    -location $location -buffer_name clock_delay_eco_$label -net_name clknet_delay_eco_$label
  eco_clock_estimate [[ord::get_db_block] findNet $upstream]
  eco_clock_estimate [$iterm getNet]
  incr ::eco_clock_added
}

# Move a pin by whole buffers
proc eco_clock_shift {iterm delay label} {
  set count [expr {round($delay / $::eco_clock_step)}]
  if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
      eco_clock_add $iterm $label
    }
  } elseif {$count < 0} {
    set count [expr {min(-$count, [llength [eco_clock_chain $iterm]])}]
    for {set index 0} {$index < $count} {incr index} {
      eco_clock_remove $iterm
    }
  }
  return $count
}

# Size the buffer that drives a pin to a goal
# Only a chain buffer is sized, because other drivers are shared.
proc eco_clock_fit {iterm measure goal} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return
  }
  set original [[$inst getMaster] getName]
  set best $original
  set best_error [expr {abs([{*}$measure] - $goal)}]
  if {$best_error < 2.0} {
    return
  }
  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    if {$cell eq $original} {
      continue
    }
    eco_clock_size $inst $cell
    set error [expr {abs([{*}$measure] - $goal)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best ne [[$inst getMaster] getName]} {
    eco_clock_size $inst $best
  }
}

proc eco_clock_size {inst cell} {
  replace_cell [sta::find_instance [$inst getName]] $cell
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_clock_estimate $net
    }
  }
  eco_clock_update
}

# Find slices and units
# A slice is judged at its clock pin, a unit by the mean arrival of the
# registers below it. A unit driver leads to one clock gate, whose
# registers count.
set slices [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_slice_(\w+)$} $name -> slice]} {
    set pins [eco_clock_sinks [[$inst getFirstOutput] getNet]]
    dict set slices $slice [list [eco_clock_input $inst] $pins]
  } elseif {[regexp {^clock_spine_(\w+)$} $name -> tap]} {
    foreach iterm [eco_clock_sinks [[$inst getFirstOutput] getNet] 1] {
      set below [[[$iterm getInst] getFirstOutput] getNet]
      if {[string match clock_unit_* [[$iterm getInst] getName]]} {
        set below [[[[lindex [eco_clock_sinks $below] 0] getInst] getFirstOutput] getNet]
      }
      dict set units [[$iterm getInst] getName] [list $tap $iterm [eco_clock_sinks $below]]
    }
  }
}
if {[dict size $slices] == 0 || [dict size $units] == 0} {
  utl::error FLW 961 "eco_clock: found [dict size $slices] slices and [dict size $units] units"
}

proc eco_clock_measure {} {
  upvar slices slices units units
  eco_clock_update
  set arrivals [dict create]
  dict for {slice entry} $slices {
    dict set arrivals $slice [eco_clock_mean [lindex $entry 1]]
  }
  dict for {name entry} $units {
    dict set arrivals $name [eco_clock_mean [lindex $entry 2]]
  }
  return $arrivals
}

proc eco_clock_spread {arrivals names} {
  set times [lmap name $names {dict get $arrivals $name}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Measure the tree as routed
# New and merged clock nets are estimated on M5, as when the tree was built.
set_wire_rc -clock -layer M5
set arrivals [eco_clock_measure]
lassign [eco_clock_spread $arrivals [dict keys $slices]] slice_low slice_high slice_goal
lassign [eco_clock_spread $arrivals [dict keys $units]] unit_low unit_high unit_goal
puts [format "eco_clock: slice pins %.1f to %.1f ps, units %.1f to %.1f ps, as routed" \
  $slice_low $slice_high $unit_low $unit_high]

# Take the step of one chain buffer from the routed chains
set steps {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set driver [[[eco_clock_input $inst] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]
      && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    lappend steps [expr {[eco_clock_arrival [$inst getFirstOutput]] - [eco_clock_arrival [[$driver getInst] getFirstOutput]]}]
  }
}
set ::eco_clock_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
puts [format "eco_clock: a chain buffer adds %.1f ps (median of %d)" $::eco_clock_step [llength $steps]]
set ::eco_clock_added 0
set ::eco_clock_removed 0

# Align the slice pins
# Each slice pin moves toward the mean of all of them, which keeps the
# slices' registers where they were against the spine's on average.
dict for {slice entry} $slices {
  eco_clock_shift [lindex $entry 0] [expr {$slice_goal - [dict get $arrivals $slice]}] $slice
}

# Shift each tap's units together
# The part that all of a tap's units share moves the tap's spine chain.
set spine_pins [dict create]
dict for {name entry} $units {
  dict lappend spine_pins [lindex $entry 0] $name
}
dict for {tap names} $spine_pins {
  set errors [lmap name $names {expr {$unit_goal - [dict get $arrivals $name]}}]
  set least [tcl::mathfunc::min {*}[lmap error $errors {expr {abs($error)}}]]
  set sign [expr {[tcl::mathop::+ {*}$errors] < 0 ? -1 : 1}]
  if {[tcl::mathfunc::min {*}$errors] * [tcl::mathfunc::max {*}$errors] > 0} {
    set spine [eco_clock_input [$block findInst clock_spine_$tap]]
    eco_clock_shift $spine [expr {$sign * $least}] spine_$tap
  }
}

# Shift each unit
set arrivals [eco_clock_measure]
dict for {name entry} $units {
  eco_clock_shift [lindex $entry 1] [expr {$unit_goal - [dict get $arrivals $name]}] unit
}
set arrivals [eco_clock_measure]

# Size the chain ends
dict for {slice entry} $slices {
  eco_clock_fit [lindex $entry 0] [list eco_clock_mean [lindex $entry 1]] $slice_goal
}
dict for {name entry} $units {
  eco_clock_fit [lindex $entry 1] [list eco_clock_mean [lindex $entry 2]] $unit_goal
}

# Report
set arrivals [eco_clock_measure]
dict for {slice entry} $slices {
  puts [format "eco_clock: clock pin of %-9s %6.1f ps" $slice [dict get $arrivals $slice]]
}
dict for {name entry} $units {
  puts [format "eco_clock: %-55s %4d registers, mean %6.1f ps" $name [llength [lindex $entry 2]] [dict get $arrivals $name]]
}
lassign [eco_clock_spread $arrivals [dict keys $slices]] slice_low slice_high
lassign [eco_clock_spread $arrivals [dict keys $units]] unit_low unit_high
puts [format "eco_clock: slice pins %.1f to %.1f ps, units %.1f to %.1f ps, %d buffers added, %d removed" \
  $slice_low $slice_high $unit_low $unit_high $::eco_clock_added $::eco_clock_removed]
