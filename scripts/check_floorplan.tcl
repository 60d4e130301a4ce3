# Floorplan and scan check

# Run from the project root with openroad -no_init -exit. The environment
# names the level (FLOORPLAN_LEVEL), the database (FLOORPLAN_DB, .odb, or
# .def read over FLOORPLAN_LEFS) and the outline variant (FLOORPLAN_VARIANT).
# At the cluster, FLOORPLAN_SLICE_CHAINS gives the shortest and longest
# slice chain, and the spine chains fail without it.

set level $::env(FLOORPLAN_LEVEL)
set db_file $::env(FLOORPLAN_DB)
set variant [expr {[info exists ::env(FLOORPLAN_VARIANT)] ? $::env(FLOORPLAN_VARIANT) : "base"}]
set project [file normalize [file join [file dirname [info script]] ..]]
set config [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) \
  : "$project/flow/$level/config.mk"}]
set ::failures 0
set ::checks 0

# Print one result
proc verdict {group ok message} {
  incr ::checks
  if {$ok} {
    puts "PASS $group: $message"
  } else {
    incr ::failures
    puts "FAIL $group: $message"
  }
}

# Read a setting as the flow's make sees it
proc flow_setting {config variant name} {
  set rule "print-setting:\n\t@echo \$($name)\n"
  return [string trim [exec make -s --no-print-directory -f $config -f - \
    FLOW_VARIANT=$variant print-setting << $rule]]
}

# Read a quoted key of the locked limits
proc limit_setting {file key} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "no $key in $file"
  }
  return $value
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Load the layout
puts "check_floorplan: $level ($variant) from $db_file"
if {[file extension $db_file] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lefs [expr {[info exists ::env(FLOORPLAN_LEFS)] ? $::env(FLOORPLAN_LEFS) : [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef]}]
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Outline against the flow settings
set die_setting [flow_setting $config $variant DIE_AREA]
set core_setting [flow_setting $config $variant CORE_AREA]
set close 1
foreach want [concat $die_setting $core_setting] have [list $die_x0 $die_y0 $die_x1 $die_y1 \
  $core_x0 $core_y0 $core_x1 $core_y1] {
  if {$want eq "" || abs($want - $have) > 0.001} {
    set close 0
  }
}
verdict outline $close [format "die %.3f x %.3f um, core %.3f x %.3f um; flow has {%s} {%s}" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  $die_setting $core_setting]

# Narrow outline at 93% of the base width, same height
lassign [flow_setting $config base DIE_AREA] - - base_width base_height
lassign [flow_setting $config narrow DIE_AREA] - - narrow_width narrow_height
lassign [flow_setting $config narrow CORE_AREA] narrow_core_x0 - narrow_core_x1 -
set ratio [expr {$narrow_width / $base_width}]
verdict outline [expr {abs($narrow_width - 0.93 * $base_width) <= 0.072 \
  && $narrow_height == $base_height}] \
  [format "narrow die %.3f um wide, %.4f of the base %.3f um" $narrow_width $ratio $base_width]

# Sort instances
set macros {}
set cells {}
set placed 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
}
set macros [lsort -dictionary -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} $macros]

# Routing layers against the locked limits
set limit_file $project/signoff/$level.limits.toml
set top_layer [limit_setting $limit_file top_layer]
set max_layer [flow_setting $config $variant MAX_ROUTING_LAYER]
verdict layers [expr {$max_layer eq $top_layer}] \
  "MAX_ROUTING_LAYER $max_layer, limit $top_layer"
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# Pin edge, layer and position of every signal port
proc pin_sides {block} {
  set sides [dict create]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      dict set sides [$bterm getName] [list none {} 0 0]
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    dict set sides [$bterm getName] [list $side [[$box getTechLayer] getName] $x $y]
  }
  return $sides
}
set sides [pin_sides $block]

# Check that each pin of a group is on an edge and layer, within a span
proc check_pins {sides pattern side layers low high} {
  set count 0
  set wrong {}
  dict for {name pin} $sides {
    if {![regexp $pattern $name]} {
      continue
    }
    incr count
    lassign $pin pin_side layer x y
    set along [expr {$side in {north south} ? $x : $y}]
    if {$pin_side ne $side || $layer ni $layers || $along < $low || $along > $high} {
      lappend wrong "$name ($pin_side $layer [format %.2f,%.2f $x $y])"
    }
  }
  verdict pins [expr {$count > 0 && [llength $wrong] == 0}] [format \
    "%d pins matching %s on the %s edge, %s, %.2f to %.2f um: %d wrong %s" \
    $count $pattern $side [join $layers /] $low $high [llength $wrong] [join [lrange $wrong 0 4] ", "]]
  return $count
}

