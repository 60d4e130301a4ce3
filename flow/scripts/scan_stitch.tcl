# Scan chain stitching

# The scan flops are stitched by location after global placement, one chain
# per scan_in port, all of equal length. The block is cut into strips of equal
# flop count across the edge that holds the scan ports (columns for ports on
# the south edge, rows for ports on the west edge, VIU_SCAN_AXIS x or y). In
# its strip a chain runs out along the near half and back along the far half,
# in bands ten rows wide, so both of its ends lie next to the ports. A stage
# shifts through QN, so the chain inverts at every flop. Port buffers go in
# afterwards.
#
# With VIU_SCAN_ORDER set, the chains were stitched in that order ahead of
# global placement (scan_stitch_ordered.tcl). They are only measured here,
# and the port buffers go in as before.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_width [expr {round(10 * 0.27 * $dbu)}]
set axis [expr {[info exists ::env(VIU_SCAN_AXIS)] ? $::env(VIU_SCAN_AXIS) : "x"}]

if {[info exists ::env(VIU_SCAN_ORDER)]} {
  # Measure the chains stitched ahead of global placement
  set chain_lengths {}
  set flop_count 0
  set channel [open $::env(VIU_SCAN_ORDER)]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    set index [lindex $fields 0]
    set wire 0
    set previous {}
    foreach name [lrange $fields 1 end] {
      set box [[$block findInst $name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$previous ne ""} {
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
    set length [expr {[llength $fields] - 1}]
    lappend chain_lengths $length
    incr flop_count $length
    puts [format "scan_stitch: chain %d, %d flops, %.0f um between stages" \
      $index $length [expr {$wire / double($dbu)}]]
  }
  close $channel
  puts "scan_stitch: $flop_count scan flops in [llength $chain_lengths] chains of\
    [lsort -integer -unique $chain_lengths], in the order of $::env(VIU_SCAN_ORDER)"
} else {
  # Find the chain ports
  set scan_in_ports [dict create]
  set scan_out_ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      dict set scan_in_ports $index $bterm
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      dict set scan_out_ports $index $bterm
    }
  }

  # Keep the chains this level stitches
  if {[info exists ::env(VIU_SCAN_CHAINS)]} {
    set indexes $::env(VIU_SCAN_CHAINS)
  } else {
    set indexes [lsort -integer [dict keys $scan_in_ports]]
  }
  set chain_count [llength $indexes]

  # Collect scan flops by position across and along the strips
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend flops [expr {$axis eq "x" ? [list $x $y $inst] : [list $y $x $inst]}]
    }
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    utl::error FLW 931 "scan_stitch: $flop_count scan flops for $chain_count chains"
  }

  # Order one half strip as a serpentine, outward or back
  proc viu_serpentine {flops band_width outward} {
    set keyed {}
    foreach flop $flops {
      lassign $flop across along inst
      set band [expr {$along / $band_width}]
      set sweep [expr {($band % 2 == 0) == $outward ? $across : -$across}]
      lappend keyed [list [expr {$outward ? $band : -$band}] $sweep $inst $across $along]
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }

  # Cut into strips, then into near and far halves
  set by_across [lsort -integer -index 0 $flops]
  set chains {}
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set first [expr {$strip * $flop_count / $chain_count}]
    set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $by_across $first $last]
    set middle [expr {[llength $members] / 2}]
    lappend chains [concat \
      [viu_serpentine [lrange $members 0 [expr {$middle - 1}]] $band_width 1] \
      [viu_serpentine [lrange $members $middle end] $band_width 0]]
  }

  # Pair strips with ports, both in order across
  set ports_by_x {}
  foreach index $indexes {
    set pin_box [[lindex [[dict get $scan_in_ports $index] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend ports_by_x [list [expr {$axis eq "x" ? $pin_x : $pin_y}] $index]
  }
  set ports_by_x [lsort -integer -index 0 $ports_by_x]

  # Stitch each chain: port, SI to QN along the order, last QN to the port
  set chain_lengths {}
  set column 0
  foreach port $ports_by_x {
    set index [lindex $port 1]
    set chain [lindex $chains $column]
    set shift_net [[dict get $scan_in_ports $index] getNet]
    set wire 0
    set previous {}
    foreach stage $chain {
      lassign $stage band sweep inst x y
      [$inst findITerm SI] connect $shift_net
      set shift_net [[$inst findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
        [$inst findITerm QN] connect $shift_net
      }
      if {$previous ne ""} {
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }

    # Replace the RTL's constant on the output port
    set out_bterm [dict get $scan_out_ports $index]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $shift_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }

    lappend chain_lengths [llength $chain]
    puts [format "scan_stitch: chain %d, %d flops, %.0f um between stages" \
      $index [llength $chain] [expr {$wire / double($dbu)}]]
    incr column
  }

  puts "scan_stitch: $flop_count scan flops in $chain_count chains of [lsort -integer -unique $chain_lengths]"
}

# Buffer the ports now that the chains reach them
# The edits above leave stale parasitics, which the resizer refuses.
estimate_parasitics -placement
buffer_ports

# Move port buffers onto the nearest row
# buffer_ports puts each buffer at its pin. A pin over a channel or a macro
# (the cluster's scalar results) has no row within the legalizer's reach.
set rows [lmap row [$block getRows] {$row getBBox}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach box $rows {
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set near_y [$box yMin]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
}
puts "scan_stitch: $moved port buffers moved onto rows"
estimate_parasitics -placement
