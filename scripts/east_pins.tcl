# East pin order of the cluster

set db_file $::env(EAST_PINS_DB)
set out_file $::env(EAST_PINS_OUT)
if {![file isfile $db_file]} {
  puts "east_pins: $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_x [[$block getDieArea] xMax]
set digits [expr {int(ceil(log10($dbu)))}]

# Collect the pins that touch the east edge
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != $east_x} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $y]
    }
  }
}
if {![llength $pins]} {
  puts "east_pins: no pin lies on the east edge of $db_file"
  exit 1
}

# Write them north to south
# Pins at one height are listed by name, so that the order is repeatable.
set pins [lsort -real -decreasing -index 2 [lsort -dictionary -index 0 $pins]]
set file [open $out_file w]
puts $file "# $::env(EAST_PINS_HEADER)"
puts $file "pin,layer,y_um,order"
set order 0
foreach pin $pins {
  lassign $pin name layer y
  puts $file [format "%s,%s,%.*f,%d" $name $layer $digits $y [incr order]]
}
close $file
puts [format "east_pins: %d pins, %s at the north end and %s at the south end, in %s" \
  [llength $pins] [lindex $pins 0 0] [lindex $pins end 0] $out_file]
