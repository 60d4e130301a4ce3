# Scan chain stitching in a given order

# The chains are stitched ahead of global placement from VIU_SCAN_ORDER,
# one line per chain with its index and its flops from scan_in to scan_out,
# as scripts/scan_order.tcl writes it from the base revision. The placer
# then sees the chain nets and keeps the stages of a chain close.

set block [ord::get_db_block]
set order_file $::env(VIU_SCAN_ORDER)

# Read the order
set chains {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields]} {
    lappend chains $fields
  }
}
close $channel
if {[llength $chains] == 0} {
  utl::error FLW 971 "scan_stitch_ordered: no chain in $order_file"
}
puts "scan_stitch_ordered: [llength $chains] chains from $order_file"

# Stitch each chain: port, SI to QN along the order, last QN to the port
set chain_of [dict create]
foreach fields $chains {
  set index [lindex $fields 0]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    utl::error FLW 972 "scan_stitch_ordered: chain $index has no scan_in or scan_out port"
  }
  set shift_net [$in_bterm getNet]
  foreach name [lrange $fields 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 973 "scan_stitch_ordered: chain $index names $name, which is not in the design"
    }
    set master [[$inst getMaster] getName]
    if {![string match SDFHx* $master]} {
      utl::error FLW 974 "scan_stitch_ordered: chain $index names $name, a $master and not a scan flop"
    }
    if {[dict exists $chain_of $name]} {
      utl::error FLW 975 "scan_stitch_ordered: $name is on chain [dict get $chain_of $name] and on chain $index"
    }
    dict set chain_of $name $index
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain_${index}_$name"]
      [$inst findITerm QN] connect $shift_net
    }
  }

  # Replace the RTL's constant on the output port
  # Synthesis drives the port from a tie cell through a buffer. After global
  # placement the flow's buffer removal has taken that buffer out, so here
  # the buffers are removed with the tie cell, as long as they feed nothing
  # else, to leave no driver without a load.
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $shift_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    set constant [expr {[llength $drivers] > 0}]
    foreach driver $drivers {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        set constant 0
      }
    }
    if {$loads > 0 || !$constant} {
      break
    }
    set next_net NULL
    foreach driver $drivers {
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set next_net [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  puts "scan_stitch_ordered: chain $index, [expr {[llength $fields] - 1}] flops"
}

# Check that the order holds every scan flop
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  utl::error FLW 976 "scan_stitch_ordered: [llength $loose] scan flops are on no chain of $order_file,\
    among them [join [lrange $loose 0 2] {, }]"
}
puts "scan_stitch_ordered: [dict size $chain_of] scan flops in [llength $chains] chains"
