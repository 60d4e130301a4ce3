# Port register regions

# Every functional port is registered within a few microns of its pin, and
# the clock tree serves those registers from taps at the three port groups.
# The flip-flops that take an input from its pin, through three gates at most
# (the issue register loads through its skid mux), or drive an output
# straight to it, through buffers, are fenced by their edge: the east strip
# beside the load and store pins, the west end of the spine, and the top of
# the spine under the scalar pins. Fences are exclusive, so each box is kept
# clear of the pins by a few microns, where the port buffers stand, and other
# cells fill the rest of the strip and spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Flip-flops within a few gates of an input net
proc viu_input_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {![regexp {^(SDF|DFF|ICG|TIE)} $master] && ![[$inst getMaster] isBlock] && $depth < 3} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[viu_input_flops [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $flops
}

# Flip-flop behind buffers that drives an output net
proc viu_output_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list $inst]
    }
    if {[regexp {^(BUF|INV|HB)} $master] && $depth < 8} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [viu_output_flop [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return {}
}

# Region boxes from the slice outline, in um
set slice_master [[$block findInst u_slice_0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel_width $::env(VIU_SLICE_CHANNEL)
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set first_column [expr {ceil([$core xMin] / (0.144 * $dbu)) * 0.144}]
set strip_x0 [expr {$first_column + 4 * $slice_width + 3 * $channel_width}]
set spine_y0 [expr {$core_y0 + $slice_height}]
set spine_y1 [expr {$core_y1 - $slice_height}]

# The scalar pins stay where the base outline has them, over its channel
# between slices 1 and 2, and their fence stays under them.
set base_margin 0.432
set base_slice_width 94.608
set channel_centre [expr {$base_margin + 2 * $base_slice_width + 1.5 * $channel_width}]

# Fence boxes by edge
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set boxes [dict create \
  east [list [expr {$strip_x0 + 1.0}] [expr {0.2 * $height}] [expr {$core_x1 - 2.5}] [expr {0.8 * $height}]] \
  west [list [expr {$core_x0 + 2.5}] [expr {$spine_y0 + 1.0}] [expr {$core_x0 + 20.0}] [expr {$spine_y1 - 1.0}]] \
  north [list [expr {$channel_centre - 15.0}] [expr {$spine_y1 - 12.0}] \
    [expr {$channel_centre + 15.0}] [expr {$spine_y1 - 2.0}]]]
set edges {^(load_|store_) east ^issue_ west ^scalar_ north}

# Collect the port flip-flops by edge
set members [dict create east {} west {} north {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern edge} $edges {
    if {![regexp $pattern $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [viu_input_flops [$bterm getNet] 0]
    } else {
      set flops [viu_output_flop [$bterm getNet] 0]
    }
    dict lappend members $edge {*}$flops
  }
}

# Make one fence per edge
dict for {edge box} $boxes {
  # Members by name: detailed placement depends on the order in which a
  # group's members were added, and odb handles sorted as strings follow
  # their memory addresses, which differ from run to run.
  set by_name [dict create]
  foreach inst [dict get $members $edge] {
    dict set by_name [$inst getName] $inst
  }
  set flops [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  set region [odb::dbRegion_create $block port_$edge]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region port_$edge]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "cluster_regions: %s, %d port flip-flops in (%.2f %.2f) to (%.2f %.2f)" \
    $edge [llength $flops] $x0 $y0 $x1 $y1]
}
