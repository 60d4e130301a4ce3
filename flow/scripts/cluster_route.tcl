# Cluster global routing layers

# Derate M2 more and M4 and M6 less than the platform's flat 0.25. M2 also
# carries the rails and the pin access of the spine cells, while M4 and M6
# take the spine's long wires and lose tracks only to the M6 straps, which
# the router deducts by itself. The placer keeps the platform's setting from
# the floorplan, so that its congestion estimate stays the stricter one.
# M7 is not derated. Over a slice it is the only routing layer, the router
# already halves it there because M7's wide vias make it a transition layer
# above the slices' M6 blockage, and in the narrow outline the 73 scalar nets
# need every M7 track below their pins. M7 carries about 3% of the cluster's
# routing demand.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
puts "cluster_route: layer adjustments M2 0.40, M4 0.15, M6 0.10, M3 and M5 0.25, M7 none"

# Keep M7 open over the slices
# The global router closes the top routing layer over a block that obstructs
# the layer below it, so with M7 on top it treated M7 over every slice as
# blocked and sent the narrow outline's scalar nets sideways to the channels.
# It is given M8 as well, with no capacity, and cluster_route_post.tcl
# returns the signal layers to M2-M7 before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
puts "cluster_route: signal layers $::env(MIN_ROUTING_LAYER)-M8 for global routing, M8 without capacity"

# Repair at global route with margins for the routed wires
# On the slice, routed wires raised a scan-enable branch's slew about 30%
# over its global-route estimate and took 8 ps from the fast-corner hold.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 15

# Close the free bands at the slices' edges
# The slice abstract obstructs M1 to M6 over x 0.54 to 94.014 um and y 0 to
# 88.655 um of its 94.608 x 89.10 um outline (87.426 and 88.583 um in the
# narrow outline), so bands of 0.54 um on the west, 0.594 um on the east and
# 0.445 um on the far edge are open on those layers inside the slice's
# outline. The global router counted their few tracks as capacity, and the
# detailed router put vias and stubs there beside the obstruction's edge:
# the base cluster's route stage of run 2026-12-22-clean-signoff ended
# after 64 passes with 3 M6 shorts against the obstruction of slices 3 and
# 7 (a VIA67 dropped from M7 over the slice onto an M6 stub into the east
# band, whose M6 end reached the obstruction), and no ECO routing on that
# database cleared them all. block_bands returns each band beside the
# obstruction, in the block's coordinates, on each routing layer that the
# master obstructs and that runs across the band (the horizontal layers in
# the west and east bands, the vertical ones in the far band), and stops
# if a signal pin of the master lies in one. A layer that runs across a
# band can hold only stubs and via landings there. The layers that run
# along a band keep it, since the vertical routes of the 4 um channels
# between slices use those tracks, and the bands stop at the obstruction's
# corners: the spine's top rows are the cluster's most crowded, and the
# global router takes some of their east-west nets up a channel, along the
# far edges of the top row and down again, through those corners. In run
# 2026-12-22-band-route, west and east bands that ran through the corners
# left 5 edges in overflow after 30 extra passes of the global router, and
# bands over all six layers left about 200 after two passes; these bands
# left none. The obstructions are made here, before the global router
# builds its grid, so that neither router finds capacity there, and they
# stay in the database for the detailed router and the ECO.
# A band whose edge faces standard-cell rows (the east edge of the east
# column, beside the east port strip) is closed on every layer that the
# master obstructs. The strip's nets turn all along that edge, and a net
# that ran along the band on M3 or M5 could only turn onto an obstructed
# layer: with the along-layers open there, the base cluster's route stage of
# run 2026-12-22-band-route still stood at 45 violations after 9 passes,
# 59 of the 62 after the fifth pass in the east bands of slices 3 and 7
# within 19 um of their spine-side corners, 56 of them shorts or spacing
# faults against the M2, M4 and M6 obstructions there. The strip keeps the
# row halo's tracks beside the edge, so the band's few tracks are not
# missed.
# Over a band that faces rows, M7 is obstructed too, from the band's inner
# edge to half an M7 pitch beyond the slice's edge. M7 is the one layer
# over the slices, and nets from the crowded corner between the spine and
# the strip climbed to it at the slice's edge: run 2026-12-23-east-band
# ended its route stage with one fault, counted twice, of a VIA67 on the
# first M7 track outside slice 7 (x = 390.992 um) whose M6 landing ended
# 5 nm from the band's M6 obstruction, against 40 nm of end-of-line
# spacing, and its ECO routing ended with the same net's M6 inside the
# band (x = 390.901 to 390.960 um), a short against the obstruction. With
# the M7 tracks over the band and the first one outside the edge closed,
# the nearest open M7 track lies 96 nm beyond the slice's edge.
proc block_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  # Rows are looked for within 3 um of a band's edge: beyond the 2.016 um
  # row halo of the east strip, inside the 4.032 um channels, which hold
  # no rows.
  set reach [expr {round(3.0 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    lappend rows [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
  }
  set bands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set obs [dict create]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $obs $name]} {
        lassign [dict get $obs $name] x1 y1 x2 y2
        set rect [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set obs $name $rect
    }
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    dict for {name rect} $obs {
      lassign $rect x1 y1 x2 y2
      set layer [[ord::get_db_tech] findLayer $name]
      foreach {side bx1 by1 bx2 by2} [list W 0 $y1 $x1 $y2 E $x2 $y1 $width $y2 \
                                          S $x1 0 $x2 $y1 N $x1 $y2 $x2 $height] {
        if {$bx2 <= $bx1 || $by2 <= $by1} {
          continue
        }
        set across [expr {$side in {W E} ? "HORIZONTAL" : "VERTICAL"}]
        switch $orient {
          R0 { set rx1 $bx1; set rx2 $bx2; set ry1 $by1; set ry2 $by2 }
          MX { set rx1 $bx1; set rx2 $bx2; set ry1 [expr {$height - $by2}]; set ry2 [expr {$height - $by1}] }
          MY { set rx1 [expr {$width - $bx2}]; set rx2 [expr {$width - $bx1}]; set ry1 $by1; set ry2 $by2 }
          R180 {
            set rx1 [expr {$width - $bx2}]; set rx2 [expr {$width - $bx1}]
            set ry1 [expr {$height - $by2}]; set ry2 [expr {$height - $by1}]
          }
          default { error "cluster_route: [$inst getName] has orientation $orient" }
        }
        set cx1 [expr {$ox + $rx1}]
        set cy1 [expr {$oy + $ry1}]
        set cx2 [expr {$ox + $rx2}]
        set cy2 [expr {$oy + $ry2}]
        # The region beside the band, outside the slice's outline
        if {$side in {W E}} {
          if {$rx1 == 0} {
            set outward W
            set outside [list [expr {$cx1 - $reach}] $cy1 $cx1 $cy2]
          } else {
            set outward E
            set outside [list $cx2 $cy1 [expr {$cx2 + $reach}] $cy2]
          }
        } else {
          if {$ry1 == 0} {
            set outward S
            set outside [list $cx1 [expr {$cy1 - $reach}] $cx2 $cy1]
          } else {
            set outward N
            set outside [list $cx1 $cy2 $cx2 [expr {$cy2 + $reach}]]
          }
        }
        lassign $outside qx1 qy1 qx2 qy2
        set faces_rows 0
        foreach rbox $rows {
          lassign $rbox sx1 sy1 sx2 sy2
          if {$sx2 > $qx1 && $sx1 < $qx2 && $sy2 > $qy1 && $sy1 < $qy2} {
            set faces_rows 1
            break
          }
        }
        if {[$layer getDirection] ne $across && !$faces_rows} {
          continue
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          foreach mpin [$mterm getMPins] {
            foreach pbox [$mpin getGeometry] {
              if {[$pbox getTechLayer] eq $layer && [$pbox xMax] > $bx1 && [$pbox xMin] < $bx2
                  && [$pbox yMax] > $by1 && [$pbox yMin] < $by2} {
                error "cluster_route: pin [$mterm getName] of [$master getName] lies in its $side band on $name"
              }
            }
          }
        }
        lappend bands [list [$inst getName] $side $layer $cx1 $cy1 $cx2 $cy2 $faces_rows $outward]
      }
    }
  }
  return $bands
}

