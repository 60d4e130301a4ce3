# Flat timing of the cluster

set mode $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
set copies {0 1 2 3 4 5 6 7}
set failures {}
set summary ""
set start [clock seconds]

proc fail {item message} {
  lappend ::failures $item
  puts "FAIL $item: $message"
}

proc progress {message} {
  puts [format "flat_timing: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL ([join [lsort -unique $::failures] {, }])" : "PASS"}]
  puts "flat_timing: viu_cluster flat, $::mode $::corner: $verdict$::summary"
  exit [expr {[llength $::failures] > 0}]
}

puts "flat_timing: $mode mode, $corner corner"

# Check the inputs
foreach {name variable} {
  constraints FLAT_TIMING_SDC
  "cluster netlist" FLAT_TIMING_CLUSTER_NETLIST
  "slice netlist" FLAT_TIMING_SLICE_NETLIST
  "cluster parasitics" FLAT_TIMING_CLUSTER_SPEF
  "slice parasitics" FLAT_TIMING_SLICE_SPEF
} {
  set file $::env($variable)
  if {![file isfile $file] || [file size $file] == 0} {
    fail inputs "$name $file is missing or empty"
  } else {
    puts "flat_timing: $name $file"
  }
}
if {[llength $failures]} {
  finish
}

# Read the cell views of the corner
# The kit's Liberty puts timing groups on some output pins, which OpenSTA
# reports thousands of times and then ignores.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail inputs "[llength $files] Liberty files for $family $vt $tag in $lib_dir"
      finish
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link both netlists
read_verilog $::env(FLAT_TIMING_CLUSTER_NETLIST)
read_verilog $::env(FLAT_TIMING_SLICE_NETLIST)
with_output_to_variable link_log {
  link_design viu_cluster
}
set black_boxes [regexp -all -line {Creating black box} $link_log]
if {$black_boxes} {
  puts [string trim $link_log]
  fail netlists "$black_boxes instances without a cell or module"
}
foreach k $copies {
  set slice [get_cells -quiet u_slice_$k]
  if {![llength $slice] || [get_property $slice ref_name] ne "viu_slice" \
      || ![get_property $slice is_hierarchical]} {
    fail netlists "u_slice_$k is not the slice netlist"
  }
}
progress "linked [llength [get_cells -hierarchical *]] instances"
if {[llength $failures]} {
  finish
}

# Read parasitics, the slice's once for each copy
read_spef $::env(FLAT_TIMING_CLUSTER_SPEF)
foreach k $copies {
  read_spef -path u_slice_$k $::env(FLAT_TIMING_SLICE_SPEF)
}
progress "read the parasitics"

# Count the drivers that the parasitics miss, by copy
# A driver without a net (the tree's dummy loads) needs none.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial ne "" ? "partly" : "not"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [$pin net] eq "NULL"} {
      continue
    }
    set level [expr {[regexp {^(u_slice_\d+)/} $name -> copy] ? $copy : "spine"}]
    dict lappend missing $level "$name ($kind annotated)"
  }
}
foreach level [concat spine [lmap k $copies {string cat u_slice_ $k}]] {
  if {[dict exists $missing $level]} {
    set drivers [dict get $missing $level]
    fail parasitics "$level has [llength $drivers] drivers without full parasitics: [join [lrange $drivers 0 4] {, }]"
  }
}
if {![dict size $missing]} {
  progress "parasitics annotate every driven net of the spine and of the eight slices"
}

# Read the constraints as after the clock tree
# The SDC then takes its port budgets from the mean clock arrival of every
# register in the flat netlist, the slices' included.
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $::env(FLAT_TIMING_SDC)}} error]} {
  fail constraints "read_sdc stopped: $error"
  finish
}
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
foreach warning $sdc_warnings {
  puts "  $warning"
}
if {[llength $sdc_warnings]} {
  fail constraints "[llength $sdc_warnings] warnings reading $::env(FLAT_TIMING_SDC)"
} else {
  progress "$::env(FLAT_TIMING_SDC) reads cleanly on the flat netlist"
}
set_propagated_clock [all_clocks]

# The shift constraints leave scan_enable free, so in the shift mode the
# scan enable's paths into the spine and into every slice are timed here
# too, flat, beside the shift and capture paths. (Held at 1, it would also
# stop every clock gate: OpenSTA passes no rising edge through an ICG whose
# SE is held at 1.)
if {$mode eq "shift"} {
  set held [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_enable]]]
  if {$held ne "X"} {
    fail constraints "scan_enable is held at $held in the shift mode"
  } else {
    progress "scan_enable is free in the shift mode"
  }
}
foreach clock [all_clocks] {
  progress [format "clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}

# Apply 5% OCV, and 10% to the register files, whose view is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Report setup and hold
progress "timing [llength [all_registers -edge_triggered]] registers"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail $check "no constrained path"
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  progress [format "%s worst slack %.1f ps, total negative %.1f ps, from %s to %s" \
    $check $worst $total $from $to]
  if {$worst < 0} {
    fail $check [format "worst slack %.1f ps" $worst]
  }
  append summary [format ", %s %.1f ps" $check $worst]
  if {$check eq "setup"} {
    append summary [format " (TNS %.1f)" $total]
  }
}

# Count unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set endpoints [lmap line [regexp -all -inline -line {^  \S.*$} $unconstrained] {string trim $line}]
progress "[llength $endpoints] unconstrained endpoints"
if {[llength $endpoints]} {
  fail constrained "[llength $endpoints] unconstrained endpoints: [join [lrange $endpoints 0 4] {, }]"
}
append summary ", [llength $endpoints] unconstrained"

# Compare clock arrival in the slices and the spine
# Arrival is the rising edge at a flip-flop's clock pin, midway between the
# early and the late arrival, so that the derates cancel.
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]} {
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  # A pin behind a clock gate that passes no edge has no finite arrival
  if {[catch {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}} time]
      || abs($time) > 1e6} {
    incr unclocked
    continue
  }
  set group [expr {[regexp {^(u_slice_\d+)/} $name -> copy] ? $copy : "spine"}]
  dict lappend arrivals $group $time
  if {$group ne "spine"} {
    dict lappend arrivals slices $time
  }
}
if {$unclocked} {
  fail clocks "$unclocked flip-flops without a clock"
}
set means [dict create]
foreach group [concat spine slices [lmap k $copies {string cat u_slice_ $k}]] {
  if {![dict exists $arrivals $group]} {
    fail clocks "no flip-flops in $group"
    continue
  }
  set times [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  progress [format "clock arrival %-9s %6d flip-flops, min %.1f mean %.1f max %.1f ps" \
    $group [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
if {[dict exists $means slices] && [dict exists $means spine]} {
  set offset [expr {[dict get $means slices] - [dict get $means spine]}]
  progress [format "slice flip-flops are clocked %.1f ps after the spine's on average" $offset]
  append summary [format ", slices %+.1f ps from the spine" $offset]
}

finish
