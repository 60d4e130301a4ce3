# Slice clock tree completion

# Find the leaf buffers of the main tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk(_regs)?$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "slice_post_cts: no leaf buffers of clk found"
}

# Give each register-file clock pin a buffer beside it
# The buffer hangs on the net that feeds the nearest leaf buffer, so the
# macro is clocked at about the flip-flops' latency. Hung on a leaf net, the
# macros were clocked up to 150 ps after the flip-flops, because the nearest
# leaf lay over 20 um away, and hold repair then padded their inputs. Each
# clock pin loads 25 fF, which needs a BUFx12 for the clock slew limit.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set parent_net [[$best_leaf findITerm A] getNet]

  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_${sram_index}_$pin_name"]
    set sram_net [odb::dbNet_create $block "clknet_sram_${sram_index}_$pin_name"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  }
  puts "slice_post_cts: [$inst getName] clocked from [$parent_net getName]"
  incr sram_index
}
global_connect
detailed_placement

source $::env(VIU_FLOW_SCRIPTS)/post_cts.tcl
