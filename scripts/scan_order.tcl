# Scan chain order

# Usage: SCAN_ORDER_DB=3_place.odb SCAN_ORDER_OUT=scan_order.txt \
#          openroad -no_init -exit scripts/scan_order.tcl
# SCAN_ORDER_DB may also be a .def, which is read over the ASAP7 LEFs. The
# order file holds one line per chain, its index and then its flops from
# scan_in to scan_out.

set db_file $::env(SCAN_ORDER_DB)
set out_file $::env(SCAN_ORDER_OUT)

# Load the layout
puts "scan_order: chains of $db_file"
if {[file extension $db_file] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]

# Return the scan inputs, block scan pins and scan_out ports that a net reaches
# Buffers, delay cells and inverters in between are followed.
proc scan_targets {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFHx* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      }
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_targets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Find the chain ports
set indexes {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indexes $index
  }
}
set indexes [lsort -integer $indexes]

# Walk each chain from its port
set failures {}
set chain_of [dict create]
set chains {}
set blocks 0
foreach index $indexes {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set last "scan_in\[$index\]"
  set complete 0
  while {1} {
    set targets [scan_targets $net 0]
    if {[llength $targets] == 0} {
      lappend failures "chain $index stops after $last, which reaches no scan input and no scan_out"
      break
    }
    if {[llength $targets] > 1} {
      lappend failures "chain $index branches after $last into [llength $targets] stages"
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "block"} {
      if {[llength $flops]} {
        lappend failures "chain $index enters the block pin $object after $last"
      } else {
        incr blocks
        set complete -1
      }
      break
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        lappend failures "chain $index ends at $object after $last, not at scan_out\[$index\]"
      } else {
        set complete 1
      }
      break
    }
    set name [$object getName]
    if {[dict exists $chain_of $name]} {
      lappend failures "flop $name is on chain [dict get $chain_of $name] and on chain $index"
      break
    }
    dict set chain_of $name $index
    lappend flops $name
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  if {$complete == 1} {
    lappend chains [list $index $flops]
    puts "scan_order: chain $index, [llength $flops] flops, [lindex $flops 0] to [lindex $flops end]"
  } elseif {$complete == -1} {
    puts "scan_order: chain $index enters a block at its port and is not stitched at this level"
  }
}

# Check that every scan flop is on a chain
if {[llength $chains] == 0 && [llength $failures] == 0} {
  lappend failures "no chain is stitched at this level"
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  lappend failures "scan flops on no chain: [llength $loose], among them [join [lrange $loose 0 2] {, }]"
}

# Report and stop on a broken chain
# No order file is left behind, so a later stage cannot read a stale one.
file delete $out_file
if {[llength $failures]} {
  foreach failure $failures {
    puts "scan_order: FAIL $failure"
  }
  puts "scan_order: FAIL, no order written"
  exit 1
}

# Write the order
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
file mkdir [file dirname $out_file]
set channel [open $out_file.tmp w]
foreach chain $chains {
  puts $channel [join [concat [lindex $chain 0] [lindex $chain 1]] " "]
}
close $channel
file rename -force $out_file.tmp $out_file
puts "scan_order: PASS, [dict size $chain_of] scan flops in [llength $chains] chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $blocks chains in blocks,\
  written to $out_file"
