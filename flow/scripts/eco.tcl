# Timing ECO on the routed database
#
# ECO_ROUND (default 1) names the round. The first round reads sign-off's
# extraction of the routed cluster; each later round reads the round
# before's result and its own extraction, and repairs what that round's
# estimated nets hid (flow/scripts/eco_rounds.sh runs the rounds). Each
# round writes its reports and extraction under names of its own.

source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
set suffix [expr {$round == 1 ? "eco" : "eco$round"}]
puts "eco: round $round"

proc report_slacks {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  puts [format "eco: %s setup endpoints under 0: %d, hold endpoints under 0: %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Net signatures, pins and their cells' place
# A Vt swap keeps the cell's pins and outline (the LEFs differ only in the
# implant layer), so the signature names a cell without its Vt suffix, and
# the nets of a swapped cell keep their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets that the route stage's violation report names
# The base cluster's route stage ended after 64 passes with 3 M6 shorts
# between spine nets and the obstruction of slices 3 and 7: a VIA67 dropped
# from M7 over the slice onto an M6 stub into the 0.594 um band that the
# slice abstract leaves open at its east edge. An ECO on that database,
# which routed none of the three nets again, repaired two of the shorts in
# its passes and kept the third through every pass. Their wires are
# destroyed as well, and routed again with the changed nets.
proc route_violation_nets {block report} {
  if {![file exists $report]} {
    error "eco: the route stage's violation report $report is missing"
  }
  set nets {}
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: $report names net $name, which the database does not hold"
        }
        if {![$net isSpecial] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  close $fh
  return $nets
}

# Read libraries, database and constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
# The sign-off extraction is read for each corner where it is given. Without
# it the routed nets are estimated from their global-route guides.
if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
  set spef_names {slow SS typical TT fast FF}
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
    if {![file exists $spef]} {
      error "eco: $spef is missing"
    }
    log_cmd read_spef -corner $corner $spef
  }
} else {
  puts "eco: ECO_PARASITICS unset, estimating from the global-route guides"
  log_cmd estimate_parasitics -global_routing
}

# Port budgets count from the routed clock arrival
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIU_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty VIU_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(VIU_HOLD_CELLS)]
}
report_slacks before

# Take out fill
# New buffers need the room, and fill is placed again after routing.
log_cmd remove_fillers

# Record cells and nets
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set old_nets [$net getName] [net_pins $net]
}
set old_area [rsz::design_area]

# Repair setup and hold
# Buffer removal, cloning and pin swaps are left out because they would
# rewire nets beyond the repaired paths. Setup repair also leaves out
# rebuffering: on the routed cluster it stopped with RSZ-0074 (no tree from
# the global routes of a flip-flop's output net), while sizing and Vt swaps
# alone took a trial routing from -52.9 to +10.1 ps. Hold buffers are still
# added. The margins are in ps. The setup margin is 20 ps because the
# repaired cells' nets come out slower once routed: an ECO of the rebuilt
# cluster repaired to +10.8 ps on sign-off's extraction and measured -0.4 ps
# after its routing, on the reduction tree's paths into the crossbar.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10}]
log_cmd global_route -start_incremental

# Balance the clock on the routed parasitics
# Only the cluster has a spine trunk, and only ECO_CLOCK_BALANCE=1 balances
# it; the cluster's ECO stage sets it. An early build's routed tree came
# within 12 ps at the slice pins, while the balance changed the tap nets and
# the gated units' nets, and the router then held 389 violations around
# those wide-spaced clock nets, which now lose their rule before routing
# (below). In run 2026-12-23-scan-reset the routed tree put the east output
# registers 62 ps after the flip-flops' mean, past the port-skew bound, and
# a delay buffer cannot make them earlier. A probe of the balance there
# brought every unit within 9 ps of its goal, the output groups about 20 ps
# after the spine and the input groups about 33 ps before it.
if {$round == 1 && [env_var_exists_and_non_empty ECO_CLOCK_BALANCE] && $::env(ECO_CLOCK_BALANCE)} {
  source $::env(VIU_FLOW_SCRIPTS)/eco_clock.tcl
  report_slacks balanced
}

# Clock and location helpers, for the slew and port-register steps
source $::env(VIU_FLOW_SCRIPTS)/clock_procs.tcl

