# Cluster pin placement

# West edge, within the spine's height: the issue channel around the clock
# and reset at the spine's centreline, with the scan ports of the north-row
# slices above and of the south-row slices below. North edge: the scalar
# results on M7, around the base outline's channel between slices 1 and 2,
# near the reduction root. In the narrow outline they keep their coordinates
# and most lie over slice 2, where M7 is the one layer the cluster has.
# East edge: load and store data over the middle 60%, bit by bit, north-row
# bits above the spine. Horizontal edges alternate M4 and M6. No pin lies on
# the south edge.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Spine band, from the outline
set slice_master [[$block findInst u_slice_0] getMaster]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine_low [expr {[$core yMin] / double($dbu) + $slice_height}]
set spine_high [expr {[$core yMax] / double($dbu) - $slice_height}]

# Centre of the base outline's channel between slices 1 and 2
# It is computed from the base slice width and west margin rather than from
# this die, because the narrow outline keeps the base scalar pins.
set base_margin 0.432
set base_slice_width 94.608
set channel_width $::env(VIU_SLICE_CHANNEL)
set channel_centre [expr {$base_margin + 2 * $base_slice_width + 1.5 * $channel_width}]

# Signal port names
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Ports of one pattern, in bit order
proc viu_ports {ports pattern} {
  return [lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
}

# Scan ports of a range of chains, input and output of each chain together
proc viu_scan_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# Snap to the layer's nearest track along the edge
proc viu_track {block layer along_x value} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * $dbu)}]
  set i [lsearch -sorted -integer -bisect $tracks $target]
  set best [lindex $tracks [expr {max($i, 0)}]]
  set next [lindex $tracks [expr {$i + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return [expr {$best / double($dbu)}]
}

# Spread an ordered list over a span of one edge, layers alternating
proc viu_place_edge {block names side layer_names low high} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set i 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layer_names [expr {$i % [llength $layer_names]}]]]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [expr {$low + $i * $pitch}]
    switch $side {
      west {set location [list [expr {[$die xMin] / double($dbu)}] [viu_track $block $layer 0 $along]]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] [viu_track $block $layer 0 $along]]}
      north {set location [list [viu_track $block $layer 1 $along] [expr {[$die yMax] / double($dbu)}]]}
    }
    set size [expr {$side eq "north" ? [list $width 0.2] : [list 0.2 $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr i
  }
  puts [format "cluster_pins: %d pins on the %s edge, %.2f to %.2f um, pitch %.3f" \
    $count $side $low $high $pitch]
  return $count
}

# West edge, north to south
set issue [viu_ports $ports {^issue_}]
set half [expr {[llength $issue] / 2}]
set west [concat \
  [viu_scan_ports 0 15] \
  [lrange $issue 0 [expr {$half - 1}]] \
  clk rst_n scan_enable \
  [viu_scan_ports 32 44] \
  [lrange $issue $half end] \
  [viu_scan_ports 16 31]]
set placed [viu_place_edge $block [lreverse $west] west {M4 M6} \
  [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]]

# North edge, on M7 tracks near the centre, clear of the straps
# Every pin is on M7 and has a track of its own straight down to the spine,
# because over a slice the 0.54 um band below the die edge is too short to
# change layers and M7 is the one layer the cluster has there. The global
# router keeps about half of M7's tracks over a slice for wide vias, which
# leaves about four in each of its 0.57 um cells. Three pins in a cell made
# it send scalar nets around through the channel and across the slice's M6
# blockage, so each cell takes two pins at most, three tracks apart. The pins
# keep their coordinates in every outline, so they stand clear of the M7
# strap pairs of each outline.
set scalar [concat scalar_valid [viu_ports $ports {^scalar_tag}] [viu_ports $ports {^scalar_data}]]
set m7 [$tech findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set routing_cell $::env(VIU_ROUTING_CELL)
set middle [viu_track $block $m7 1 $channel_centre]

# Strap pairs of every outline, with 0.2 um of room
set strap_pairs {}
foreach width $::env(VIU_OUTLINE_SLICE_WIDTHS) {
  set pitch [expr {($width + $channel_width) / 10.0}]
  set first [expr {$base_margin + $width / 2.0 - 0.395}]
  for {set pair 0} {$pair < 45} {incr pair} {
    set vss [expr {$first + $pair * $pitch}]
    lappend strap_pairs [list [expr {$vss - 0.272 - 0.2}] [expr {$vss + 0.736 + 0.272 + 0.2}]]
  }
}

# Take free tracks outward from the middle
set candidates {}
for {set step -300} {$step <= 300} {incr step} {
  set x [expr {$middle + $step * $m7_pitch}]
  set clear 1
  foreach pair $strap_pairs {
    if {$x > [lindex $pair 0] && $x < [lindex $pair 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend candidates [list [expr {abs($x - $middle)}] $x]
  }
}
set north_x {}
set per_cell [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  set x [lindex $candidate 1]
  set cell [expr {int(floor($x / $routing_cell))}]
  if {[dict exists $per_cell $cell] && [dict get $per_cell $cell] >= 2} {
    continue
  }
  set crowded 0
  foreach taken $north_x {
    if {abs($x - $taken) < 3 * $m7_pitch - 0.001} {
      set crowded 1
      break
    }
  }
  if {$crowded} {
    continue
  }
  lappend north_x $x
  dict incr per_cell $cell
  if {[llength $north_x] == [llength $scalar]} {
    break
  }
}
set north_x [lsort -real $north_x]
foreach name $scalar x $north_x {
  place_pin -pin_name $name -layer M7 -location [list [format %.3f $x] $die_y1] \
    -pin_size [list $m7_width 0.2] -force_to_die_boundary
}
incr placed [llength $scalar]
puts [format "cluster_pins: %d pins on the north edge, %.3f to %.3f um, two at most in a %.2f um routing cell" \
  [llength $scalar] [lindex $north_x 0] [lindex $north_x end] $routing_cell]

# East edge, middle 60%, north to south
set east {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend east "load_data\[$bit\]" "store_data\[$bit\]"
}
lappend east load_valid load_ready {*}[viu_ports $ports {^load_vd}] \
  store_valid {*}[viu_ports $ports {^store_tag}]
for {set bit 256} {$bit < 512} {incr bit} {
  lappend east "load_data\[$bit\]" "store_data\[$bit\]"
}
set height [expr {$die_y1 - $die_y0}]
incr placed [viu_place_edge $block [lreverse $east] east {M4 M6} \
  [expr {$die_y0 + 0.2 * $height + 0.1}] [expr {$die_y1 - 0.2 * $height - 0.1}]]

if {$placed != [llength $ports]} {
  utl::error FLW 951 "cluster_pins: placed $placed of [llength $ports] signal ports"
}
