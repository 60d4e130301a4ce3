# Scalar result port report

set corner $::env(SCALAR_PORTS_CORNER)
set out_dir $::env(SCALAR_PORTS_OUT)
set expected 73
set failures {}
set summary ""
set start [clock seconds]

proc fail {item message} {
  lappend ::failures $item
  puts "FAIL $item: $message"
}

proc progress {message} {
  puts [format "scalar_ports: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL ([join [lsort -unique $::failures] {, }])" : "PASS"}]
  puts "scalar_ports: viu_cluster scalar outputs, $::corner: $verdict$::summary"
  exit [expr {[llength $::failures] > 0}]
}

proc span {values {format %.1f}} {
  return [list [format $format [tcl::mathfunc::min {*}$values]] [format $format [tcl::mathfunc::max {*}$values]]]
}

proc row {file label {first ""} {second ""}} {
  puts $file [string trimright [format "%-56s %10s %10s" $label $first $second]]
}

proc sum {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}]
}

puts "scalar_ports: $corner corner"

# Check the inputs
set role [dict get {SS slow TT typical FF fast} $corner]
set slice_liberty $::env(SCALAR_PORTS_SLICE_RESULTS)/viu_slice_$role.lib
foreach {name file} [list \
  database $::env(SCALAR_PORTS_ODB) \
  parasitics $::env(SCALAR_PORTS_SPEF) \
  constraints $::env(SCALAR_PORTS_SDC) \
  "slice view" $slice_liberty] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail inputs "$name $file is missing or empty"
  } else {
    puts "scalar_ports: $name $file"
  }
}
if {[llength $failures]} {
  finish
}

# Read the cell views of the corner and the routed cluster
source [file join [file dirname [info script]] timing_views.tcl]
set copied [read_corner_views $corner $::env(SCALAR_PORTS_LIBERTY_COPIES) [list $slice_liberty]]
progress "read the $corner views, $copied of them sign-off's copies"
read_db $::env(SCALAR_PORTS_ODB)
set block [ord::get_db_block]
set spef $::env(SCALAR_PORTS_SPEF)
proc read_parasitics {} {
  read_spef_file $::spef
}
read_parasitics
progress "read [$block getName] and $spef"

# Read the constraints as after the clock tree
# The SDC picks the register nearest the mean clock arrival as the
# reference of every port budget. Only a session that holds the database
# leaves the slices out of that mean, so the timing runs in openroad.
set ::clock_tree_built 1
if {[catch {source $::env(SCALAR_PORTS_SDC)} error]} {
  fail constraints "the SDC stopped: $error"
  finish
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Read the parasitics again
# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which the port loads set after it would not reach.
read_parasitics
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  fail constraints "[llength $references] reference registers for clk in the SDC, not one"
  finish
}
set reference [regsub {^clk,} [lindex $references 0] {}]
progress "port budgets count from $reference"

# Find the scalar output paths
set ports [get_ports -quiet -filter "direction == output" scalar_*]
if {[llength $ports] != $expected} {
  fail ports "[llength $ports] scalar output ports, not $expected"
}
set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set end_names [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
if {[llength $ends] != $expected || [llength $end_names] != $expected} {
  fail paths "[llength $ends] setup paths to [llength $end_names] scalar outputs, not $expected"
  finish
}
progress "$expected setup paths to the scalar outputs"

# Copy each path out before the next query
# Any later timing query may search again, which frees the paths found.
set paths [dict create]
foreach end $ends {
  set points [lmap point [get_property $end points] {
    set pin [get_property $point pin]
    list [get_full_name $pin] [get_full_name [$pin instance]] [$pin is_top_level_port] [get_property $point arrival] \
      [$pin instance] $pin
  }]
  dict set paths [get_full_name [get_property $end endpoint]] [dict create \
    points $points \
    edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] \
    arrival [sta::time_sta_ui [$end data_arrival_time]] \
    required [sta::time_sta_ui [$end data_required_time]] \
    reference_arrival [sta::time_sta_ui [$end target_clk_delay]] \
    output_delay [sta::time_sta_ui [$end margin]] \
    slack [get_property $end slack]]
}
unset ends