# Size up the drivers of nets over the SDC's slew limit
# On sign-off's extraction six long nets across the rebuilt cluster's spine
# came out over sign-off's 320 ps at SS, although the flow had held them to
# the SDC's 240 ps on its own estimate. Each driver is replaced by the
# smallest equivalent cell of at least twice its area, in two rounds.
# After those two rounds one pin was left at 322 ps, behind a load-port scan
# flip-flop (SDFHx1) whose stronger cells are on the don't-use list.
# Buffers from repair_design made it worse: legalized where the spine had
# room and then routed, their nets reached 560 ps.
# A sized driver's net loses its wires and is routed again, and that can
# make its slew worse: in run 2026-12-23-m7-band one spine net whose driver
# went from BUFx5 to BUFx12 came back at 188 um instead of 150 um, on lower
# layers, and its far loads reached 360.6 ps, against 320 ps at sign-off.
# So only drivers of pins over ECO_SLEW_LIMIT (ps, default 290, sign-off's
# 320 less a margin) are sized. A pin between the SDC's limit and that one
# keeps its routed net, which sign-off passes.
set slew_limit [expr {[env_var_exists_and_non_empty ECO_SLEW_LIMIT] ? $::env(ECO_SLEW_LIMIT) : 290}]
proc slew_violators {{limit 0}} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew] && $slew > $limit} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc usable_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# A driver whose loads lie far from it is not sized, since a stronger cell
# does not shorten the wire that sets the slew: in run 2026-12-23-scan-reset
# a BUFx3 driving one inverter 139 um away went to BUFx24 in two rounds and
# its load then saw 504 ps after routing. The loads that lie more than half
# that distance away get a buffer instead, midway between the driver and
# their centre, when the farthest load is over ECO_SLEW_SPLIT_UM (um,
# default 60) from the driver. The new nets are estimated from placement
# until they are routed.
set split_um [expr {[env_var_exists_and_non_empty ECO_SLEW_SPLIT_UM] ? $::env(ECO_SLEW_SPLIT_UM) : 60}]
proc far_loads {db_net driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength [$db_net getBTerms]]} {
    return {}
  }
  lassign [viu_clock_location $driver] dx dy
  set loads {}
  set reach 0.0
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [viu_clock_location $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  if {$reach <= $::split_um} {
    return {}
  }
  set far [lmap load $loads {expr {[lindex $load 3] > 0.5 * $reach ? $load : [continue]}}]
  set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  return [list [lmap load $far {lindex $load 0}] [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}] $reach]
}

set sized 0
set split 0
set split_nets [dict create]
foreach round {1 2} {
  set drivers {}
  foreach pin_name [slew_violators $slew_limit] {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $pin_name]
    }
    if {$net eq ""} {
      continue
    }
    # The timer's name of a bus bit (in_data[138]) is not the database's
    # (in_data\[138\]), so the net is mapped, not looked up by name.
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      error "eco: slew violator $pin_name has no net in the database"
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {![regexp {^(clkbuf|clkload|cts|delaybuf|clock_delay)} [[$iterm getInst] getName]] && ![dict exists $split_nets [$db_net getName]]} {
          set far [far_loads $db_net $iterm]
          if {[llength $far]} {
            lassign $far loads x y reach
            incr split
            set name slew_split_$split
            puts [format "eco: slew round %d, %s reaches %.1f um, %d far loads behind %s at (%.1f, %.1f)" \
              $round [$db_net getName] $reach [llength $loads] $name $x $y]
            # insert_buffer appends a number to the names that it is given
            insert_buffer -load_pins [lmap load $loads {viu_clock_pin $load}] -buffer_cell BUFx4_ASAP7_75t_L \
              -location [list $x $y] -buffer_name $name -net_name ${name}_net
            dict set split_nets [$db_net getName] 1
            est::estimate_parasitic_net [sta::find_net [$db_net getName]]
            est::estimate_parasitic_net [get_nets -of_objects [viu_clock_pin [lindex $loads 0]]]
            continue
          }
        }
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set cell [get_cells $name]
    if {[regexp {^(clkbuf|clkload|cts|delaybuf)} $name] || [string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    set area [get_property $lib_cell area]
    set best ""
    set best_area 0
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [get_name $lib_cell] -> stem vt]} {
      continue
    }
    # A driver of a family the flow may not pick (the scan flip-flops that
    # scan insertion maps to) is sized within its own family, to its
    # strongest cell, since a flip-flop's drive steps add little area.
    set family [expr {![usable_cell [get_name $lib_cell]]}]
    foreach other [get_lib_cells */${stem}x*_ASAP7_75t_$vt] {
      set other_name [get_name $other]
      if {![sta::equiv_cells $lib_cell $other]} {
        continue
      }
      set other_area [get_property $other area]
      if {$family} {
        if {$other_area > $area + 1e-6 && $other_area > $best_area} {
          set best $other_name
          set best_area $other_area
        }
        continue
      }
      if {![usable_cell $other_name] || $other_area < 2 * $area - 1e-6} {
        continue
      }
      if {$best eq "" || $other_area < $best_area} {
        set best $other_name
        set best_area $other_area
      }
    }
    # A family without a cell of twice the area (OR3 has x1, x2 and x4)
    # takes its strongest cell: in run 2026-12-23-scan-reset an OR3x2 with
    # 16 loads stayed at 336 ps because no cell qualified.
    if {$best eq "" && !$family} {
      foreach other [get_lib_cells */${stem}x*_ASAP7_75t_$vt] {
        set other_area [get_property $other area]
        if {[sta::equiv_cells $lib_cell $other] && [usable_cell [get_name $other]]
            && $other_area > $area + 1e-6 && $other_area > $best_area} {
          set best [get_name $other]
          set best_area $other_area
        }
      }
    }
    if {$best ne ""} {
      puts "eco: slew round $round, $name [get_name $lib_cell] -> $best"
      replace_cell $cell $best
      incr sized
    } else {
      puts "eco: slew round $round, $name [get_name $lib_cell] has no stronger cell"
    }
  }
}
puts "eco: $sized drivers sized up for slew, $split nets split by a buffer"

