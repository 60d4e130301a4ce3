# Timing repair at placement

# Buffer the ports
# The flow's own port buffering runs before the scan chains are stitched, so
# it is off, and the buffers go in here, where the chain ends are in place.
if {[env_var_equals VIU_BUFFER_PORTS 1]} {
  buffer_ports

  # Move port buffers that landed off the rows
  # A pin above a channel between slices gets its buffer in the channel,
  # which has no rows, and legalization cannot reach the spine from there.
  # Those buffers go to the nearest row point instead.
  set block [ord::get_db_block]
  set rows [$block getRows]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set best_distance -1
      foreach row $rows {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best_x $row_x
          set best_y $row_y
        }
      }
      if {$best_distance > [[$inst getMaster] getHeight]} {
        $inst setLocation $best_x $best_y
        puts "place_repair: [$inst getName] of port [$bterm getName] moved [expr {$best_distance / 1000.0}] um onto a row"
      }
    }
  }
}

# Setup is repaired on placement parasitics ahead of detailed placement,
# which legalizes the new and resized cells. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement

# Report the result at both corners
set report_file $::env(REPORTS_DIR)/3_place_repair.rpt
sta::redirect_file_begin $report_file
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -digits 1