# Split each path at its register, cells and wires
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set rows [dict create]
dict for {port path} $paths {
  set points [dict get $path points]
  lassign [lindex $points 0] - register - previous
  if {![dict exists $clock_pins $register]} {
    fail paths "$port starts at $register, which is no register"
    continue
  }
  set launch [get_property [dict get $clock_pins $register] arrival_max_rise]
  set clock_to_output [expr {$previous - $launch}]
  set cells {}
  set wires {}
  set before [lindex $points 0 1]
  foreach point [lrange $points 1 end] {
    lassign $point - instance top arrival object pin
    if {!$top && $instance eq $before} {
      lappend cells [list $instance [expr {$arrival - $previous}] $object]
    } else {
      lappend wires [expr {$arrival - $previous}]
    }
    set before $instance
    set previous $arrival
  }
  set buffer [lindex $cells end 0]
  set view [[lindex $cells end 2] liberty_cell]
  if {![$view is_buffer]} {
    fail paths "$port is driven by $buffer ([$view name]), which is no buffer"
  }
  set vertex [lindex [$pin vertices] 0]
  dict set rows $port [dict merge [dict remove $path points edge] [dict create \
    register $register \
    register_inst [sta::sta_to_db_inst [lindex $points 0 4]] \
    buffer $buffer \
    buffer_inst [sta::sta_to_db_inst [lindex $cells end 2]] \
    cells [llength $cells] \
    launch $launch \
    clock_to_output $clock_to_output \
    logic [sum [lmap cell [lrange $cells 0 end-1] {lindex $cell 1}]] \
    port_buffer [lindex $cells end 1] \
    wire [sum $wires] \
    port_wire [lindex $wires end] \
    slew [sta::time_sta_ui [$vertex slew [dict get $path edge] max]]]]
}
if {[llength $failures]} {
  finish
}

# Measure pins, cells and routes in the database
# A path op starts a wire anew, a junction or short starts it at a point
# already routed, and a via leaves the wire at its point on another layer.
set micron [$block getDbUnitsPerMicron]
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set decoder [odb::dbWireDecoder]
dict for {port row} $rows {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail layout "$port is not in the database"
    continue
  }
  set net [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_at [centre $box]
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {$drivers ne [list [dict get $row buffer_inst]]} {
    fail layout "$port is driven by [lmap inst $drivers {$inst getName}] in the database and by [dict get $row buffer] in the timing"
    continue
  }
  set register_at [centre [[dict get $row register_inst] getBBox]]
  set buffer_at [centre [[dict get $row buffer_inst] getBBox]]
  set lengths [dict create]
  if {[$net getWire] eq "NULL"} {
    fail layout "$port has no routed wire"
    continue
  }
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set point [$decoder getPoint]
    if {$op == $odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] [expr {round([manhattan $last $point])}]
      }
      set last $point
    }
  }
  set lengths [dict map {layer length} $lengths {expr {double($length) / $micron}}]
  set main [lindex [lsort -real -decreasing -stride 2 -index 1 $lengths] 0]
  dict set rows $port [dict merge $row [dict create \
    pin_layer [[$box getTechLayer] getName] \
    pin_x [lindex $pin_at 0] \
    register_x [lindex $register_at 0] \
    register_y [lindex $register_at 1] \
    register_distance [manhattan $register_at $pin_at] \
    buffer_x [lindex $buffer_at 0] \
    buffer_y [lindex $buffer_at 1] \
    buffer_side [expr {abs([lindex $buffer_at 0] - [lindex $pin_at 0])}] \
    buffer_distance [manhattan $buffer_at $pin_at] \
    length [sum [dict values $lengths]] \
    lengths $lengths \
    main_layer $main]]
}
if {[llength $failures]} {
  finish
}
progress "measured $expected pins, their port buffers and registers, and the port buffers' routes"

# Gather the figures
proc column {key} {
  return [lmap row [dict values $::rows] {dict get $row $key}]
}
set slacks [lsort -real -stride 2 -index 1 [dict map {port row} $rows {dict get $row slack}]]
lassign [lrange $slacks 0 1] worst_pin worst
set best [lindex $slacks end]
set worst_row [dict get $rows $worst_pin]
set per_um [expr {[sum [column port_wire]] / [sum [column length]]}]
set layer_length [dict create]
set main_layers [dict create]
set layer_delay [dict create]
dict for {port row} $rows {
  dict for {layer length} [dict get $row lengths] {
    if {![dict exists $layer_length $layer]} {
      dict set layer_length $layer 0.0
    }
    dict set layer_length $layer [expr {[dict get $layer_length $layer] + $length}]
  }
  set main [dict get $row main_layer]
  dict incr main_layers $main
  dict lappend layer_delay $main [list [dict get $row port_wire] [dict get $row length]]
}
set net_per_um [lmap row [dict values $rows] {expr {[dict get $row port_wire] / [dict get $row length]}}]