set viu_bands [block_bands [ord::get_db_block]]
foreach band $viu_bands {
  lassign $band inst_name side layer x1 y1 x2 y2
  odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
}

# M7 over each west or east band that faces rows
set viu_m7 [[ord::get_db_tech] findLayer M7]
set viu_m7_half [expr {[$viu_m7 getPitch] / 2}]
set viu_m7_bands [dict create]
foreach band $viu_bands {
  lassign $band inst_name side layer x1 y1 x2 y2 faces_rows outward
  if {$faces_rows && $outward in {W E}} {
    switch $outward {
      W { set x1 [expr {$x1 - $viu_m7_half}] }
      E { set x2 [expr {$x2 + $viu_m7_half}] }
    }
    dict set viu_m7_bands "$inst_name $side" [list $x1 $y1 $x2 $y2]
  }
}
dict for {key rect} $viu_m7_bands {
  odb::dbObstruction_create [ord::get_db_block] $viu_m7 {*}$rect
  lassign $rect x1 y1 x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "cluster_route: band %s, M7 obstructed over x %.3f to %.3f um" $key \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
}
set viu_band_layers [dict create]
set viu_row_bands [dict create]
foreach band $viu_bands {
  dict incr viu_band_layers "[lindex $band 1] [[lindex $band 2] getName]"
  if {[lindex $band 7]} {
    dict lappend viu_row_bands "[lindex $band 0] [lindex $band 1]" [[lindex $band 2] getName]
  }
}
puts "cluster_route: [llength $viu_bands] band obstructions at the slices' edges ([join [lsort [dict keys $viu_band_layers]] {, }])"
dict for {key layers} $viu_row_bands {
  puts "cluster_route: band $key faces cell rows, closed on [join $layers {, }]"
}