# Bring early port registers back within the port-skew bound
# Sign-off holds every register on a port path within 5% of the period of
# their mean clock arrival. The tree builder can hang one of them on an upper
# level of its leaf tree, a whole buffer level ahead of its group: in run
# 2026-12-23-m7-band an issue-port register arrived 70.6 ps before the mean
# at SS, against a bound of 55.6 ps. Such a register gets delay buffers in
# front of its clock pin until it is within ECO_PORT_SKEW_MARGIN (ps) of the
# bound. The arrivals are those of the first corner.
# The mean is that of every flip-flop of the level, as sign-off takes it
# (the reference of the port budgets), not that of the port registers: in
# run 2026-12-23-scan-reset the port registers' mean lay 12.6 ps after the
# flip-flops' at SS, so this step took the east registers for 49 ps late
# while sign-off measured them 61.7 ps late. Registers later than the bound
# are only counted, since a delay buffer cannot make them earlier.
proc flip_flop_clock_pins {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {DFF|SDF} [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend iterms $clock_pin
    }
  }
  return $iterms
}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|scan_)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [get_cells -quiet -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
  lappend cells {*}[get_cells -quiet -of_objects [get_fanin -to $outputs -startpoints_only -flat]]
  # By name, so that the registers are taken in the same order in every run
  set by_name [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    dict set by_name [$inst getName] $inst
  }
  set iterms {}
  foreach inst [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend iterms $clock_pin
    }
  }
  return $iterms
}

set skew_margin [expr {[env_var_exists_and_non_empty ECO_PORT_SKEW_MARGIN] ? $::env(ECO_PORT_SKEW_MARGIN) : 15}]
set skew_bound [expr {0.05 * [get_property [lindex [all_clocks] 0] period] - $skew_margin}]
set port_pins [port_registers]
viu_clock_update
set flip_flop_pins [flip_flop_clock_pins]
set port_mean [viu_clock_mean $flip_flop_pins]
puts [format "eco: %d flip-flops, mean clock arrival %.1f ps; %d port registers, mean %.1f ps" \
  [llength $flip_flop_pins] $port_mean [llength $port_pins] [viu_clock_mean $port_pins]]
