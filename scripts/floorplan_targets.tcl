# Floorplan, threshold and clock targets

set level $::env(TARGETS_LEVEL)
set corner $::env(TARGETS_CORNER)
set checks $::env(TARGETS_CHECKS)
set db_file $::env(TARGETS_DB)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]
set failures {}
set unjudged {}
set summary {}

proc verdict {item ok message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    lappend ::failures $item
    puts "FAIL $item: $message"
  }
}

proc progress {message} {
  puts [format "floorplan_targets: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

proc finish {} {
  if {[llength $::failures]} {
    set result "FAIL ([join [lsort -unique $::failures] {, }])"
  } elseif {[llength $::unjudged]} {
    set result "NOT JUDGED ([join $::unjudged {, }])"
  } else {
    set result PASS
  }
  puts "floorplan_targets: $::level $::corner: $result[join [linsert $::summary 0 {}] {, }]"
  exit [expr {$result ne "PASS"}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Rise arrival at a clock pin, midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Print and return min, mean and max of a list of arrivals
proc spread {label times} {
  if {![llength $times]} {
    verdict clocks 0 "no clock pins in $label"
    return {0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set high [tcl::mathfunc::max {*}$times]
  progress [format "%s: %d clock pins, arrival min %.1f mean %.1f max %.1f ps" \
    $label [llength $times] $low $mean $high]
  return [list $low $mean $high]
}

puts "floorplan_targets: $level at $corner, checks $checks, from $db_file"
if {![file isfile $db_file]} {
  verdict inputs 0 "no database $db_file"
  finish
}

# Read the cell views of the corner
if {"clocks" in $checks} {
  suppress_message STA 1212
  set lib_dir $platform/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] 0]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  foreach lib $::env(TARGETS_LIBS) {
    if {![file isfile $lib]} {
      verdict inputs 0 "no Liberty file $lib"
      finish
    }
    read_liberty $lib
  }
}

# Read the layout
if {[file extension $db_file] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
progress "read [llength [$block getInsts]] instances"

# Sort instances into macros, standard cells and physical cells
set macros {}
set cells {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    incr physical
  } else {
    lappend cells $inst
  }
}

# Slice utilization as sign-off counts it, in this outline and the narrow one
# Cells, taps and macros are taken over the whole core.
# The narrow core is read from the slice's flow settings.
if {"utilization" in $checks && $level eq "viu_slice"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set settings [read [set channel [open $project/flow/viu_slice/config.mk]]]
  close $channel
  if {![regexp -line {^SLICE_CORE_narrow\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $settings -> x0 y0 x1 y1]} {
    verdict utilization 0 "no SLICE_CORE_narrow in flow/viu_slice/config.mk"
    finish
  }
  set narrow_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set base [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set narrow [expr {100.0 * ($cell_area + $macro_area) / $narrow_area}]
  puts [format "floorplan_targets: utilization = (standard cells %.1f um2 + macros %.1f um2) / core %.1f um2" \
    $cell_area $macro_area $core_area]
  puts "floorplan_targets: standard cells include taps and ties, and leave out filler and decap ($physical cells) and the macro halos"
  verdict utilization [expr {$narrow <= 56.0}] [format \
    "%.1f%% in the narrow core of %.1f um2 (limit 56.0%%), %.1f%% in this outline" \
    $narrow $narrow_area $base]
  lappend summary [format "utilization %.1f%% narrow, %.1f%% here" $narrow $base]
}

# Channels between slices in each row, and the spine between the rows
if {"channels" in $checks && $level eq "viu_cluster"} {
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "viu_slice"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set gaps {}
  set spans {}
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
    set names [lmap inst $row {$inst getName}]
    set row_gaps {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend row_gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    progress "row [join $names {, }]: channels [join [lmap gap $row_gaps {format %.3f $gap}] {, }] um"
    lappend gaps {*}$row_gaps
    lappend spans [list [um $y] [um [[[lindex $row 0] getBBox] yMax]]]
  }
  if {[llength $spans] == 2} {
    lassign [lindex $spans 0] - south_top
    lassign [lindex $spans 1] north_bottom -
    progress [format "spine %.3f um between the slice rows" [expr {$north_bottom - $south_top}]]
    set spine_rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[um [$box yMin]] > $south_top && [um [$box yMax]] < $north_bottom} {
        lappend spine_rows [um [$box yMin]] [um [$box yMax]]
      }
    }
    if {[llength $spine_rows]} {
      progress [format "spine cell rows %.3f um from the south slice row and %.3f um from the north one" \
        [expr {[tcl::mathfunc::min {*}$spine_rows] - $south_top}] \
        [expr {$north_bottom - [tcl::mathfunc::max {*}$spine_rows]}]]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
  verdict channels [expr {[llength $gaps] == 6 && $widest <= 10.0 && $widest - $narrowest < 0.001}] \
    [format "%d channels from %.3f to %.3f um (six equal channels of at most 10 um)" \
      [llength $gaps] $narrowest $widest]
  lappend summary [format "channels %.3f to %.3f um" $narrowest $widest]
}

# SLVT share of the level's own standard cells
if {"slvt" in $checks} {
  set slvt 0
  set taps 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set counted [expr {[llength $cells] - $taps}]
  set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
  verdict slvt [expr {$counted > 0 && $share <= 28.0}] [format \
    "%d of %d standard cells are SLVT, %.1f%% (limit 28%%), leaving out %d taps, %d filler and decap cells and %d macros" \
    $slvt $counted $share $taps $physical [llength $macros]]
  lappend summary [format "SLVT %.1f%%" $share]
}

if {"clocks" ni $checks} {
  finish
}

# Time the level with its functional constraints after the tree
set ::clock_tree_built 1
read_sdc $project/flow/$level/func.sdc
set_propagated_clock [all_clocks]
if {$::env(TARGETS_SPEF) ne "" && [file isfile $::env(TARGETS_SPEF)]} {
  read_spef $::env(TARGETS_SPEF)
  progress "parasitics from $::env(TARGETS_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set reason [expr {$::env(TARGETS_SPEF) eq "" ? "no SPEF given" : "no SPEF at $::env(TARGETS_SPEF)"}]
  puts "NOTE parasitics: $reason, so wires are estimated from placement"
}
set period [get_property [get_clocks clk] period]
set allowed [expr {0.05 * $period}]

# Without a tree the clock port drives every register directly
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ideal [expr {$clock_loads > 64}]
if {$ideal} {
  puts "NOTE clocks: $level has no clock tree (clk drives $clock_loads pins directly), so these arrivals are those of one unbuffered net and are not judged"
  lappend unjudged "clocks: no clock tree"
}

# Collect the flip-flops' clock pins
set flops [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {![regexp {^(DFF|SDF)} [[$instance cell] name]]} {
    continue
  }
  if {[llength [get_property $pin clocks]]} {
    dict set flops [get_full_name $instance] $pin
  } else {
    incr unclocked
  }
}
if {$unclocked} {
  verdict clocks 0 "$unclocked flip-flops without a clock"
}

if {$level eq "viu_slice"} {
  lassign [spread "$level flip-flops" [lmap pin [dict values $flops] {arrival $pin}]] low mean high
  progress [format "viu_slice insertion %.1f ps, skew %.1f ps" $mean [expr {$high - $low}]]
  lappend summary [format "insertion %.1f ps, skew %.1f ps" $mean [expr {$high - $low}]]
  finish
}

# Port registers, found from their ports and named by their module
set port_groups {
  issue {issue_*}
  east {load_* store_*}
  scalar {scalar_*}
}
set port_flops [dict create]
foreach {group patterns} $port_groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set instances {}
  if {[llength $inputs]} {
    lappend instances {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend instances {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set modules [dict create]
  foreach instance $instances {
    set name [get_full_name $instance]
    if {[dict exists $flops $name] && ![dict exists $port_flops $name]} {
      dict set port_flops $name $group
      regexp {^([^.]*(?:\.u_[a-z_]+)?)} $name -> module
      dict incr modules $module
    }
  }
  progress "$group port registers: [join [lmap {module count} $modules {string cat $module " " $count}] {, }]"
}

# Spread of the port registers about their mean arrival
set port_offsets {}
set port_times [lmap name [dict keys $port_flops] {arrival [dict get $flops $name]}]
lassign [spread "all port registers" $port_times] - port_mean -
foreach {group patterns} $port_groups {
  set times {}
  dict for {name owner} $port_flops {
    if {$owner eq $group} {
      lappend times [arrival [dict get $flops $name]]
    }
  }
  lassign [spread "$group port registers" $times] low mean high
  set off [expr {max($high - $port_mean, $port_mean - $low)}]
  if {!$ideal} {
    verdict ports [expr {$off <= $allowed}] [format \
      "%s registers up to %.1f ps from the port mean %.1f ps (limit %.1f ps, 5%% of the period)" \
      $group $off $port_mean $allowed]
  }
  lappend port_offsets [format "%s %.1f" $group $off]
}

# Spine registers by nearest slice column, against the slices' clock pins
set slice_insertion $::env(TARGETS_SLICE_INSERTION)
set centers {}
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice_$column] getBBox]
  lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spine_times {}
set column_times [dict create]
dict for {name pin} $flops {
  if {[dict exists $port_flops $name]} {
    continue
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set distances [lmap center $centers {expr {abs($x - $center)}}]
  set time [arrival $pin]
  dict lappend column_times [lsearch $distances [tcl::mathfunc::min {*}$distances]] $time
  lappend spine_times $time
}
lassign [spread "spine registers" $spine_times] low mean high
lappend summary [format "spine insertion %.1f ps, skew %.1f ps" $mean [expr {$high - $low}]]
set leaves {}
for {set column 0} {$column < 4} {incr column} {
  set times [expr {[dict exists $column_times $column] ? [dict get $column_times $column] : {}}]
  lassign [spread "column $column spine registers" $times] - spine_mean -
  set north u_slice_$column
  set south u_slice_[expr {$column + 4}]
  set north_clock [arrival [get_pins $north/clk]]
  set south_clock [arrival [get_pins $south/clk]]
  set leaf [expr {$spine_mean - ($north_clock + $south_clock) / 2.0}]
  set message [format "column %d: clk at %s %.1f ps and %s %.1f ps, spine leaf latency %.1f ps" \
    $column $north $north_clock $south $south_clock $leaf]
  if {$slice_insertion eq ""} {
    verdict columns 0 "$message, and no slice insertion delay to compare"
  } elseif {$ideal} {
    progress "$message, slice insertion $slice_insertion ps"
  } else {
    verdict columns [expr {abs($leaf - $slice_insertion) <= $allowed}] [format \
      "%s against the slice insertion %.1f ps (limit %.1f ps)" $message $slice_insertion $allowed]
  }
  lappend leaves [format %.1f $leaf]
}
lappend summary "port registers off the mean by [join $port_offsets {, }] ps" \
  "leaf latency by column [join $leaves {, }] ps"

finish