# Write the corner's table
set file [open $out_dir/$corner.txt w]
puts $file "$corner corner ($role), $expected paths, parasitics $spef"
puts $file ""
row $file "output paths (ps)" min max
row $file "clock arrival at the port registers" {*}[span [column launch]]
row $file "clock arrival at the reference register" {*}[span [column reference_arrival]]
row $file "clock to output (CLK to QN)" {*}[span [column clock_to_output]]
row $file "cells between register and port buffer" {*}[span [column logic]]
row $file "port buffer that drives the pin" {*}[span [column port_buffer]]
row $file "wire, register to pin" {*}[span [column wire]]
row $file "wire, port buffer to pin" {*}[span [column port_wire]]
row $file "wire delay per um, port buffer to pin, all nets" [format %.3f $per_um]
row $file "wire delay per um, port buffer to pin, by net" {*}[span $net_per_um %.3f]
foreach layer [lsort [dict keys $layer_delay]] {
  set pairs [dict get $layer_delay $layer]
  set delay [sum [lmap pair $pairs {lindex $pair 0}]]
  set length [sum [lmap pair $pairs {lindex $pair 1}]]
  row $file "wire delay per um, [llength $pairs] nets mostly on $layer" [format %.3f [expr {$delay / $length}]]
}
row $file "slew at the pin" {*}[span [column slew]]
row $file "data arrival at the pin" {*}[span [column arrival]]
row $file "output delay" {*}[span [column output_delay]]
row $file "required time" {*}[span [column required]]
row $file "slack, worst and best" [format %.1f $worst] [format %.1f $best]
row $file "slack spread over the $expected pins" [format %.1f [expr {$best - $worst}]]
row $file "output delay the worst pin would meet" [format %.1f [expr {[dict get $worst_row output_delay] + $worst}]]
puts $file ""
puts $file "Worst pin: $worst_pin."
puts $file "Reference register: $reference."
close $file

# Write the figures of each pin
set keys {register buffer launch reference_arrival clock_to_output logic port_buffer wire port_wire slew arrival required slack
  pin_layer length main_layer register_distance buffer_distance}
set file [open $out_dir/$corner.tsv w]
puts $file [join [concat port $keys] \t]
foreach port [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $port]
  puts $file [join [concat [list $port] [lmap key $keys {
    set value [dict get $row $key]
    expr {[string is double -strict $value] ? [format %.3f $value] : $value}
  }]] \t]
}
close $file

# Write the layout table
set file [open $out_dir/layout.txt w]
puts $file "Placement and routing, $expected scalar outputs, database $::env(SCALAR_PORTS_ODB)"
puts $file ""
row $file "placement (um)" min max
row $file "pins, x" {*}[span [column pin_x] %.3f]
row $file "port registers, x" {*}[span [column register_x] %.2f]
row $file "port registers, y" {*}[span [column register_y] %.2f]
row $file "port registers to their pins (Manhattan)" {*}[span [column register_distance] %.1f]
row $file "port buffers, x" {*}[span [column buffer_x] %.2f]
row $file "port buffers, y" {*}[span [column buffer_y] %.2f]
row $file "port buffers to the side of their pins" {*}[span [column buffer_side] %.2f]
row $file "port buffers to their pins (Manhattan)" {*}[span [column buffer_distance] %.1f]
row $file "port buffer to pin, routed length" {*}[span [column length] %.1f]
row $file "port buffer to pin, mean routed length" [format %.1f [expr {[sum [column length]] / $expected}]]
puts $file ""
row $file "port buffer to pin nets, by layer" um nets
foreach layer [lsort [dict keys $layer_length]] {
  set nets [expr {[dict exists $main_layers $layer] ? [dict get $main_layers $layer] : ""}]
  row $file $layer [format %.1f [dict get $layer_length $layer]] $nets
}
row $file total [format %.1f [sum [dict values $layer_length]]] $expected
puts $file ""
set pin_layers [dict create]
set chains [dict create]
foreach row [dict values $rows] {
  dict incr pin_layers [dict get $row pin_layer]
  dict incr chains [dict get $row cells]
}
puts $file "Pins by layer: [join [lmap {layer count} [lsort -stride 2 $pin_layers] {string cat "$layer " $count}] {, }]."
puts $file "Cells from register to pin: [join [lmap {cells count} [lsort -integer -stride 2 $chains] {string cat "$cells in $count paths"}] {, }]."
close $file

# Judge the slack
progress [format "worst slack %.3f ps at %s, best %.3f ps" $worst $worst_pin $best]
if {$worst < 0} {
  set negative [llength [lmap value [column slack] {if {$value >= 0} continue; set value}]]
  fail slack [format "%d of %d scalar outputs have negative slack, worst %.1f ps at %s" $negative $expected $worst $worst_pin]
}
append summary [format ", worst slack %.1f ps at %s" $worst $worst_pin]
finish