set delayed 0
foreach iterm $port_pins {
  set name [[$iterm getInst] getName]
  set start [viu_clock_arrival $iterm]
  for {set added 0} {$added < 4 && [viu_clock_arrival $iterm] < $port_mean - $skew_bound} {incr added} {
    set upstream [get_nets -of_objects [viu_clock_pin $iterm]]
    incr delayed
    insert_buffer -load_pins [viu_clock_pin $iterm] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [viu_clock_location $iterm] -buffer_name clock_delay_port_$delayed -net_name clknet_delay_port_$delayed
    est::estimate_parasitic_net $upstream
    est::estimate_parasitic_net [sta::find_net clknet_delay_port_$delayed]
    viu_clock_update
  }
  if {$added > 0} {
    puts [format "eco: port register %s clocked %.1f ps after %d buffers, %.1f ps before, mean %.1f ps" \
      $name [viu_clock_arrival $iterm] $added $start $port_mean]
  }
}
set late [lmap iterm $port_pins {expr {[viu_clock_arrival $iterm] > $port_mean + $skew_bound ? $iterm : [continue]}}]
puts [format "eco: %d port registers, mean clock arrival %.1f ps, %d delay buffers added, bound %.1f ps, %d later than the bound" \
  [llength $port_pins] $port_mean $delayed $skew_bound [llength $late]]

log_cmd repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_buffering -verbose

# Legalize only new and resized cells
# The unchanged cells are LOCKED around detailed_placement and PLACED again
# after it, so the legalizer moves nothing that is routed already.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
log_cmd check_placement -verbose

# Count added and resized cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    incr added
  } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $old_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $old_masters] + $added - [llength [$block getInsts]]}]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, area %+.2f um2" \
  $added $resized $moved $removed [expr {([rsz::design_area] - $old_area) * 1e12}]]

# Destroy the wires of every net whose pins changed
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The report is the route stage's, or in a later round that of the round
# before, given in ECO_ROUTE_REPORT.
if {[env_var_exists_and_non_empty ECO_ROUTE_REPORT]} {
  set route_report $::env(ECO_ROUTE_REPORT)
} else {
  set route_report [string map {/results/ /reports/} [file dirname $::env(ECO_DB)]]/5_route_drc.rpt
}
set violation_nets [route_violation_nets $block $route_report]
foreach net $violation_nets {
  if {$net ni $changed_nets} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed_nets $net
  }
}
puts "eco: [llength $changed_nets] nets to route again, [llength $violation_nets] of them named in [file tail $route_report]"

# Route the changed nets
# The clock nets lose their wide-spacing rule first. The router rips up
# nets around each new cell, and in two ECO routings of the rebuilt cluster
# it could not place the gated units' clock nets again at double spacing
# beside the supply rails (248 of 389 and then 197 of 269 remaining
# violations named a clock net). Their routed wires stay as they are.
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "eco: $released nets routed without their non-default rule from here"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$suffix.rpt

# The router writes its report every five passes too, as in the route
# stage, so that a routing that stalls can be read before it ends.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_${suffix}_drc.rpt -drc_report_iter_step 5 -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route again after a pin without access
# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net's wires are destroyed as well, and the router is run again. Pins
# that stopped an earlier run can be given in ECO_REROUTE_PINS (INST/PIN) to
# save that run.
proc unroute_pin_net {block pin_name} {
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin_name has no net"
  }
  puts "eco: routing [$net getName] again for pin $pin_name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {[env_var_exists_and_non_empty ECO_REROUTE_PINS]} {
  foreach pin_name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
    unroute_pin_net $block $pin_name
  }
}

# A round that changed nothing is not routed again.
set route_start [clock seconds]
for {set attempt 1} {[llength $changed_nets] > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco: detailed_route failed: $message"
  }
  unroute_pin_net $block $pin_name
}
set violations [expr {[llength $changed_nets] > 0 ? [drt::detailed_route_num_drvs] : 0}]
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s, $violations violations"

# Fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement

# Write the new variant's fill stage
# The database is written ahead of the extraction, because extract_parasitics
# drops the router's patch shapes. Written after it, the ECO's first result
# lost every patch, and sign-off's routing check found 44,705 faults, most of
# them minimum area and corner spacing.
if {$violations > 0} {
  log_cmd write_db $::env(RESULTS_DIR)/6_${suffix}-failed.odb
  error "eco: detailed routing left $violations violations"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Judge the routed result
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/6_$suffix.spef
log_cmd read_spef $::env(RESULTS_DIR)/6_$suffix.spef
report_slacks after
puts "eco: after, [llength [slew_violators]] pins over the SDC's slew limit, [llength [slew_violators $slew_limit]] over $slew_limit ps"
