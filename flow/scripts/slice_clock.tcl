# Slice clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire resistance is about M2's. The tree's long wires
# run on M5, which has less than half of it.
set_wire_rc -clock -layer M5

# Take the register files off the clock net
# The tree builder gives macro clock pins a tree of their own, which clocked
# the SRAMs well ahead of the flip-flops and cost over a thousand hold
# buffers. They get their own buffers once the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    [$inst findITerm $pin_name] disconnect
  }
}
puts "slice_clock: register-file clock pins held back from the tree"