# Standard cells that overlap a rectangle
proc cells_in {cells rectangle} {
  lassign $rectangle x0 y0 x1 y1
  set inside {}
  foreach inst $cells {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
    if {$ix0 < $x1 - 0.001 && $ix1 > $x0 + 0.001 && $iy0 < $y1 - 0.001 && $iy1 > $y0 + 0.001} {
      lappend inside [$inst getName]
    }
  }
  return $inside
}

# Follow a net through buffers and inverters to chain stages
proc next_stages {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFHx* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 32} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[next_stages [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Walk one chain from a net to a port; return the flops and the end
proc walk_chain {net} {
  set flops {}
  while {1} {
    set stages [next_stages $net 0]
    if {[llength $stages] != 1} {
      return [list $flops "[llength $stages] next stages"]
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "flop"} {
      if {[llength $flops] > 100000} {
        return [list $flops loop]
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      return [list $flops [$object getName]]
    } else {
      return [list $flops "[[$object getInst] getName]/[[$object getMTerm] getName]"]
    }
  }
}

# Check the chains that start at the given scan_in indexes
proc check_chains {block indexes sync_pattern {reference none}} {
  set scan_flops 0
  set stitched 0
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
      }
    }
  }
  if {$stitched == 0} {
    puts "NOTE chains: $scan_flops scan flops, none stitched yet"
    return
  }
  set lengths {}
  set seen 0
  set bad {}
  foreach index $indexes {
    set start [$block findBTerm "scan_in\[$index\]"]
    lassign [walk_chain [$start getNet]] flops end
    lappend lengths [llength $flops]
    incr seen [llength $flops]
    if {$end ne "scan_out\[$index\]"} {
      lappend bad "chain $index ends at $end"
    }
    if {[llength $flops] && [string match $sync_pattern [[lindex $flops end] getName]]} {
      lappend bad "chain $index ends on [[lindex $flops end] getName]"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict chains [expr {[llength $bad] == 0}] \
    "[llength $indexes] chains end at their ports [join [lrange $bad 0 3] {, }]"
  verdict chains [expr {$seen == $scan_flops}] "$seen of $scan_flops scan flops in chains"
  verdict chains [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
    "lengths $shortest to $longest, within 10%"

  # Compare with the chains of the other level
  # The cluster's chains must also lie within 10% of the slice chains, whose
  # lengths the slice's own run of this check printed.
  if {$reference ne "none"} {
    set all [concat $lengths $reference]
    set shortest [tcl::mathfunc::min {*}$all]
    set longest [tcl::mathfunc::max {*}$all]
    verdict chains [expr {[llength $reference] > 0 && $longest <= 1.10 * $shortest}] \
      "with the slice chains ([join $reference { to }]), lengths $shortest to $longest, within 10%"
  }

  # Every scan flop's SE from the scan_enable port
  set enabled 0
  set pending [list [[$block findBTerm scan_enable] getNet]]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFHx* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr enabled
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  verdict chains [expr {$enabled == $scan_flops}] "$enabled of $scan_flops scan enables from scan_enable"
}

if {$level eq "viu_slice"} {
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_height [expr {$core_y1 - $core_y0}]
  set utilization [expr {100 * $used / (($core_x1 - $core_x0) * $core_height)}]
  set narrow_utilization [expr {100 * $used / (($narrow_core_x1 - $narrow_core_x0) * $core_height)}]

  # Utilization, at most 56% in the narrow outline
  # The clock tree and repairs add about five points after placement, so the
  # placed slice must leave that room, and an outline below 50% is oversized.
  verdict utilization [expr {$narrow_utilization >= 50.0 && $narrow_utilization <= 56.0}] \
    [format "%.1f%% of this core, %.1f%% of the narrow core (50%% to 56%%)" \
      $utilization $narrow_utilization]

  # Register-file macros along the north edge, flush, as facing pairs
  set names [lmap inst $macros {$inst getName}]
  verdict macros [expr {[llength $macros] == 4}] "[llength $macros] register-file macros"
  if {[llength $macros] == 4} {
    set boxes [lmap inst $macros {box_um [$inst getBBox]}]
    set orients [lmap inst $macros {$inst getOrient}]
    set fixed [lmap inst $macros {$inst getPlacementStatus}]
    verdict macros [expr {$orients eq {MY R0 MY R0}}] "orientations $orients (MY R0 per bank)"
    verdict macros [expr {[lsort -unique $fixed] eq "FIRM"}] "placement $fixed"
    set flush 1
    foreach box $boxes {
      if {$core_y1 - [lindex $box 3] > 0.27 || [lindex $box 3] > $core_y1} {
        set flush 0
      }
    }
    verdict macros $flush "tops within one row of the core top [format %.3f $core_y1]"
    lassign $boxes west0 east0 west1 east1
    verdict macros [expr {abs([lindex $west0 0] - $core_x0) < 0.01 \
      && abs([lindex $east1 2] - $core_x1) < 0.01}] "pairs flush with the west and east core edges"
    verdict macros [expr {[lindex $west0 2] < [lindex $east0 0] && [lindex $west1 2] < [lindex $east1 0]}] \
      [format "pin edges face channels of %.2f and %.2f um" \
        [expr {[lindex $east0 0] - [lindex $west0 2]}] [expr {[lindex $east1 0] - [lindex $west1 2]}]]

    # Keep-outs: macro halos and the core
    set halo_x [flow_setting $config $variant MACRO_ROWS_HALO_X]
    set halo_y [flow_setting $config $variant MACRO_ROWS_HALO_Y]
    if {$placed} {
      set intruders {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend intruders {*}[cells_in $cells [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
          [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
      }
      verdict keepouts [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $halo_x um of a macro [join [lrange $intruders 0 3] {, }]"
    }
  }
  if {$placed} {
    set outside {}
    foreach inst $cells {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        lappend outside [$inst getName]
      }
    }
    verdict keepouts [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core"
  } else {
    puts "NOTE keepouts: cells not placed yet"
  }

  # Every signal pin on the spine edge, on M3 or M5
  check_pins $sides {.*} south {M3 M5} $die_x0 $die_x1

  # Buses west to east by bit, control between the halves
  set ordered 1
  foreach bus {ld_data xin_data xout_data} {
    set previous -1
    for {set bit 0} {$bit < 64} {incr bit} {
      if {![dict exists $sides "$bus\[$bit\]"]} {
        set ordered 0
        continue
      }
      set x [lindex [dict get $sides "$bus\[$bit\]"] 2]
      if {$x <= $previous} {
        set ordered 0
      }
      set previous $x
    }
  }
  set west_end [expr {[dict exists $sides "xout_data\[31\]"] ? [lindex [dict get $sides "xout_data\[31\]"] 2] : 0}]
  set east_end [expr {[dict exists $sides "ld_data\[32\]"] ? [lindex [dict get $sides "ld_data\[32\]"] 2] : 0}]
  dict for {name pin} $sides {
    if {![regexp {^(ld_data|xin_data|xout_data|xout_index)\[} $name]} {
      set x [lindex $pin 2]
      if {$x <= $west_end || $x >= $east_end} {
        set ordered 0
      }
    }
  }
  verdict pins $ordered "buses ordered by bit, control between bits 31 and 32"

  # Supply pins on the M6 straps
  set supply_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict pins [expr {[lsort -unique $supply_layers] eq [limit_setting $limit_file top_supply_layer]}] \
    "supply pins on [lsort -unique $supply_layers]"

  check_chains $block {0 1 2 3} "*sync*"

} else {
  # Slices in two rows of four beside the spine
  set slices [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] {^u_slice_\d$}]
  verdict macros [expr {[llength $slices] == 8}] "[llength $slices] slice instances"
  set boxes [dict create]
  foreach inst $macros {
    dict set boxes [$inst getName] [box_um [$inst getBBox]]
    dict set orients [$inst getName] [$inst getOrient]
  }
  if {[llength $slices] == 8} {
    set rows_ok 1
    set channels {}
    foreach row {{0 1 2 3} {4 5 6 7}} want {R0 MX} {
      set previous {}
      foreach k $row {
        set box [dict get $boxes u_slice_$k]
        if {[dict get $orients u_slice_$k] ne $want} {
          set rows_ok 0
        }
        if {$previous ne ""} {
          lappend channels [format %.3f [expr {[lindex $box 0] - [lindex $previous 2]}]]
        }
        set previous $box
      }
    }
    verdict macros $rows_ok "slices 0-3 R0 in the north row, 4-7 MX in the south row"
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    verdict macros [expr {$narrowest > 0 && $widest <= 10.0}] "channels $narrowest to $widest um, at most 10"
    set spine_y0 [lindex [dict get $boxes u_slice_4] 3]
    set spine_y1 [lindex [dict get $boxes u_slice_0] 1]
    verdict macros [expr {[lindex [dict get $boxes u_slice_0] 3] <= $die_y1 \
      && [lindex [dict get $boxes u_slice_4] 1] >= $die_y0 && $spine_y1 > $spine_y0}] \
      [format "spine from %.2f to %.2f um" $spine_y0 $spine_y1]

    # Keep-outs: no cells in the channels or over the slices
    if {$placed} {
      set intruders {}
      foreach row {{0 1 2 3} {4 5 6 7}} {
        set y0 [lindex [dict get $boxes u_slice_[lindex $row 0]] 1]
        set y1 [lindex [dict get $boxes u_slice_[lindex $row 0]] 3]
        set x0 [lindex [dict get $boxes u_slice_[lindex $row 0]] 0]
        set x1 [lindex [dict get $boxes u_slice_[lindex $row end]] 2]
        lappend intruders {*}[cells_in $cells [list $x0 $y0 $x1 $y1]]
      }
      verdict keepouts [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells in the slice rows or channels [lrange $intruders 0 3]"
    } else {
      puts "NOTE keepouts: cells not placed yet"
    }

    # Port registers inside their fences
    if {$placed} {
      set fenced 0
      set astray {}
      foreach region [$block getRegions] {
        set boxes_um [lmap box [$region getBoundaries] {box_um $box}]
        foreach group [$region getGroups] {
          foreach inst [$group getInsts] {
            incr fenced
            lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
            set inside 0
            foreach box $boxes_um {
              lassign $box x0 y0 x1 y1
              if {$ix0 >= $x0 - 0.001 && $iy0 >= $y0 - 0.001 && $ix1 <= $x1 + 0.001 && $iy1 <= $y1 + 0.001} {
                set inside 1
              }
            }
            if {!$inside} {
              lappend astray [$inst getName]
            }
          }
        }
      }
      verdict keepouts [expr {$fenced > 0 && [llength $astray] == 0}] \
        "$fenced port registers in [llength [$block getRegions]] fences, [llength $astray] outside [join [lrange $astray 0 3] {, }]"
    }

    # West, north and east pins
    check_pins $sides {^(issue_|scan_|clk$|rst_n$)} west {M4 M6} $spine_y0 $spine_y1
    set channel_x0 [lindex [dict get $boxes u_slice_1] 2]
    set channel_x1 [lindex [dict get $boxes u_slice_2] 0]

    # Narrow north pins over the base channel between slices 1 and 2
    # The narrow outline keeps the base pins, which then lie over slice 2, so
    # their centre comes from the base slice width and west margin.
    if {[regsub {_eco$} $variant {}] ne "base"} {
      set base_slice_width [lindex [flow_setting $project/flow/viu_slice/config.mk base DIE_AREA] 2]
      set base_core_x0 [lindex [flow_setting $config base CORE_AREA] 0]
      set channel_width [flow_setting $config base VIU_SLICE_CHANNEL]
      set first_column [expr {ceil($base_core_x0 / 0.144 - 0.001) * 0.144}]
      set channel_x0 [expr {$first_column + 2 * $base_slice_width + $channel_width}]
      set channel_x1 [expr {$channel_x0 + $channel_width}]
    }

    # North pins on M7 tracks, three tracks apart, two in a routing cell
    # The global router leaves about four M7 tracks in each of its cells over
    # a slice, and three pins in a cell sent nets around through the channel.
    # The span must lie over the port fence, 15 um either side of the centre.
    set m7 [$tech findLayer M7]
    set m7_pitch [um [$m7 getPitch]]
    set routing_cell [flow_setting $config $variant VIU_ROUTING_CELL]
    set scalar_names [lsearch -all -inline -regexp [dict keys $sides] {^scalar_}]
    set centre [expr {($channel_x0 + $channel_x1) / 2}]
    check_pins $sides {^scalar_} north {M7} [expr {$centre - 15.0}] [expr {$centre + 15.0}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set scalar_x [lsort -real [lmap name $scalar_names {lindex [dict get $sides $name] 2}]]
    set off_track [llength [lmap x $scalar_x {
      if {[lsearch -sorted -integer -exact $tracks [expr {round($x * $::dbu)}]] >= 0} {
        continue
      }
      set x
    }]]
    set gaps [lmap x [lrange $scalar_x 1 end] last [lrange $scalar_x 0 end-1] {expr {$x - $last}}]
    set closest [tcl::mathfunc::min {*}$gaps]
    set per_cell [dict create]
    foreach x $scalar_x {
      dict incr per_cell [expr {int(floor($x / $routing_cell))}]
    }
    set most [tcl::mathfunc::max {*}[dict values $per_cell]]
    verdict pins [expr {$off_track == 0 && $closest > 3 * $m7_pitch - 0.001 && $most <= 2}] [format \
      "scalar pins %.3f to %.3f um about %.3f, %d off the M7 tracks, closest %.3f um apart (M7 pitch %.3f), at most %d in a %.2f um routing cell" \
      [lindex $scalar_x 0] [lindex $scalar_x end] $centre $off_track $closest $m7_pitch $most $routing_cell]

    # Free M7 below every scalar pin over a slice
    # Over a slice the cluster routes on M7 alone, so a pin above an M7
    # strap has no way down to the spine.
    set m7_straps {}
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
            lappend m7_straps [box_um $sbox]
          }
        }
      }
    }
    set over_slice 0
    set blocked {}
    foreach name $scalar_names {
      set x [lindex [dict get $sides $name] 2]
      foreach k {0 1 2 3} {
        lassign [dict get $boxes u_slice_$k] sx0 sy0 sx1 sy1
        if {$x < $sx0 || $x > $sx1} {
          continue
        }
        incr over_slice
        foreach strap $m7_straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 < $x + $m7_pitch / 4 && $x1 > $x - $m7_pitch / 4 && $y0 < $sy1 && $y1 > $sy0} {
            lappend blocked $name
            break
          }
        }
      }
    }
    verdict pins [expr {[llength $m7_straps] > 0 && [llength $blocked] == 0}] \
      "$over_slice scalar pins over a slice, [llength $blocked] above an M7 strap [lrange $blocked 0 3]"
    check_pins $sides {^(load_|store_)} east {M4 M6} [expr {$die_y0 + 0.2 * $die_height}] \
      [expr {$die_y1 - 0.2 * $die_height}]
    set strip [expr {$die_x1 - 0.07 * $base_width}]
    set in_strip {}
    dict for {name pin} $sides {
      lassign $pin side layer x y
      if {$side ne "east" && $x > $strip} {
        lappend in_strip $name
      }
    }
    verdict keepouts [expr {[llength $in_strip] == 0}] [format \
      "%d west, north or south pins in the east 7%% (x > %.2f um) %s" [llength $in_strip] $strip \
      [lrange $in_strip 0 3]]
  }

  # Slice chains from their ports, through each slice, back to their ports
  set wrong {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set slice u_slice_[expr {$chain / 4}]
    set pin [expr {$chain % 4}]
    set stages [next_stages [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    set want "$slice/scan_in\[$pin\]"
    if {[llength $stages] != 1 || [lindex $stages 0 0] ne "block" || [[[lindex $stages 0 1] getInst] getName] ne $slice
        || [[[lindex $stages 0 1] getMTerm] getName] ne "scan_in\[$pin\]"} {
      lappend wrong "scan_in\[$chain\] misses $want"
    }
    set inst [$block findInst $slice]
    set stages [next_stages [[$inst findITerm "scan_out\[$pin\]"] getNet] 0]
    if {[llength $stages] != 1 || [[lindex $stages 0 1] getName] ne "scan_out\[$chain\]"} {
      lappend wrong "$slice/scan_out\[$pin\] misses scan_out\[$chain\]"
    }
  }
  verdict chains [expr {[llength $wrong] == 0}] \
    "32 slice chains between their ports [join [lrange $wrong 0 3] {, }]"

  set slice_chains [expr {[info exists ::env(FLOORPLAN_SLICE_CHAINS)] ? $::env(FLOORPLAN_SLICE_CHAINS) : {}}]
  check_chains $block {32 33 34 35 36 37 38 39 40 41 42 43 44} "*reset_sync*" $slice_chains
}

puts "check_floorplan: $::checks checks, $::failures failed"
if {$::failures} {
  exit 1
}
