# Spine scan chain order by clock goal

# The chains were stitched by location, so in the east strip they step
# between load and store port registers in turn, from a register clocked
# early to one clocked late. With the shift clock every such step is a hold
# check across the two groups' offset (55 ps at SS), which hold repair had
# to fill on about 175 store register scan inputs. Each run of port
# registers that follow one another in a chain is therefore stitched again,
# output registers first and input registers after them, each kind in its
# old order. Only the run's ends then step toward a later clock.
# port_of maps each port register to its tap (NAME_in or NAME_out).

# Keep a given order
# Chains stitched from VIU_SCAN_ORDER already hold the base revision's
# order after this step, which must not change.
if {[info exists ::env(VIU_SCAN_ORDER)]} {
  puts "cluster_scan_order: chains keep the order of $::env(VIU_SCAN_ORDER)"
  return
}

set block [ord::get_db_block]

# Return the flop or port that a chain net leads to, and the pin it uses
# Only a scan input or a scan_out port continues a chain. An output port
# register's QN also reaches its functional port through buffers.
proc viu_scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set next [viu_scan_next [[$inst getFirstOutput] getNet]]
      if {[lindex $next 0] ne "none"} {
        return [list [lindex $next 0] [lindex $next 1] $iterm]
      }
    }
  }
  return [list none {}]
}

# Rank a flop by its clock goal
proc viu_scan_kind {port_of inst} {
  set name [$inst getName]
  if {![dict exists $port_of $name]} {
    return spine
  }
  return [expr {[string match *_in [dict get $port_of $name]] ? "in" : "out"}]
}

set reordered 0
set late_steps_before 0
set late_steps_after 0
foreach index $::env(VIU_SCAN_CHAINS) {
  # Walk the chain from its port
  # Each stage keeps its flop, and the pin on the previous stage's net
  # through which the chain reaches it.
  set stages {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next [viu_scan_next $net]
    lassign $next kind object via
    if {$kind ne "flop"} {
      set end [list $kind $object $via]
      break
    }
    set inst [$object getInst]
    lappend stages [list $inst [expr {$via eq "" ? $object : $via}]]
    set net [[$inst findITerm QN] getNet]
  }

  # Count the steps toward a later clock
  set rank {out 2 spine 1 in 0}
  set previous ""
  foreach stage $stages {
    set kind [viu_scan_kind $port_of [lindex $stage 0]]
    if {$previous ne "" && [dict get $rank $kind] > [dict get $rank $previous]} {
      incr late_steps_before
    }
    set previous $kind
  }

  # Find runs of port registers linked straight from one QN to the next SI
  set runs {}
  set run {}
  foreach stage $stages {
    lassign $stage inst link
    set kind [viu_scan_kind $port_of $inst]
    set straight [expr {[llength $run] && [$link getInst] eq $inst
      && [$link getNet] eq [[[lindex $run end] findITerm QN] getNet]}]
    if {$kind eq "spine" || ([llength $run] && !$straight)} {
      if {[llength $run] > 1} {
        lappend runs $run
      }
      set run {}
    }
    if {$kind ne "spine"} {
      lappend run $inst
    }
  }
  if {[llength $run] > 1} {
    lappend runs $run
  }

  # Stitch each run again, output registers first
  foreach run $runs {
    set outputs {}
    set inputs {}
    foreach inst $run {
      if {[viu_scan_kind $port_of $inst] eq "out"} {
        lappend outputs $inst
      } else {
        lappend inputs $inst
      }
    }
    set order [concat $outputs $inputs]
    if {$order eq $run} {
      continue
    }
    set entry [[[lindex $run 0] findITerm SI] getNet]
    set last_net [[[lindex $run end] findITerm QN] getNet]

    # Find what the run's last flop feeds in the chain
    set exit [viu_scan_next $last_net]
    lassign $exit exit_kind exit_object exit_via
    if {$exit_via ne ""} {
      set exit_pin $exit_via
    } else {
      set exit_pin $exit_object
    }
    foreach inst $run {
      [$inst findITerm SI] disconnect
    }
    set net $entry
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $exit_pin disconnect
    $exit_pin connect $net
    incr reordered
  }

  # Count again
  set previous ""
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {1} {
    lassign [viu_scan_next $net] kind object
    if {$kind ne "flop"} {
      break
    }
    set inst [$object getInst]
    set kind [viu_scan_kind $port_of $inst]
    if {$previous ne "" && [dict get $rank $kind] > [dict get $rank $previous]} {
      incr late_steps_after
    }
    set previous $kind
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {$length != [llength $stages] || [lindex $end 0] ne "port"} {
    utl::error FLW 958 "cluster_scan_order: chain $index holds $length flops after the change, [llength $stages] before"
  }
}
puts "cluster_scan_order: $reordered runs stitched again, steps toward a later clock $late_steps_before before and $late_steps_after after"
